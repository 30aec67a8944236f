# Incremental global route on a routed design

# Where a repair packs new buffers into full routing, the incremental global route ends with
# overflow and stops the stage (GRT-0232). End it with the overflow in place instead, so that
# the detailed router, which reroutes those nets with every other wire in view, clears it. Its
# violations are reported and an open net still stops the stage.
#
# Before the routes are ended, each antenna diode is moved to the net of the pin that it
# guards, where the repair moved that pin, and a pin that now needs a diode gets one
# (Antenna diodes beside the SRAM inputs, diodes.tcl). A metal-only change adds no cell.
source [file dirname [info script]]/diodes.tcl
rename global_route global_route_stock
proc global_route {args} {
    if {"-end_incremental" in $args} {
        follow_diodes
        if {![info exists ::metal_only]} {
            insert_diodes
        }
        lappend args -allow_congestion
    }
    global_route_stock {*}$args
}

# The antenna repair routes its nets globally again. Without the same allowance it marks their
# guides as congested there, and the detailed router then refuses them (DRT-0352).
rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
    repair_antennas_stock {*}$args -allow_congestion
}

# Cells with their master and place, to find those that a repair added, sized or moved
proc placed_cells {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Legalize the cells that a repair added or sized, with every other placed cell locked, so
# that only their nets need new routes
proc legalize_new_cells {before} {
    set locked {}
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            incr changed
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "legalized $changed added or sized cells with [llength $locked] others locked"
}
