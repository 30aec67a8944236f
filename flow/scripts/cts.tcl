# Clock trees

source [file dirname [info script]]/common.tcl
load_stage 3_4_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off clk. The tree builder would give them a macro tree of its
# own at an arrival it chooses, and they are hung back on the register tree below instead.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$inst getName] $inst]
        [$inst findITerm A_CLK] disconnect
    }
}
set srams [lsort -dictionary -index 0 $srams]
puts "cts: [llength $srams] SRAM clock pins held out of the tree"

# Trees for clk and axi_aclk
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -repair_clock_nets

# Split the clock nets that the tree builder left above the fanout limit. The loads are
# halved along the longer side of their spread until each group is small enough, and each
# group gets a buffer at its centre.
proc load_groups {loads} {
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] \
        [load_groups [lrange $sorted $half end]]]
}
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"
        && [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) + 1} {
        lappend crowded $net
    }
}
foreach net $crowded {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        lappend loads [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $x $y]
    }
    set groups [load_groups $loads]
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) \
            -load_pins [lmap load $group {get_pins [lindex $load 0]}] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_split_buffer -net_name clock_split_net
    }
    puts "cts: [$net getName] split from [llength $loads] loads into [llength $groups] groups"
}

# Give clock pins far from their tree buffer a buffer of their own, placed among them. The
# tree builder hangs a few registers and clock gates on upper tree nets, and the wire to them
# breaks the limit of 150 ps on clock pin slew at the typical corner.
set reach [expr {$::env(CTS_SINK_REACH) * $dbu}]
set distant_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[$term getMTerm] getSigType] ne "CLOCK"} continue
        lassign [$term getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend loads [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $x $y]
        }
    }
    if {[llength $loads]} {
        lappend distant_nets $net $loads
    }
}
set distant_pins 0
foreach {net loads} $distant_nets {
    foreach group [load_groups $loads] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $::env(CTS_LOCAL_BUF) \
            -load_pins [lmap load $group {get_pins [lindex $load 0]}] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_local_buffer -net_name clock_local_net
        incr distant_pins [llength $group]
    }
}
puts "cts: $distant_pins clock pins beyond $::env(CTS_SINK_REACH) um of their tree buffer given a local buffer"

# Drive each clock wire from a root buffer at its pin. The tree builder puts the root at the
# middle of the sinks, and the port's own weak driver then loads a millimetre of wire.
proc pin_center {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set root_buffers {}
foreach clock {clk axi_aclk} {
    set port [$block findBTerm $clock]
    lassign [pin_center $port] x y
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CTS_ROOT_BUF) \
        -location [list [expr {$x / double($dbu)}] [expr {($y - 10 * $dbu) / double($dbu)}]] \
        -buffer_name "${clock}_root_buffer" -net_name "${clock}_root"]
    dict set root_buffers $clock [$block findInst [get_full_name $buffer]]
}

# Read the constraints again with the tree built, so that port delays refer to the
# registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Arrival of a clock at a pin, midway between early and late, in ns
proc arrival {pin clock corner} {
    worst_slack -max
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $found $clock $corner]} {
        error "cts: no $clock arrival at $pin"
    }
    return [expr {[dict get $found $clock $corner] * 1e9}]
}

# Delay axi_aclk by a chain of tree buffers at its root until its registers are clocked
# with those of clk. The crossings between the two are single-period paths, and a
# difference in insertion delay counts fully against their setup or hold. The chain has
# less wire than the clk tree and gains less at the fast corner, so its length is chosen
# to make the larger of the two corners' differences least.
set axi_root [[dict get $root_buffers axi_aclk] findITerm X]
proc delay_axi_aclk {count} {
    global axi_root block dbu
    for {set index 0} {$index < $count} {incr index} {
        lassign [$axi_root getAvgXY] found x y
        set buffer [insert_buffer -net [[$axi_root getNet] getName] -buffer_cell $::env(CTS_ROOT_BUF) \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name axi_aclk_delay -net_name axi_aclk_delayed]
        set axi_root [[$block findInst [get_full_name $buffer]] findITerm X]
    }
    estimate_parasitics -placement
}
proc clock_offsets {} {
    return [lmap corner {slow fast} {
        expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_aclk $corner]}
    }]
}

# Measure one stage, then add the best number of further stages
lassign [clock_offsets] slow_before fast_before
delay_axi_aclk 1
lassign [clock_offsets] slow fast
set slow_stage [expr {$slow_before - $slow}]
set fast_stage [expr {$fast_before - $fast}]
set best 0
for {set count 1} {$count <= 40} {incr count} {
    set error [expr {max(abs($slow - $count * $slow_stage), abs($fast - $count * $fast_stage))}]
    if {$error < max(abs($slow - $best * $slow_stage), abs($fast - $best * $fast_stage))} {
        set best $count
    }
}
delay_axi_aclk $best
lassign [clock_offsets] slow fast
puts [format "cts: %d delay stages on axi_aclk, clk later by %.3f ns at the slow corner, %.3f ns at the fast" \
    [expr {$best + 1}] $slow $fast]
