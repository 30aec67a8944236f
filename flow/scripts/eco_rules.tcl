# Design rules that sign-off judges and that OpenSTA's violator report does not list, for the
# route ECO. Sourced once the constraints and parasitics are read. Each proc returns
# {pin slack} pairs, the slack being the limit less the value, at the worst corner loaded.

# The SRAM's Liberty gives its outputs no capacitance limit, so OpenSTA takes the top of the
# load table, 0.064 pF, as one. Its report lists the worst such pin without -violators, and
# leaves it out with -violators. The extraction here read 0.5% under sign-off's on the same
# net, so the route ECO holds these outputs to 0.060 pF.
set macro_output_cap 0.060

# Sign-off holds the slew at registers' clock pins to 150 ps at the typical corner. The route
# ECO times the slow and fast corners, and the slow corner's slew is the larger, so the limit
# stands at both. OpenSTA's set_max_transition -clock_path did not flag a pin at 240 ps, so
# the slew is read pin by pin.
set clock_pin_slew 0.150

proc macro_output_pins {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    if {![llength $pins]} {
        error "eco_rules: no output pins of $::env(SRAM) found"
    }
    return $pins
}

# Total capacitance on the net of a pin, the larger figure of the range, in pF
proc net_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0.0
    }
    utl::redirectStringBegin
    report_net -digits 5 [get_full_name $net]
    set text [utl::redirectStringEnd]
    if {[regexp {Total capacitance:\s*([\d.]+)-([\d.]+)} $text -> low high]} {
        return $high
    }
    if {[regexp {Total capacitance:\s*([\d.]+)} $text -> value]} {
        return $value
    }
    error "eco_rules: no total capacitance in the report of [get_full_name $net]"
}

proc macro_load_violators {} {
    set rows {}
    foreach pin [macro_output_pins] {
        set load [net_load $pin]
        if {$load > $::macro_output_cap} {
            lappend rows [list [get_full_name $pin] [expr {$::macro_output_cap - $load}]]
        }
    }
    return $rows
}

proc clock_slew_violators {} {
    set pins [all_registers -clock_pins]
    if {![llength $pins]} {
        error "eco_rules: no register clock pins found"
    }
    set rows {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $::clock_pin_slew} {
            lappend rows [list [get_full_name $pin] [expr {$::clock_pin_slew - $slew}]]
        }
    }
    return $rows
}
