# Clock tree and ECO path measurements

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set modes {func shift}
set corners {slow fast}

# Limits, in ns
# Less lead gives up the read path and SRAM input hold margin that the early clock tap was placed for
set sram_lead_min 0.25
# More lead takes setup margin from the address and write data at the SRAM inputs
set sram_lead_max 0.55
# An offset counts in full against the single-period crossings, so it is held to the 0.15 ns hold uncertainty that the SDC gives them
set clock_offset_max 0.15
# ECO A puts a gate on each accumulator's clear value, which must fit in this slack at the slow corner
set clear_slack_min 0.5
# ECO A adds the tie detect and LSB clear in front of the E18 registers, and they must fit in this slack
set e18_slack_min 2.0

# Check the inputs
foreach name {ODB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "measure: FAIL environment variable $name is not set"
        exit 1
    }
}
# SPEF may name a file for each corner, with CORNER in its name
proc corner_spef {corner} {
    return [string map [list CORNER $corner] $::env(SPEF)]
}
set inputs [list $::env(ODB) {*}[lmap corner $corners {corner_spef $corner}]]
foreach input $inputs {
    if {![file readable $input]} {
        puts "measure: FAIL $input cannot be read"
        exit 1
    }
}
set sdc_files [dict create \
    func [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project/constraints/func.sdc"}] \
    shift [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project/constraints/shift.sdc"}]]
set sessions [file join $::env(OUT) sessions]
file mkdir $sessions

