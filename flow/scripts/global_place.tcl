# Global placement

source [file dirname [info script]]/common.tcl
load_stage 2_5_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Buffer every port. buffer_ports skips pins under case analysis, so the test pins are
# buffered one by one.
buffer_ports
foreach name {test_mode scan_en} {
    set net [[$block findBTerm $name] getNet]
    if {[llength [$net getITerms]]} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name "${name}_buffer"
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${name}_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect [odb::dbNet_create $block "${name}_buffered"]
    }
}
global_connect

# Follow a net forward through buffers to the flop data pins it reaches
proc data_loads {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            lappend flops {*}[data_loads [[$inst findITerm X] getNet]]
        } elseif {$pin eq "D"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Downlink stages by connectivity, stage 1 behind dl_in and stage 2 behind stage 1
set stage_1 {}
for {set bit 0} {$bit < 160} {incr bit} {
    lappend stage_1 {*}[data_loads [[$block findBTerm "dl_in\[$bit\]"] getNet]]
}
set stage_2 {}
foreach inst $stage_1 {
    lappend stage_2 {*}[data_loads [[$inst findITerm Q] getNet]]
}
puts "place: downlink stages of [llength $stage_1] and [llength $stage_2] flops"
if {[llength $stage_1] != 160 || [llength $stage_2] != 160} {
    error "place: downlink stages not found"
}

# Place each stage as a block in the band, at one and two thirds of the width, and hold it
# there through global placement. Every row of the band is used, with columns spaced for
# two thirds density, so that the resizer and legalizer have room.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set band_rows [expr {int($::env(DOWNLINK_BAND) * $dbu / $row_height)}]
set spacing 1.5
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach stage {1 2} {
    set insts [set stage_$stage]
    set flop_width [[[lindex $insts 0] getMaster] getWidth]
    set pitch [expr {int(ceil($flop_width * $spacing / $site_width)) * $site_width}]
    set columns [expr {int(ceil([llength $insts] / double($band_rows)))}]
    set center [expr {[$core xMin] + [$core dx] * $stage / 3}]
    set left [expr {[$core xMin] + int(($center - $columns * $pitch / 2 - [$core xMin]) / $site_width) * $site_width}]
    set index 0
    foreach inst $insts {
        set x [expr {$left + $index / $band_rows * $pitch}]
        set y [expr {[$core yMin] + $index % $band_rows * $row_height}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts [format "place: stage %d in %d columns from x = %.1f um" $stage $columns [expr {$left / double($dbu)}]]
}

# Keep other logic out of the band in global placement
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + $band_rows * $row_height}]]
$band setSoft

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

# Release the downlink stages to the resizer and legalizer
foreach inst [concat $stage_1 $stage_2] {
    $inst setPlacementStatus PLACED
}

# Spare cells beside the sector summers and the squelch loop
source [file dirname [info script]]/spares.tcl

save_stage 3_1_global_place
