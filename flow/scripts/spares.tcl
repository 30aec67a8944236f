# Spare cells for the ECOs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Gates and flops of each cluster. ECO A needs seven gates on each of the two
# accumulators of a sector summer (tie detect over ten bits, the LSB clear and the preload
# bit). ECO B needs about 90 gates and eight status flops at the squelch loop for its
# status register and decode, and places its 80 forcing gates beside the squelch flops.
set summer_mix {sg13g2_nand2_1 6 sg13g2_nor2_1 6 sg13g2_nor4_1 4 sg13g2_nand3_1 4 sg13g2_and2_1 4
    sg13g2_or2_1 4 sg13g2_inv_1 4 sg13g2_xor2_1 2 sg13g2_mux2_1 2 sg13g2_a21oi_1 2 sg13g2_sdfrbpq_1 2}
set squelch_mix {sg13g2_nand2_1 36 sg13g2_nor2_1 36 sg13g2_and2_1 16 sg13g2_or2_1 8 sg13g2_inv_1 16
    sg13g2_xor2_1 4 sg13g2_mux2_1 12 sg13g2_a21oi_1 10 sg13g2_sdfrbpq_1 12}
set clusters {}
for {set sector 0} {$sector < 4} {incr sector} {
    lappend clusters "g_sector\\\[$sector\\\].u_sector_sum" "spare_sector_$sector" $summer_mix
}
lappend clusters u_squelch spare_squelch $squelch_mix

# Centre of a unit's placed cells
proc unit_center {prefix} {
    global block
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first "$prefix/" [$inst getName]] != 0} continue
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        error "spares: no cells under $prefix"
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Tie an input to a shared tie cell, opening a new one every eight pins to keep within the
# fanout limit. Gates and flops use separate tie cells, so that a flop tie keeps its D pins
# once the scan chains take over SCD and SCE.
proc tie_input {term group master pin x y} {
    global block db ties
    if {![dict exists $ties $group] || [dict get $ties $group pins] == 8} {
        set name "[dict get $ties prefix]_[string map {sg13g2_ {}} $master]_[dict get $ties count]"
        set tie [odb::dbInst_create $block [$db findMaster $master] $name]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $pin] connect $net
        dict set ties $group [list net $net pins 0]
        dict lappend ties "${group}_cells" $tie
        dict lappend ties "${group}_nets" $net
        dict incr ties count
    }
    $term connect [dict get $ties $group net]
    dict set ties $group pins [expr {[dict get $ties $group pins] + 1}]
}

# Create each cluster on a small grid around its unit's centre. Gates and their ties are
# dont_touch, but the flops and their ties are not, because the tree builder and the scan
# stitching stop on a dont_touch sink.
# The flops sit on the ungated clock and are stitched into the scan chains like every other
# flop, so that an ECO finds both a clock leaf and a chain position in place.
set pitch [expr {8 * $dbu}]
set total 0
set fixed {}
set fixed_nets {}
foreach {prefix name mix} $clusters {
    lassign [unit_center $prefix] center_x center_y
    set cells {}
    dict for {master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $master
        }
    }
    set side [expr {int(ceil(sqrt([llength $cells])))}]
    set ties [dict create prefix $name count 0 gate_low_cells {} gate_low_nets {}]
    set index 0
    foreach master $cells {
        set x [expr {$center_x + ($index % $side - $side / 2) * $pitch}]
        set y [expr {$center_y + ($index / $side - $side / 2) * $pitch}]
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$index"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            switch -- [$mterm getName] {
                CLK {
                    $term connect $clock_net
                }
                RESET_B {
                    tie_input $term flop_high sg13g2_tiehi L_HI $x $y
                }
                default {
                    tie_input $term [expr {$is_flop ? "flop_low" : "gate_low"}] sg13g2_tielo L_LO $x $y
                }
            }
        }
        if {!$is_flop} {
            lappend fixed $inst
        }
        incr index
    }
    lappend fixed {*}[dict get $ties gate_low_cells]
    lappend fixed_nets {*}[dict get $ties gate_low_nets]
    incr total [expr {$index + [dict get $ties count]}]
    puts [format "spares: %s, %d cells and %d ties at %.1f, %.1f um" $name $index \
        [dict get $ties count] [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
}

# Mark gates, ties and tie nets once every pin, supplies too, is connected. global_connect
# skips dont_touch cells.
global_connect
foreach inst $fixed {
    $inst setDoNotTouch 1
}
foreach net $fixed_nets {
    $net setDoNotTouch 1
}
puts "spares: $total cells, [llength $fixed] dont_touch"
