# Clock trim on the routed database

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/incremental_route.tcl
set script [file normalize [info script]]

# Pin the thread count, since the router's result depends on it
set_thread_count 4

# Limits of the clock measurements, in ns
set lead_min 0.25
set lead_max 0.55
set offset_max 0.15

# Aim inside the limits, because a change is known only once it is routed and extracted
set lead_aim 0.40
set lead_window 0.10
set offset_window 0.10

# Offset between the clocks and the lead of each SRAM over the clk registers' mean, at each
# corner, as the clock measurements take them
proc clock_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        set clk_mean [mean_clock_arrival clk $corner]
        set axi_mean [mean_clock_arrival axi_aclk $corner]
        dict set figures clk/$corner $clk_mean
        dict set figures axi_aclk/$corner $axi_mean
        dict set figures offset/$corner [expr {$clk_mean - $axi_mean}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sram_clock_tap_(\d+)$} [$inst getName] -> pair]} continue
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[$term isOutputSignal]} continue
            set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            dict set figures pair/[get_full_name $pin] $pair
            foreach corner $::env(CORNERS) {
                if {![dict exists $found clk $corner]} {
                    error "clock_trim: clk does not reach [get_full_name $pin]"
                }
                set lead [expr {[dict get $figures clk/$corner] - [dict get $found clk $corner] * 1e9}]
                dict set figures lead/[get_full_name $pin]/$corner $lead
                dict lappend figures leads/$pair/$corner $lead
            }
        }
    }
    return $figures
}

# Extract a routed database in a session of its own, because extraction drops the router's
# patches from the database in memory
if {[info exists ::env(TRIM_EXTRACT)]} {
    read_db $::env(TRIM_EXTRACT)
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(TRIM_SPEF)
    puts "clock_trim: $::env(TRIM_EXTRACT) extracted into $::env(TRIM_SPEF)"
    exit 0
}

# Time a database in the shift constraints in a session of its own, because the port delays of
# func refer to a register pin, and OpenSTA can't drop them to read a second SDC
if {[info exists ::env(TRIM_SHIFT)]} {
    read_db $::env(TRIM_SHIFT)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set root [file rootname $::env(TRIM_SPEF)]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${root}_$corner.spef
    }
    read_constraints $::env(SHIFT_SDC_FILE)
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${root}_$corner.spef
    }
    report_corners "clock_trim shift"
    set file [open $::env(TRIM_ROWS) w]
    foreach corner $::env(CORNERS) {
        puts $file [list shift/$corner/setup [worst_slack -corner $corner -max] \
            [total_negative_slack -corner $corner -max]]
        puts $file [list shift/$corner/hold [worst_slack -corner $corner -min] \
            [total_negative_slack -corner $corner -min]]
    }
    dict for {key value} [clock_figures] {
        puts $file [list clock/$key $value]
    }
    close $file
    exit 0
}

set input [expr {[info exists ::env(TRIM_INPUT)] ? $::env(TRIM_INPUT) : "5_4_shift_hold_route"}]
set output [expr {[info exists ::env(TRIM_OUTPUT)] ? $::env(TRIM_OUTPUT) : "5_5_clock_trim"}]
set max_rounds [expr {[info exists ::env(TRIM_ROUNDS)] ? $::env(TRIM_ROUNDS) : 3}]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
read_db $results/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc run_session {log variables} {
    foreach {name value} $variables {
        set ::env($name) $value
    }
    set failed [catch {exec [info nameofexecutable] -exit -no_init -threads 4 $::script >& $log}]
    foreach {name value} $variables {
        unset ::env($name)
    }
    if {$failed} {
        error "clock_trim: session failed, see $log"
    }
}

# Extract a database and read its scaled parasitics into each corner
proc read_extraction {odb name} {
    global reports results
    run_session $reports/${name}_extract.log [list TRIM_EXTRACT $odb TRIM_SPEF $results/$name.spef]
    read_corner_parasitics $results/$name.spef
}