# Measure one mode at one corner. The loop at the end of this file starts this script again
# for each, because OpenSTA can't drop a referenced input delay to read a second SDC.
if {[info exists ::env(MEASURE_MODE)]} {
    set mode $::env(MEASURE_MODE)
    set corner $::env(MEASURE_CORNER)
    set label "$mode $corner"
    set rows {}
    puts "measure: $label, session started"

    # Read the corner's Liberty, as named in flow/config.mk
    set variable [string toupper $corner]_LIB_FILES
    if {[info exists ::env($variable)]} {
        set libraries $::env($variable)
    } else {
        set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
        set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
        set libraries [dict get [dict create \
            slow [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
            fast [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]] $corner]
    }
    if {[llength $libraries] < 2} {
        error "$variable names [llength $libraries] Liberty files, not the cells and the SRAM"
    }
    define_corners $corner
    foreach library $libraries {
        read_liberty -corner $corner $library
    }

    # Load the layout and its parasitics
    read_db $::env(ODB)
    read_spef -corner $corner [corner_spef $corner]
    puts "measure: $label, read $::env(ODB) and [corner_spef $corner]"

    # Read the mode's constraints with the tree built, noting any clock-path slew limit
    set slew_limits {}
    proc note_slew_limit {command operation} {
        set words [lrange $command 1 end]
        if {"-clock_path" ni $words} return
        lassign [lsearch -all -inline -not -glob $words -*] limit objects
        foreach clock $objects {
            if {[catch {get_name $clock} name]} {
                set name $clock
            }
            if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
                dict set ::slew_limits $name $limit
            }
        }
    }
    set ::clock_tree_built 1
    trace add execution set_max_transition enter note_slew_limit
    read_sdc [dict get $sdc_files $mode]
    trace remove execution set_max_transition enter note_slew_limit
    puts "measure: $label, read [dict get $sdc_files $mode]"

    # Stop where the corner has no timing
    set worst [worst_slack -max]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        error "no constrained path can be timed (worst slack $worst)"
    }

    # Stop on a loaded net without parasitics. Dummy clock loads and spare cells drive no
    # net, and a spare's tie whose gates an ECO took drives a net with no load and no wire,
    # so those are left out.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
            if {$loads == 0} continue
        }
        lappend missing $name
    }
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics from the SPEF, first [lrange $missing 0 4]"
    }
    puts "measure: $label, every loaded net annotated"

    # Insertion delay of each clock at its registers
    set clock_pins {}
    set means {}
    foreach clock {clk axi_aclk} {
        lassign [::clock_arrival::measure $clock] name pins corner_means
        if {![dict exists $corner_means $corner]} {
            error "$clock reaches no register with a propagated arrival"
        }
        set arrivals {}
        dict for {pin times} $pins {
            dict set arrivals $pin [expr {[dict get $times $corner] * 1e9}]
        }
        dict set clock_pins $clock $arrivals
        set mean [expr {[dict get $corner_means $corner] * 1e9}]
        dict set means $clock $mean
        set times [dict values $arrivals]
        lappend rows [list insertion_mean $clock $mean ns {} {}]
        lappend rows [list insertion_min $clock [tcl::mathfunc::min {*}$times] ns {} {}]
        lappend rows [list insertion_max $clock [tcl::mathfunc::max {*}$times] ns {} {}]
        puts [format "measure: %s, %s reaches %d registers, mean %.3f ns" $label $clock \
            [dict size $arrivals] $mean]
    }

    # Offset between the two clocks
    set offset [expr {[dict get $means clk] - [dict get $means axi_aclk]}]
    set result [expr {abs($offset) <= $clock_offset_max ? "pass" : "fail"}]
    lappend rows [list clock_offset clk-axi_aclk $offset ns "|x| <= $clock_offset_max" $result]

    # SRAM clock lead over the clk registers
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [$inst getName]
        }
    }
    if {![llength $srams]} {
        error "no SRAM found"
    }
    foreach sram [lsort -dictionary $srams] {
        set pin [get_pins -quiet $sram/A_CLK]
        if {$pin eq ""} {
            error "$sram has no A_CLK pin"
        }
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk $corner]} {
            error "clk does not reach $sram/A_CLK"
        }
        set lead [expr {[dict get $means clk] - [dict get $found clk $corner] * 1e9}]
        set limit {}
        set result {}
        if {$corner eq "slow"} {
            set limit "$sram_lead_min to $sram_lead_max"
            set result [expr {$lead >= $sram_lead_min && $lead <= $sram_lead_max ? "pass" : "fail"}]
        }
        lappend rows [list sram_lead [string map {\\ {}} $sram] $lead ns $limit $result]
    }

    # Spread of the port registers about their clock's mean. In shift, test_mode takes the reset
    # ports to every flop, so nearly every register counts as a port register there.
    set inputs [get_ports -filter "direction == input" {ul_in_* dl_in* s_axi_* scan_in* rst_n axi_aresetn}]
    set outputs [get_ports -filter "direction == output" {ul_out_* dl_out* s_axi_* scan_out*}]
    set port_cells {}
    foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
        [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
        dict set port_cells [get_full_name $cell] 1
    }
    foreach clock {clk axi_aclk} {
        set mean [dict get $means $clock]
        set count 0
        set spread 0.0
        set worst_pin {}
        dict for {pin time} [dict get $clock_pins $clock] {
            if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
            incr count
            if {$worst_pin eq "" || abs($time - $mean) > abs($spread)} {
                set spread [expr {$time - $mean}]
                set worst_pin [get_full_name $pin]
            }
        }
        if {!$count} {
            error "no port register is clocked by $clock"
        }
        lappend rows [list port_spread_$clock $worst_pin $spread ns {} {}]
        puts [format "measure: %s, %d port registers on %s, worst %+.3f ns at %s" $label $count \
            $clock $spread $worst_pin]
    }

    # Slack of the sector paths that ECO A changes, at the slow corner in func only
    if {$mode eq "func" && $corner eq "slow"} {
        set registers {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^(.*u_sector_sum)/(tree_clear|accumulator|saturated)(_[iq]\\\[\d+\\\])?\$_DFF} \
                [$inst getName] -> sector role]} {
                dict lappend registers [list $sector $role] [$inst getName]
            }
        }
        set sectors [lsort -unique -dictionary [lmap key [dict keys $registers] {lindex $key 0}]]
        if {[llength $sectors] != 4} {
            error "found [llength $sectors] sector summers by register name, not 4"
        }
        foreach sector $sectors {
            set roles {}
            foreach role {tree_clear accumulator saturated} {
                if {![dict exists $registers [list $sector $role]]} {
                    error "$sector has no $role register"
                }
                dict set roles $role [lmap name [dict get $registers [list $sector $role]] {get_cells $name}]
            }
            set name [string map {\\ {}} $sector]
            set paths [find_timing_paths -from [dict get $roles tree_clear] \
                -to [dict get $roles accumulator] -path_delay max -group_path_count 1]
            if {![llength $paths]} {
                error "no timed path from the clear to the accumulator of $name"
            }
            set slack [expr {[[lindex $paths 0] slack] * 1e9}]
            lappend rows [list clear_slack $name $slack ns ">= $clear_slack_min" \
                [expr {$slack >= $clear_slack_min ? "pass" : "fail"}]]
            # Count the data inputs only. The recovery checks of the core reset tree end on the
            # same registers, and ECO A leaves them as they are.
            set data_pins [lmap cell [dict get $roles saturated] {get_pins [get_full_name $cell]/D}]
            set paths [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]
            if {![llength $paths]} {
                error "no timed path into the E18 registers of $name"
            }
            set slack [expr {[[lindex $paths 0] slack] * 1e9}]
            lappend rows [list e18_slack $name $slack ns ">= $e18_slack_min" \
                [expr {$slack >= $e18_slack_min ? "pass" : "fail"}]]
        }
    }

    # Slew on the clock trees, where the SDC limits it
    if {![dict size $slew_limits]} {
        puts "measure: $label, the SDC sets no clock-path slew limit, so clock slew is not measured"
        lappend rows [list clock_slew - none - none skipped]
    } else {
        set slews {}
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            foreach clock [get_property $pin clocks] {
                set name [get_name $clock]
                if {![dict exists $slew_limits $name]} continue
                dict lappend slews $name [list $slew [get_full_name $pin]]
            }
        }
        dict for {clock limit} $slew_limits {
            if {![dict exists $slews $clock]} {
                error "the SDC limits the slew of $clock, whose tree has no pin"
            }
            set ranked [lsort -real -decreasing -index 0 [dict get $slews $clock]]
            set over {}
            foreach entry $ranked {
                if {[lindex $entry 0] <= $limit} break
                lappend over $entry
            }
            foreach entry [lrange $over 0 9] {
                puts [format "measure: %s, %s slew %.3f ns at %s over %s ns" $label $clock {*}$entry $limit]
            }
            lassign [lindex $ranked 0] slew pin
            lappend rows [list clock_slew_$clock $pin $slew ns "<= $limit" \
                [expr {[llength $over] ? "fail" : "pass"}]]
            puts [format "measure: %s, %d %s tree pins, %d over %s ns" $label [llength $ranked] \
                $clock [llength $over] $limit]
        }
    }

    # Hand the rows to the parent session
    set file [open [file join $sessions ${mode}_$corner.rows] w]
    foreach row $rows {
        puts $file $row
    }
    close $file
    puts "measure: $label, [llength $rows] figures"
    exit 0
}

