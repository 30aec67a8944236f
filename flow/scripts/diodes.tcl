# Antenna diodes beside the SRAM inputs, the input ports and the cells that the ports drive
#
# An SRAM input drives gates inside the macro whose own wiring already takes up to 41% of
# the kit's cumulative ratio of 200, and check_antennas sees neither that wiring nor those
# gates. An input port of the block drives a gate that a chip wire of any length may reach.
# Each such pin gets a diode of its own, placed in the nearest free sites beside it, so that
# the metal that joins diode and pin is short and low, whatever route the rest of the net
# takes. Each diode names the pin that it guards in the property antenna_target, so that a
# later repair that moves the pin to a new net, such as a hold buffer in front of an SRAM
# input, takes the diode along (follow_diodes).

set diode_property antenna_target

# Pins that need a diode, as a list of {kind target term}: kind is sram, port or sink,
# target names the pin as "instance pin" or "port name", and term is its dbITerm or dbBTerm
proc diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            lappend targets [list sram "[$inst getName] [[$term getMTerm] getName]" $term]
        }
    }
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ni {SIGNAL CLOCK}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        lappend targets [list port "port [$port getName]" $port]
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || [is_diode [$term getInst]]} continue
            lappend targets [list sink "[[$term getInst] getName] [[$term getMTerm] getName]" $term]
        }
    }
    return $targets
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)}]
}

# The pin that a diode guards, as a dbITerm or dbBTerm; empty for a diode that guards no
# named pin, such as one that repair_antennas added, and NULL when the pin is gone
proc diode_target_term {diode} {
    set property [odb::dbStringProperty_find $diode $::diode_property]
    if {$property eq "NULL"} {
        return ""
    }
    set target [$property getValue]
    set block [ord::get_db_block]
    # Split at the last space, not as a list, since a name may hold backslashes
    set space [string last " " $target]
    set owner [string range $target 0 [expr {$space - 1}]]
    set pin [string range $target [expr {$space + 1}] end]
    if {$owner eq "port"} {
        set term [$block findBTerm $pin]
    } else {
        set inst [$block findInst $owner]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    }
    return $term
}

# Where to put the diode of a pin: beside an SRAM pin, out of the macro and its halo on the
# side that the pin faces; inside the core opposite a port; on a sink cell itself, from
# where the legalizer moves it to the nearest free sites
proc diode_spot {kind term} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$kind eq "sram"} {
        set macro [[$term getInst] getBBox]
        set gap [expr {round(($::env(SRAM_HALO) + 0.5) * $dbu)}]
        set distances [list \
            [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
            [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
        set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        switch $side {
            0 { set x [expr {[$macro xMin] - $gap}] }
            1 { set x [expr {[$macro xMax] + $gap}] }
            2 { set y [expr {[$macro yMin] - $gap}] }
            3 { set y [expr {[$macro yMax] + $gap}] }
        }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - 1))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 1))}]
    return [list $x $y]
}

# Add a diode to every pin that has none of its own, and legalize them with every other
# placed cell locked, so that nothing else moves. The diodes of the SRAM inputs and of the
# cells that the ports drive are legalized first, and those of the ports then, so that the
# gates take the free sites nearest to them where the port cells crowd. Returns the number
# added.
proc insert_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
    set guarded {}
    foreach inst [$block getInsts] {
        if {![is_diode $inst]} continue
        set term [diode_target_term $inst]
        if {$term ne "" && $term ne "NULL"} {
            dict set guarded [[odb::dbStringProperty_find $inst $::diode_property] getValue] 1
        }
    }
    set targets [diode_targets]
    set total 0
    set counts {sram 0 port 0 sink 0}
    set index 0
    foreach kinds {{sram sink} {port}} {
        set added {}
        foreach item $targets {
            lassign $item kind target term
            if {$kind ni $kinds || [dict exists $guarded $target]} continue
            while {[$block findInst "antenna_guard_$index"] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create $block $master "antenna_guard_$index"]
            odb::dbStringProperty_create $diode $::diode_property $target
            set net [$term getNet]
            [$diode findITerm A] connect $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lassign [diode_spot $kind $term] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            lappend added $diode
            dict incr counts $kind
        }
        if {![llength $added]} continue
        set locked {}
        set mine [dict create]
        foreach diode $added {
            dict set mine [$diode getName] 1
        }
        foreach inst [$block getInsts] {
            if {[dict exists $mine [$inst getName]]} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        incr total [llength $added]
    }
    global_connect
    puts [format "diodes: %d added, %d beside SRAM inputs, %d beside input ports, %d beside the cells they drive" \
        $total [dict get $counts sram] [dict get $counts port] [dict get $counts sink]]
    return $total
}

