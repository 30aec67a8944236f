# SRAM column

source [file dirname [info script]]/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs, in input order
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 8} {
    error "macros: expected 8 SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0 1] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Column geometry
set east_strip $::env(EAST_STRIP)
set channel $::env(SRAM_CHANNEL)
set pair_gap $::env(SRAM_PAIR_GAP)
set band $::env(DOWNLINK_BAND)
set pair_pitch [expr {2 * $sram_height + $channel + $pair_gap}]
set column_height [expr {4 * $pair_pitch - $pair_gap}]
set column_x [expr {$core_ux - $east_strip - $sram_width}]

# Centre the column in the core above the downlink band
set column_y [expr {$core_ly + $band + ($core_uy - $core_ly - $band - $column_height) / 2}]
if {$column_y < $core_ly + $band} {
    error "macros: column of $column_height um does not fit above the downlink band"
}

# Start the column on the site and row grid. The SRAM height is no whole number of rows,
# so the pairs above are spaced exactly and left off the row grid.
set site_width 0.48
set row_height 3.78
set column_x [expr {$core_lx + round(($column_x - $core_lx) / $site_width) * $site_width}]
set column_y [expr {$core_ly + round(($column_y - $core_ly) / $row_height) * $row_height}]

# Place each pair with its lower SRAM mirrored, so that both pin edges face the channel
foreach {lower upper} $srams pair {0 1 2 3} {
    set lower_y [expr {$column_y + $pair * $pair_pitch}]
    set upper_y [expr {$lower_y + $sram_height + $channel}]
    place_macro -macro_name [lindex $lower 0] -location [list $column_x $lower_y] -orientation MX -exact
    place_macro -macro_name [lindex $upper 0] -location [list $column_x $upper_y] -orientation R0 -exact
    puts [format "macros: pair %d, %s MX at %.2f, %s R0 at %.2f, channel %.2f um" $pair \
        [lindex $lower 0] $lower_y [lindex $upper 0] $upper_y \
        [expr {$upper_y - $lower_y - $sram_height}]]
}

# Block the gaps between pairs, which no pin faces
for {set pair 0} {$pair < 3} {incr pair} {
    set below [lindex $srams [expr {2 * $pair + 1}] 1]
    set above [lindex $srams [expr {2 * $pair + 2}] 1]
    set gap_ly [[$below getBBox] yMax]
    set gap_uy [[$above getBBox] yMin]
    set blockage [odb::dbBlockage_create $block [[$below getBBox] xMin] $gap_ly \
        [[$below getBBox] xMax] $gap_uy]
    puts [format "macros: gap %d blocked, %.2f um" $pair [expr {($gap_uy - $gap_ly) / double($dbu)}]]
}

# Cut the rows under the SRAMs, with a halo
set halo $::env(SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

check_macros
save_stage 2_2_macros