# Core utilization, with filler cells left out
if {[catch {read_db $::env(ODB)} message]} {
    puts "measure: FAIL $::env(ODB) cannot be loaded: $message"
    exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set floorplan_utilization 46
puts [format "measure: core %.0f um2, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%% against %.0f%% at the floorplan" \
    $core_area $cell_area $macro_area $utilization $floorplan_utilization]
set rows [list [list - - utilization core $utilization % "$floorplan_utilization at floorplan" {}]]

# Run each mode and corner in a session of its own, one at a time
set failures {}
foreach mode $modes {
    foreach corner $corners {
        set part [file join $sessions ${mode}_$corner.rows]
        file delete $part
        set ::env(MEASURE_MODE) $mode
        set ::env(MEASURE_CORNER) $corner
        set reason "the session stopped before its figures were written"
        set tool_error 0
        set session [open |[list [info nameofexecutable] -exit -no_init -threads 4 $script 2>@1]]
        while {[gets $session line] >= 0} {
            puts $line
            if {[regexp {^\[ERROR (\S+)\] (.*)$} $line -> code text]} {
                set reason "$text ($code)"
                set tool_error 1
            } elseif {!$tool_error} {
                regexp {^Error: (?:\S+, \d+ )?(.*)$} $line -> reason
            }
        }
        if {[catch {close $session}] || ![file exists $part]} {
            lappend failures "$mode $corner: $reason"
            continue
        }
        set file [open $part]
        foreach line [split [string trim [read $file]] \n] {
            lappend rows [list $mode $corner {*}$line]
        }
        close $file
    }
}

# Table and CSV
set csv [open [file join $::env(OUT) clocks.csv] w]
puts $csv "mode,corner,figure,object,value,unit,limit,result"
puts [format "\n%-6s %-6s %-20s %-62s %8s %-4s %-16s %s" mode corner figure object value unit limit result]
foreach row $rows {
    lassign $row mode corner figure object value unit limit result
    if {[string is double -strict $value]} {
        set value [format %.3f $value]
    }
    puts [format "%-6s %-6s %-20s %-62s %8s %-4s %-16s %s" $mode $corner $figure $object $value $unit \
        $limit $result]
    puts $csv [join [list $mode $corner $figure "\"$object\"" $value $unit "\"$limit\"" $result] ,]
    if {$result eq "fail"} {
        lappend failures "$mode $corner $figure $object $value $unit, limit $limit"
    }
}
close $csv
puts "measure: wrote [file join $::env(OUT) clocks.csv]"

foreach failure $failures {
    puts "measure: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "measure: PASS"