# Move each diode to the net of the pin that it guards, where a repair has moved that pin
# to a new net, and remove the wires of both nets so that they are routed again. A diode
# whose pin a repair removed is removed too, except in a metal-only change, which stops.
# Returns the number of diodes moved.
proc follow_diodes {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_diode $inst]} continue
        set term [diode_target_term $inst]
        if {$term eq ""} continue
        set pin [$inst findITerm A]
        if {$term eq "NULL"} {
            set target [[odb::dbStringProperty_find $inst $::diode_property] getValue]
            if {[info exists ::metal_only]} {
                error "diodes: [$inst getName] guards $target, which no longer exists"
            }
            set old [$pin getNet]
            if {$old ne "NULL" && [$old getWire] ne "NULL"} {
                odb::dbWire_destroy [$old getWire]
            }
            puts "diodes: [$inst getName] removed with its pin $target"
            odb::dbInst_destroy $inst
            continue
        }
        set old [$pin getNet]
        set new [$term getNet]
        if {$new eq "NULL"} {
            error "diodes: the pin that [$inst getName] guards is on no net"
        }
        if {$old ne "NULL" && [$old getName] eq [$new getName]} continue
        $pin disconnect
        $pin connect $new
        foreach net [list $old $new] {
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "diodes: [$inst getName] follows its pin to [$new getName]"
        incr moved
    }
    return $moved
}

# Stop unless every pin that needs a diode has one of its own on its net, within reach: the
# gap in um between the pin and the diode cell, for each kind of pin. The reach of the ports
# and of the cells behind them is the longest because the input cells crowd the pin edges,
# where the nearest free sites lie up to about 60 um from a gate and 80 um from a port.
proc check_diodes {{reach {sram 40 port 100 sink 80}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set by_target [dict create]
    foreach inst [$block getInsts] {
        if {![is_diode $inst]} continue
        set property [odb::dbStringProperty_find $inst $::diode_property]
        if {$property eq "NULL"} continue
        dict set by_target [$property getValue] $inst
    }
    set faults {}
    set worst {sram 0.0 port 0.0 sink 0.0}
    set count 0
    foreach item [diode_targets] {
        lassign $item kind target term
        incr count
        if {![dict exists $by_target $target]} {
            lappend faults "$target has no diode"
            continue
        }
        set diode [dict get $by_target $target]
        set net [[$diode findITerm A] getNet]
        if {$net eq "NULL" || [$net getName] ne [[$term getNet] getName]} {
            lappend faults "$target: [$diode getName] is on another net"
            continue
        }
        set pin [$term getBBox]
        set cell [$diode getBBox]
        set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
        set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
        set distance [expr {($dx + $dy) / double($dbu)}]
        dict set worst $kind [expr {max([dict get $worst $kind], $distance)}]
        if {$distance > [dict get $reach $kind]} {
            lappend faults [format "%s: %s lies %.1f um away" $target [$diode getName] $distance]
        }
    }
    if {[llength $faults]} {
        error "diodes: [llength $faults] of $count pins unguarded, first [lrange $faults 0 9]"
    }
    puts [format "diodes: each of %d pins has its own diode on its net, at most %.1f um from an SRAM input, %.1f um from a port and %.1f um from a cell that a port drives" \
        $count [dict get $worst sram] [dict get $worst port] [dict get $worst sink]]
}