set clk_mean [mean_clock_arrival clk slow]

# Clock nets of the clk tree that can take one more load, with the arrival at their driver
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
    set found [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise 1]
    if {![dict exists $found clk slow]} continue
    lassign [$inst getLocation] x y
    lappend tree_nets [list $net [expr {[dict get $found clk slow] * 1e9}] $x $y]
}
puts "cts: [llength $tree_nets] clk tree nets with a free load"

# Hang each SRAM pair on the tree net that clocks it about SRAM_CLOCK_LEAD ahead of the
# registers' mean at the slow corner. A tap buffer in the pair's channel drives both clock
# pins. The buffer takes about tap_delay, and the four best nets are tried in turn. The one
# kept also holds the lead in proportion to the tree's insertion delay at the fast corner,
# so that the tap tracks the registers across corners. The nets early enough are few and
# high in the tree, so the reach is wide.
set lead $::env(SRAM_CLOCK_LEAD)
set fast_lead [expr {$lead * [mean_clock_arrival clk fast] / $clk_mean}]
set target [expr {$clk_mean - $lead}]
set tap_delay 0.15
set reach [expr {800 * $dbu}]
set pair 0
foreach {lower upper} $srams {
    set pins [list [[lindex $lower 1] findITerm A_CLK] [[lindex $upper 1] findITerm A_CLK]]
    lassign [[lindex $pins 0] getAvgXY] found x0 y0
    lassign [[lindex $pins 1] getAvgXY] found x1 y1
    set tap_x [expr {($x0 + $x1) / 2}]
    set tap_y [expr {($y0 + $y1) / 2}]

    set ranked {}
    foreach candidate $tree_nets {
        lassign $candidate net time x y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance > $reach} continue
        lappend ranked [list [expr {abs($time + $tap_delay - $target)}] $net]
    }
    if {![llength $ranked]} {
        error "cts: no clk tree net within reach of SRAM pair $pair"
    }

    set tap [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_TAP)] "sram_clock_tap_$pair"]
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "sram_clock_$pair"]
    [$tap findITerm X] connect $tap_net
    foreach pin $pins {
        $pin connect $tap_net
    }
    set sram_pin [lindex $srams [expr {2 * $pair}] 0]/A_CLK
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
        set net [lindex $candidate 1]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        estimate_parasitics -placement
        set slow_lead [expr {$clk_mean - [arrival $sram_pin clk slow]}]
        set error [expr {abs($slow_lead - $lead)
            + abs([mean_clock_arrival clk fast] - [arrival $sram_pin clk fast] - $fast_lead)}]
        if {![llength $best] || $error < [lindex $best 1]} {
            set best [list $net $error $slow_lead]
        }
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [lindex $best 0]
    puts [format "cts: SRAM pair %d on %s, clocked %.3f ns ahead of the mean" $pair \
        [[lindex $best 0] getName] [lindex $best 2]]
    incr pair
}

# Supplies and legal places for the new buffers
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Insertion delay of each clock and the SRAM clock lead, at both corners
foreach corner {slow fast} {
    set clk_mean [mean_clock_arrival clk $corner]
    puts [format "cts: %s corner, mean register arrival clk %.3f ns, axi_aclk %.3f ns" $corner \
        $clk_mean [mean_clock_arrival axi_aclk $corner]]
    foreach sram $srams {
        set time [arrival [lindex $sram 0]/A_CLK clk $corner]
        puts [format "cts: %s corner, %s clocked %.3f ns ahead of the mean" $corner \
            [lindex $sram 0] [expr {$clk_mean - $time}]]
    }
}

# Spread of the port registers about their clock's mean
set inputs [get_ports -filter "direction == input" {ul_in_* dl_in* s_axi_* scan_in* rst_n axi_aresetn}]
set outputs [get_ports -filter "direction == output" {ul_out_* dl_out* s_axi_* scan_out*}]
set clock_pins {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [string match *gcp* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
            lappend clock_pins "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
set clock_pins [lsort -unique $clock_pins]
puts "cts: [llength $clock_pins] port registers"
foreach corner {slow fast} {
    foreach clock {clk axi_aclk} {
        set mean [mean_clock_arrival $clock $corner]
        set worst 0.0
        set worst_pin ""
        foreach pin $clock_pins {
            if {[catch {arrival $pin $clock $corner} time]} continue
            if {abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_pin $pin
            }
        }
        puts [format "cts: %s corner, port registers of %s within %.3f ns of the mean, worst %s" \
            $corner $clock $worst $worst_pin]
    }
}
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_cts
report_cell_usage

save_stage 4_1_cts
