# Common stage setup and checks

set_thread_count 8

# Timing views
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

set results $::env(FLOW_DIR)/db
set scripts [file dirname [file normalize [info script]]]

proc load_stage {name} {
    global results
    read_db $results/$name.odb
    read_constraints $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    global results
    file mkdir $results
    write_db $results/$name.odb
    puts "saved $results/$name.odb"
}

# Read extracted parasitics into each corner. The kit's extraction rules are nominal, so the
# capacitance is scaled to its maximum at the slow corner and its minimum at the fast one, as
# sign-off does.
proc read_corner_parasitics {spef} {
    global scripts
    foreach {corner factor} $::env(RC_SCALE) {
        set scaled "[file rootname $spef]_$corner.spef"
        puts [exec python3 $scripts/scale_spef.py $spef $scaled $factor]
        read_spef -corner $corner $scaled
    }
}

# Leave the scan enable free in the flow. The resizer skips a net under case analysis, so
# the enable would get no buffer tree and the shift paths no hold repair. Its own setup
# paths stay untimed, as in sign-off, which holds it at 0 or 1 in each mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Stop on a constraint that names nothing. OpenSTA only warns.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $log]
    if {$unmatched} {
        error "$sdc: $unmatched constraint objects match nothing"
    }
    puts "constraints: $sdc read, every object matched"
}

# Stop on an endpoint that no clock or delay reaches
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} $log]
    if {[llength $problems]} {
        error "check_setup: [join $problems { }]"
    }
    puts "constraints: every endpoint constrained"
}

# Stop on an SRAM that is unplaced, off grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned to [$inst getOrient]"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
                && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally, none overlapping"
}

# Stop on a supply pin left open or a broken grid. Before legal placement only the grid
# itself is traced, since cells off their rows do not touch it.
proc check_supplies {{stage placed}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] pins open, first [lrange $open 0 9]"
    }
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options
    }
    puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# Setup and hold slack at each corner, in one line a corner
proc report_corners {stage} {
    foreach corner $::env(CORNERS) {
        puts [format "%s: %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# Repair setup, then remove the chains of rebuffer cells that repair_timing strings up in
# one spot. They add over a nanosecond to the paths through them, so setup is then repaired
# again without buffering. remove_buffers strips every buffer, the clock trees too, when no
# name matches, so each cell is found by itself first.
proc is_rebuffer {inst} {
    return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

proc repair_setup {} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_rebuffer $inst]} continue
        set output [[$inst findITerm X] getNet]
        set source [[[$inst findITerm A] getNet] getFirstOutput]
        set linked [expr {$source ne "NULL" && [is_rebuffer [$source getInst]]}]
        foreach term [$output getITerms] {
            if {![$term isOutputSignal] && [is_rebuffer [$term getInst]]} {
                set linked 1
            }
        }
        if {$linked && [llength [$output getITerms]] == 2} {
            lappend chained [$inst getName]
        }
    }
    puts "repair: [llength $chained] chained rebuffer cells"
    if {![llength $chained]} return
    set cells {}
    foreach name $chained {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "repair: rebuffer cell $name not found"
        }
        lappend cells $cell
    }
    remove_buffers {*}$cells
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp \
        -sequence "unbuffer,sizeup,swap,clone,split"
}

# Pins of every signal net with their places, to find the nets that a repair changes
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [list [[$term getInst] getName] [[$term getMTerm] getName] {*}[[$term getInst] getLocation]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Remove the wires of every net whose pins changed or moved since the snapshot, route those
# nets again, repair antennas on them, and stop on a net left open. The incremental global
# route must have been started before the changes.
proc reroute_changed_nets {before stage} {
    set reports $::env(FLOW_DIR)/reports
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "$stage: $changed nets to route again"
    global_route -end_incremental -congestion_report_file $reports/congestion_$stage.rpt
    set route_options [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -output_drc $reports/${stage}_drc.rpt -verbose 1]
    detailed_route {*}$route_options

    # Antennas on the routes that changed
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1
        global_connect
        detailed_route {*}$route_options
    }
    check_antennas -report_file $reports/${stage}_antennas.rpt

    # Violations left by the router, and open nets
    set markers 0
    if {[file exists $reports/${stage}_drc.rpt]} {
        set report [open $reports/${stage}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "$stage: $markers violations left by the router"
    if {![design_is_routed]} {
        error "$stage: some nets are not routed"
    }
}