# Setup and hold in func from this session, and in shift from a session of its own
proc timing_figures {odb name} {
    global reports results
    report_corners "clock_trim $name, func"
    set figures {}
    foreach corner $::env(CORNERS) {
        dict set figures func/$corner/setup [list [worst_slack -corner $corner -max] \
            [total_negative_slack -corner $corner -max]]
        dict set figures func/$corner/hold [list [worst_slack -corner $corner -min] \
            [total_negative_slack -corner $corner -min]]
    }
    set rows $reports/${name}_shift.rows
    file delete $rows
    run_session $reports/${name}_shift.log [list TRIM_SHIFT $odb TRIM_SPEF $results/$name.spef TRIM_ROWS $rows]
    set file [open $rows]
    foreach line [split [string trim [read $file]] \n] {
        dict set figures {*}$line
    }
    close $file
    foreach corner $::env(CORNERS) {
        puts [format "clock_trim %s, shift: %s corner, setup WNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $name \
            $corner [lindex [dict get $figures shift/$corner/setup] 0] {*}[dict get $figures shift/$corner/hold]]
    }
    return $figures
}

# Distance of a figure from its aim, as a fraction of the way to its limit
proc lead_error {lead} {
    if {$lead < $::lead_aim} {
        return [expr {($::lead_aim - $lead) / ($::lead_aim - $::lead_min)}]
    }
    return [expr {($lead - $::lead_aim) / ($::lead_max - $::lead_aim)}]
}

# Report the clock figures of both modes, and score them by the worst of them. A score up
# to 1 meets every limit.
proc report_clocks {name func timing} {
    set shift {}
    dict for {key value} $timing {
        if {[string match clock/* $key]} {
            dict set shift [string range $key 6 end] $value
        }
    }
    set score 0.0
    foreach mode {func shift} figures [list $func $shift] {
        foreach corner $::env(CORNERS) {
            set offset [dict get $figures offset/$corner]
            set error [expr {abs($offset) / $::offset_max}]
            set score [expr {max($score, $error)}]
            puts [format "clock_trim %s, %s: %s corner, clk %.3f ns, axi_aclk %.3f ns, clk - axi_aclk %+.3f ns, %s" \
                $name $mode $corner [dict get $figures clk/$corner] [dict get $figures axi_aclk/$corner] $offset \
                [expr {$error <= 1 ? "pass" : "fail"}]]
        }
        foreach key [lsort -dictionary [dict keys $figures pair/*]] {
            set pin [string range $key 5 end]
            set lead [dict get $figures lead/$pin/slow]
            set error [lead_error $lead]
            set score [expr {max($score, $error)}]
            puts [format "clock_trim %s, %s: SRAM pair %d, %s ahead by %.3f ns slow, %s, and %.3f ns fast" $name \
                $mode [dict get $figures $key] $pin $lead [expr {$error <= 1 ? "pass" : "fail"}] \
                [dict get $figures lead/$pin/fast]]
        }
    }
    puts [format "clock_trim %s: score %.2f, limits %s" $name $score [expr {$score <= 1 ? "met" : "missed"}]]
    return $score
}

# A timing figure is worse where a slack falls below zero, or below a negative one it had,
# or the total negative slack grows
proc timing_losses {before after} {
    set losses {}
    foreach key {func/slow/setup func/fast/setup func/slow/hold func/fast/hold shift/slow/hold shift/fast/hold} {
        lassign [dict get $before $key] worst_before total_before
        lassign [dict get $after $key] worst_after total_after
        if {$worst_after < min($worst_before, 0.0) - 0.001 || $total_after < $total_before - 0.001} {
            lappend losses [format "%s WNS %.3f to %.3f ns, TNS %.3f to %.3f ns" $key $worst_before $worst_after \
                $total_before $total_after]
        }
    }
    return $losses
}

# Buffers of the axi_aclk delay chain in order, from the root buffer at the pin
proc delay_chain {} {
    set chain {}
    foreach inst [$::block getInsts] {
        if {[string match axi_aclk_root_buffer* [$inst getName]]} {
            lappend chain $inst
        }
    }
    if {[llength $chain] != 1} {
        error "clock_trim: [llength $chain] axi_aclk root buffers"
    }
    while 1 {
        set loads {}
        foreach term [[[[lindex $chain end] findITerm X] getNet] getITerms] {
            if {![$term isOutputSignal]} {
                lappend loads [$term getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match axi_aclk_delay* [[lindex $loads 0] getName]]} break
        lappend chain [lindex $loads 0]
    }
    return $chain
}

# Delay of one chain stage at a corner, from the extracted arrivals at its ends
proc stage_delay {chain corner} {
    set times {}
    foreach inst [list [lindex $chain 0] [lindex $chain end]] {
        set pin [get_pins [$inst getName]/X]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend times [dict get $found axi_aclk $corner]
    }
    return [expr {([lindex $times 1] - [lindex $times 0]) * 1e9 / ([llength $chain] - 1)}]
}

# Take the last stage out of the chain. Its driver takes over the net into the tree, so that
# the tree keeps its root net.
proc remove_stage {chain} {
    set last [lindex $chain end]
    set previous [lindex $chain end-1]
    set tree_net [[$last findITerm X] getNet]
    set chain_net [[$last findITerm A] getNet]
    [$last findITerm X] disconnect
    [$previous findITerm X] disconnect
    [$previous findITerm X] connect $tree_net
    puts "clock_trim: [$last getName] removed, [$previous getName] drives [$tree_net getName]"
    odb::dbInst_destroy $last
    odb::dbNet_destroy $chain_net
}

proc add_stage {chain} {
    set last [[lindex $chain end] findITerm X]
    lassign [$last getAvgXY] found x y
    set buffer [insert_buffer -net [[$last getNet] getName] -buffer_cell $::env(CTS_ROOT_BUF) \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name axi_aclk_delay -net_name axi_aclk_delayed]
    puts "clock_trim: [get_full_name $buffer] added to the axi_aclk chain"
}

# Trim the chain by the number of stages that leaves the larger of the corners' offsets least
proc trim_chain {figures} {
    worst_slack -max
    set chain [delay_chain]
    set stages [expr {[llength $chain] - 1}]
    set worst [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {expr {abs([dict get $figures offset/$corner])}}]]
    if {$worst <= $::offset_window} {
        return 0
    }
    set delays [lmap corner $::env(CORNERS) {stage_delay $chain $corner}]
    set best 0
    set best_worst $worst
    for {set count [expr {1 - $stages}]} {$count <= 5} {incr count} {
        set after [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) delay $delays {
            expr {abs([dict get $figures offset/$corner] + $count * $delay)}}]]
        if {$after < $best_worst - 0.005} {
            set best $count
            set best_worst $after
        }
    }
    puts [format "clock_trim: %d chain stages of %s ns, %d removed leaves clk - axi_aclk within %.3f ns" \
        $stages [join [lmap delay $delays {format %.3f $delay}] " and "] $best $best_worst]
    for {set index 0} {$index < $best} {incr index} {
        remove_stage $chain
        set chain [lrange $chain 0 end-1]
    }
    for {set index 0} {$index > $best} {incr index -1} {
        add_stage $chain
        set chain [delay_chain]
    }
    return [expr {abs($best)}]
}

# Buffered nets of the clk tree that can take one more load within the fanout limit, with
# the extracted arrival at their driver
proc tree_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
            || [string match sram_clock_* [$inst getName]] || [string match axi_aclk_* [$inst getName]]} continue
        set pin [get_pins [$inst getName]/X]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk slow]} continue
        lassign [$driver getAvgXY] found_xy x y
        lappend nets [list $net [expr {[dict get $found clk slow] * 1e9}] $x $y]
    }
    return $nets
}

# Hang each SRAM tap whose lead is off its aim on the tree net that brings it nearest the aim.
# The tap's own delay is taken from the tap with the least, whose input wire is short, and the
# wire to the new net is charged 0.02 ns per 100 um, which also ranks near drivers first.
set wire_delay 0.0002
proc hang_taps {figures} {
    global block dbu
    worst_slack -max
    set moved 0
    set clk_mean [dict get $figures clk/slow]
    set taps {}
    set tap_delays {}
    foreach inst [$block getInsts] {
        if {![regexp {^sram_clock_tap_(\d+)$} [$inst getName] -> pair]} continue
        dict set taps $pair $inst
        set input [get_pins [$inst getName]/A]
        set found [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise 1]
        set leads [dict get $figures leads/$pair/slow]
        lappend tap_delays [expr {$clk_mean - [tcl::mathfunc::max {*}$leads] - [dict get $found clk slow] * 1e9}]
    }
    set tap_delay [tcl::mathfunc::min {*}$tap_delays]
    set candidates [tree_nets]
    foreach pair [lsort -integer [dict keys $taps]] {
        set leads [dict get $figures leads/$pair/slow]
        set lead [lindex [lsort -real -index 0 [lmap value $leads {list [expr {abs($value - $::lead_aim)}] $value}]] end 1]
        if {abs($lead - $::lead_aim) <= $::lead_window} continue
        set tap [dict get $taps $pair]
        lassign [$tap getLocation] tap_x tap_y
        set current [[$tap findITerm A] getNet]
        set best {}
        foreach candidate $candidates {
            lassign $candidate net time x y
            if {$net eq $current || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
            set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
            set predicted [expr {$clk_mean - $time - $tap_delay - $distance * $::wire_delay}]
            set cost [expr {abs($predicted - $::lead_aim) + $distance * $::wire_delay}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $predicted $distance]
            }
        }
        lassign $best cost net predicted distance
        if {![llength $best] || abs($predicted - $::lead_aim) >= abs($lead - $::lead_aim)} {
            puts [format "clock_trim: SRAM pair %d at %.3f ns finds no better tree net" $pair $lead]
            continue
        }
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        puts [format "clock_trim: SRAM pair %d moved from %s to %s, driver %.0f um away, lead %.3f ns, expected %.3f ns" \
            $pair [$current getName] [$net getName] $distance $lead $predicted]
        incr moved
    }
    return $moved
}

# Legalize the new cells alone, with every other placed cell locked
proc legalize_new {before} {
    set new {}
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend new $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    if {[llength $new]} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "clock_trim: [llength $new] new cells legalized with the rest locked"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Measure the input. The placement estimate comes first, so that the nets an edit changes
# are estimated until they are routed again. The constraints are read after the parasitics,
# because port delays refer to the registers' mean clock arrival, and the parasitics once
# more after them, since the timer keeps the nets that it reduced before the port loads.
set name ${output}_round0
estimate_parasitics -placement
read_extraction $results/$input.odb $name
read_constraints $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/${name}_$corner.spef
}
set figures [clock_figures]
set timing [timing_figures $results/$input.odb $name]
set best_score [report_clocks round0 $figures $timing]
set best_timing $timing
set best_odb $results/$input.odb
set best_name $name
if {$max_rounds == 0} {
    exit [expr {$best_score <= 1 ? 0 : 1}]
}

# Rounds of edits, each routed, extracted and measured again, while the clock figures improve
set input_timing $timing
for {set round 1} {$round <= $max_rounds} {incr round} {
    puts "clock_trim: round $round"
    set before_pins [net_pins]
    set before_cells {}
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] 1
    }

    # Edit only after the incremental route has started, so that it sees every change
    global_route -start_incremental
    set edits [trim_chain $figures]
    incr edits [hang_taps $figures]
    if {!$edits} {
        puts "clock_trim: round $round finds every figure within its aim"
        global_route -end_incremental
        break
    }

    # Place and route the changed cells and nets
    legalize_new $before_cells
    reroute_changed_nets $before_pins clock_trim_round$round

    # Extract, measure and time again
    set name ${output}_round$round
    set round_odb $results/$name.odb
    write_db $round_odb
    read_extraction $round_odb $name
    set figures [clock_figures]
    set timing [timing_figures $round_odb $name]
    set score [report_clocks round$round $figures $timing]
    if {$score >= $best_score} {
        puts [format "clock_trim: round %d scores %.2f against %.2f before it, so the rounds stop" $round $score \
            $best_score]
        break
    }
    set best_score $score
    set best_timing $timing
    set best_odb $round_odb
    set best_name $name
}

# Keep the best database and its extraction
foreach suffix {.spef _slow.spef _fast.spef} {
    file copy -force $results/$best_name$suffix $results/$output$suffix
}
file copy -force $best_odb $results/$output.odb
puts [format "clock_trim: %s saved as %s, score %.2f, clock limits %s" [file tail $best_odb] $results/$output.odb \
    $best_score [expr {$best_score <= 1 ? "met" : "missed"}]]

# Compare the timing with the input's. The trim moves the clock of whole subtrees, so the
# timing repair that follows must see any loss reported here.
set losses [timing_losses $input_timing $best_timing]
foreach loss $losses {
    puts "clock_trim: timing worse than the input, $loss"
}
if {![llength $losses]} {
    puts "clock_trim: setup and hold in func, and hold in shift, no worse than the input"
}
