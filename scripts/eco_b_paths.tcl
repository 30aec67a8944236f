# Slack of ECO B's changed endpoints on a layout, at each corner: the D inputs of the 80
# squelch state registers, of rd_resp_data[7:0] and of the eight FASTRET_STATUS bits.
# ODB and SPEF (with CORNER in its name) name the layout and its parasitics.

set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts common.tcl]
read_db $::env(ODB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
}
read_constraints $::env(SDC_FILE)

proc pins_of {pattern} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend pins [get_pins "[$inst getName]/D"]
        }
    }
    return $pins
}

set groups [list \
    "squelch state D" [pins_of {^u_squelch/squelch_(factor|muted)\\\[\d+\\\]\$_DFFE}] \
    "rd_resp_data\[7:0\] D" [pins_of {^u_regs/rd_resp_data\\\[[0-7]\\\]\$_DFFE}] \
    "FASTRET_STATUS D" [pins_of {^u_regs/fastret_seen\\\[[0-7]\\\]\$_DFFE}]]
set expected [dict create "squelch state D" 80 "rd_resp_data\[7:0\] D" 8 "FASTRET_STATUS D" 8]
puts "eco_b_paths: worst slack (ns) of each group, setup and hold at each corner"
foreach {label pins} $groups {
    if {[llength $pins] != [dict get $expected $label]} {
        error "eco_b_paths: $label has [llength $pins] pins, not [dict get $expected $label]"
    }
    set fields {}
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} {
                error "eco_b_paths: no $delay path reaches $label at the $corner corner"
            }
            lappend fields [format "%s %s %.3f" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
                [get_property [lindex $paths 0] slack]]
        }
    }
    puts "eco_b_paths: $label ([llength $pins]): [join $fields {, }]"
}
