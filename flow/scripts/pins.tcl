# Pins by edge and interface

source [file dirname [info script]]/common.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Find the SRAMs, in input order
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lsort -dictionary -index 0 $srams]

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc region {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# Uplink inputs of each pair at the height of its channel
foreach {lower upper} $srams pair {0 1 2 3} {
    set channel_ly [expr {[[[lindex $lower 1] getBBox] yMax] / double($dbu)}]
    set channel_uy [expr {[[[lindex $upper 1] getBBox] yMin] / double($dbu)}]
    set first [expr {2 * $pair}]
    set names [concat [bus ul_in_valid $first [expr {$first + 1}]] \
        [bus ul_in_data [expr {32 * $first}] [expr {32 * $first + 63}]]]
    set_io_pin_constraint -group -order -pin_names $names -region [region right $channel_ly $channel_uy]
    puts [format "pins: ul_in of inputs %d and %d at %.2f to %.2f um" $first [expr {$first + 1}] \
        $channel_ly $channel_uy]
}

# Frame strobe at the middle of the column
set middle_ly [expr {[[[lindex $srams 3 1] getBBox] yMax] / double($dbu)}]
set middle_uy [expr {[[[lindex $srams 4 1] getBBox] yMin] / double($dbu)}]
set_io_pin_constraint -pin_names ul_in_frame -region [region right $middle_ly $middle_uy]

# Downlink along the south band
set band_uy [expr {$core_ly + $::env(DOWNLINK_BAND)}]
set_io_pin_constraint -group -order -pin_names [bus dl_in 0 159] -region [region left 0 $band_uy]
set_io_pin_constraint -group -order -pin_names [bus dl_out 0 159] -region [region right 0 $band_uy]

# Sector outputs at mid-height on the west edge
set sector_pins [concat [bus ul_out_valid 0 3] [bus ul_out_data 0 127]]
set sector_span $::env(SECTOR_PIN_SPAN)
set_io_pin_constraint -group -order -pin_names $sector_pins -region [region left \
    [expr {($die_height - $sector_span) / 2}] [expr {($die_height + $sector_span) / 2}]]

# North edge, west to east: AXI4-Lite, clocks and resets, scan
set axi_pins {}
foreach port [$block getBTerms] {
    if {[string match s_axi_* [$port getName]]} {
        lappend axi_pins [$port getName]
    }
}
set axi_pins [lsort -dictionary $axi_pins]
set_io_pin_constraint -group -order -pin_names $axi_pins \
    -region [region top [expr {0.05 * $die_width}] [expr {0.45 * $die_width}]]
set_io_pin_constraint -group -order -pin_names {axi_aresetn axi_aclk clk rst_n} \
    -region [region top [expr {0.45 * $die_width}] [expr {0.55 * $die_width}]]
set_io_pin_constraint -group -order -pin_names [concat scan_en test_mode [bus scan_in 0 7] [bus scan_out 0 7]] \
    -region [region top [expr {0.55 * $die_width}] [expr {0.75 * $die_width}]]

# Place on the lower layer of each edge first. Pins may sit one track apart, which the
# 160 downlink pins need in their band.
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks

# Find each pin's edge and position along it
set die_lx [$die xMin]
set die_ux [$die xMax]
set edge_pins {east {} west {} north {}}
foreach port [$block getBTerms] {
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == $die_lx} {
        dict lappend edge_pins west [list [$port getName] $y $x $y]
    } elseif {[$box xMax] == $die_ux} {
        dict lappend edge_pins east [list [$port getName] $y $x $y]
    } else {
        dict lappend edge_pins north [list [$port getName] $x $x $y]
    }
}

# Move every second pin along an edge to the upper layer, so that neighbours alternate
# between Metal3 and Metal5 east and west, and between Metal2 and Metal4 north. The place
# along the edge, and with it each group and its order, stays.
set upper_layer {east Metal5 west Metal5 north Metal4}
set pin_size {east {0.72 0.2} west {0.72 0.2} north {0.2 0.72}}
foreach edge {east west north} {
    set index 0
    foreach pin [lsort -integer -index 1 [dict get $edge_pins $edge]] {
        lassign $pin name position x y
        if {$index % 2} {
            place_pin -pin_name $name -layer [dict get $upper_layer $edge] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -pin_size [dict get $pin_size $edge] -force_to_die_boundary
        }
        incr index
    }
    puts "pins: $edge edge, $index pins, [expr {$index / 2}] on [dict get $upper_layer $edge]"
}

# Fix every pin
set placed 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        $pin setPlacementStatus FIRM
        incr placed
    }
}
puts "pins: $placed placed and fixed"

save_stage 2_3_pins
