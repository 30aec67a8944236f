# ECO B, fast return of a strong input, on a routed database: revision A's for ECO B alone,
# ECO A's final database for revision B

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/incremental_route.tcl
set_thread_count $::env(ECO_B_THREADS)

set eco $::env(FLOW_DIR)
set reports $eco/reports
file mkdir $reports $eco/db $eco/start

read_db $::env(ECO_B_START)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A spare is taken only this close to where its gate belongs, else a new cell is placed
# there. The squelch state registers lie in the east strip, about 450 um east of the spare
# cluster, and the register file 400 um north of it. The gates in front of the state flops'
# and the read data's D inputs stay beside their flops, since those paths have the least
# slack.
set spare_reach [expr {60 * $dbu}]
set force_reach [expr {40 * $dbu}]

# Read parasitics of the start, copied so that the scaled files stay in this folder. A start
# without them is timed on placement estimates and not extracted here, because extraction
# drops the router's patches and leaves wires that the detailed router then refuses as
# non-orthogonal (DRT-1010).
set start_spef [file rootname $::env(ECO_B_START)].spef
if {[file exists $start_spef]} {
    file copy -force $start_spef $eco/start/start.spef
    read_corner_parasitics $eco/start/start.spef
} else {
    puts "eco_b: no parasitics beside the start, so the changed paths are estimated before the edit"
    estimate_parasitics -placement
}

# Find the one flop whose name matches, with its reset polarity
proc flop {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "^$pattern\\\$_DFFE?_PN(\[01\])P?_\$" [$inst getName] -> level]} {
            lappend found [list $inst $level]
        }
    }
    if {[llength $found] != 1} {
        error "eco_b: [llength $found] flops match $pattern"
    }
    return [lindex $found 0]
}

# Flop that holds its value uninverted, with its output net
proc true_flop {pattern} {
    lassign [flop $pattern] inst level
    if {$level ne "0"} {
        error "eco_b: [$inst getName] is stored inverted"
    }
    return $inst
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc loads_of {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Net that carries a signal with room for one more load, within the fanout limit of 8: the
# net itself, a buffered copy of it, or a new buffer that takes over one of its loads
set splits 0
proc tap {net} {
    global block db splits new_cells new_count
    if {[loads_of $net] < 8} {
        return $net
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [is_buffer [$term getInst]]} {
            set copy [[[$term getInst] findITerm X] getNet]
            if {[loads_of $copy] < 8} {
                return $copy
            }
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set name eco_b_split_$splits
        incr splits
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
        $buffer setLocation {*}[[$term getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set copy [odb::dbNet_create $block ${name}_net]
        $term disconnect
        $term connect $copy
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $copy
        lappend new_cells $buffer
        incr new_count
        return $copy
    }
}

proc output_of {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "eco_b: [$inst getName] drives nothing"
    }
    return $net
}

proc bit {name index} {
    return "$name\\\\\\\[$index\\\\\\\]"
}

proc center_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Measure the changed endpoints before the edit
proc slack_line {label pins} {
    set fields [list $label]
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
            lappend fields [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
        }
    }
    return $fields
}

# Collect the squelch state, the window and the register fields. Synthesis names the write
# data register after the table port that it also drives.
set window_flops [list [true_flop u_frame_timer/decide] [true_flop u_frame_timer/frame_sampled] \
    [true_flop u_regs/squelch_enable]]
set state {}
set strong {}
for {set input 0} {$input < 8} {incr input} {
    lappend strong [true_flop [bit u_squelch/input_strong $input]]
    set flops {}
    for {set index [expr {9 * $input}]} {$index < 9 * $input + 8} {incr index} {
        lappend flops [true_flop [bit u_squelch/squelch_factor $index]]
    }
    lassign [flop [bit u_squelch/squelch_factor [expr {9 * $input + 8}]]] inst level
    if {$level ne "1"} {
        error "eco_b: [$inst getName] should hold factor bit 8 inverted"
    }
    lappend flops $inst [true_flop [bit u_squelch/squelch_muted $input]]
    lappend state $flops
}
set write_go [true_flop u_regs/write_go]
set write_full [true_flop u_regs/write_full_q]
set read_go [true_flop u_regs/read_go]
foreach field {write_addr_q read_addr_q} {
    for {set index 2} {$index < 12} {incr index} {
        dict set address $field $index [true_flop [bit u_regs/$field $index]]
    }
}
set write_data {}
set read_data {}
for {set index 0} {$index < 8} {incr index} {
    lappend write_data [true_flop [bit {u_regs/(?:write_data_q|table_wdata)} $index]]
    lappend read_data [true_flop [bit u_regs/rd_resp_data $index]]
}
puts "eco_b: found the window, 8 strong flags, 80 squelch state flops and the register fields"

set state_pins [lmap inst [concat {*}$state] {get_pins "[$inst getName]/D"}]
set read_pins [lmap inst $read_data {get_pins "[$inst getName]/D"}]
set before_timing [list [slack_line "squelch state D" $state_pins] [slack_line "rd_resp_data\[7:0\] D" $read_pins]]

# Snapshot places and pins, then free the rows
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
remove_fillers
set before [net_pins]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Spares of the squelch cluster by master. The start may carry an earlier ECO, so each spare
# must pass the freeness test that ECO A applies too, and a spare already in use stops the
# run: taking it would cut its ties and disconnect a gate that the earlier change needs.
source [file dirname [info script]]/spare_free.tcl
set spares {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_squelch_* [$inst getName]]} continue
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    if {![spare_is_free $inst]} {
        error "eco_b: spare [$inst getName] ([[$inst getMaster] getName]) is in use already"
    }
    dict lappend spares [[$inst getMaster] getName] $inst
    incr spare_count
}
puts "eco_b: $spare_count spare_squelch_* cells, every one free"
set used_spares {}
set new_cells {}
set new_count 0

# Take the nearest free spare within reach, else make a cell at the spot
proc gate {master name x y {reach ""}} {
    global block db spares spare_reach used_spares new_cells new_count
    set best ""
    set best_distance [expr {$reach eq "" ? $spare_reach : $reach}]
    if {[dict exists $spares $master]} {
        foreach inst [dict get $spares $master] {
            lassign [$inst getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best ne ""} {
        dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]

        # Free the spare and its tie nets from dont_touch, then cut its ties
        $best setDoNotTouch 0
        foreach term [$best getITerms] {
            if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"
                && [[$term getMTerm] getName] ni {CLK SCD SCE Q}} {
                [$term getNet] setDoNotTouch 0
                $term disconnect
            }
        }
        lappend used_spares $best
        return $best
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    incr new_count
    return $inst
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# Connect pins by name, {pin net pin net ...}. An input joins a net with room for it.
proc wire {inst pins} {
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        if {[[$term getMTerm] getIoType] eq "INPUT"} {
            set net [tap $net]
        }
        $term connect $net
    }
}

proc output_pin {inst} {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return [[$term getMTerm] getName]
        }
    }
    error "eco_b: [$inst getName] has no output"
}

# Gate of one or two inputs near a place, driving a new net
proc gate2 {master name x y a b} {
    set inst [gate $master $name $x $y]
    set net [new_net ${name}_net]
    wire $inst [list A $a B $b [output_pin $inst] $net]
    return $net
}

proc gate1 {master name x y a} {
    set inst [gate $master $name $x $y]
    set net [new_net ${name}_net]
    wire $inst [list A $a [output_pin $inst] $net]
    return $net
}

# Take a copy of a register's output through a small buffer beside it. The copy carries the
# long wire, so the register's own paths gain one short load.
set copies {}
proc copy_of {inst} {
    global copies
    set name [$inst getName]
    if {![dict exists $copies $name]} {
        lassign [$inst getLocation] x y
        set index [dict size $copies]
        dict set copies $name [gate1 sg13g2_buf_2 eco_b_copy_$index $x $y [output_of $inst]]
    }
    return [dict get $copies $name]
}

# Drive a long net from a strong buffer at its source
proc drive {name x y net} {
    return [gate1 sg13g2_buf_4 $name $x $y $net]
}

# Take the status flops first. Each one is the place where its input's return and sticky
# logic is built, since the spare cluster lies between the strong flags, the window and the
# state registers.
set status_flops {}
set status_nets {}
for {set input 0} {$input < 8} {incr input} {
    lassign [center_of [lindex $state $input]] x y
    set status [gate sg13g2_sdfrbpq_1 eco_b_status_$input $x $y [expr {2000 * $dbu}]]
    if {[lsearch $used_spares $status] < 0} {
        error "eco_b: no spare flop within reach for input $input"
    }
    lappend status_flops $status
    lappend status_nets [output_of $status]
}
lassign [center_of $status_flops] status_x status_y

# Build the window at its flops, one buffer driving the eight inputs' gates
lassign [center_of $window_flops] window_x window_y
lassign [lmap inst $window_flops {copy_of $inst}] decide_net sampled_net enable_net
set strobe_decision [gate2 sg13g2_nand2_1 eco_b_decision $window_x $window_y $decide_net $sampled_net]
set enable_low [gate1 sg13g2_inv_1 eco_b_enable_low $window_x $window_y $enable_net]
set window [gate2 sg13g2_nor2_1 eco_b_window $window_x $window_y $strobe_decision $enable_low]
set window [drive eco_b_window_drive $window_x $window_y $window]

# Force each input's state to its reset value, factor 256 and unmuted, when it is strong.
# Every one of these flops resets to Q = 0, bit 8 of the factor being held inverted. Where a
# flop's D input is driven by a NAND2 that drives nothing else, the force joins that gate:
# an AOI21 of the same strength takes its place, Y = !((A1 & A2) | B1), so the path gains no
# stage. Revision A leaves these paths 0.09 to 0.5 ns, and an AND2 behind the NAND2 costs
# 0.15 ns. Every other flop gets an AND2 in front of its D input.
set returns {}
set merged_count 0
set removed {}
for {set input 0} {$input < 8} {incr input} {
    set flops [lindex $state $input]
    lassign [[lindex $status_flops $input] getLocation] x y
    set strong_net [copy_of [lindex $strong $input]]
    # The strong flag in the window drives the force buffers and the return gate: a spare
    # nand2_1 60 um away gave a slew of 2.64 ns against 2.51 ns, so a nand2_2 sits here.
    set fast_low [gate2 sg13g2_nand2_2 eco_b_fast_low_$input $x $y $strong_net $window]
    set merge {}
    set gated {}
    foreach inst $flops {
        set data [[$inst findITerm D] getNet]
        set driver [driver_of $data]
        if {$driver ne "" && [loads_of $data] == 1 && ![$driver isDoNotTouch]
            && [regexp {^sg13g2_nand2_[12]$} [[$driver getMaster] getName]]} {
            lappend merge $inst
        } else {
            lappend gated $inst
        }
    }

    # Strong buffers at the status flop carry the force to the state flops, five loads each
    set force_high {}
    for {set group 0} {$group * 5 < [llength $merge]} {incr group} {
        lappend force_high [gate1 sg13g2_inv_4 eco_b_force_high_${input}_$group $x $y $fast_low]
    }
    set force_low {}
    for {set group 0} {$group * 5 < [llength $gated]} {incr group} {
        lappend force_low [drive eco_b_fast_low_${input}_$group $x $y $fast_low]
    }
    foreach inst $merge {
        set index [lsearch -exact $flops $inst]
        set data [[$inst findITerm D] getNet]
        set driver [driver_of $data]
        regexp {_([12])$} [[$driver getMaster] getName] -> size
        set a [[$driver findITerm A] getNet]
        set b [[$driver findITerm B] getNet]
        lassign [$driver getLocation] dx dy
        lappend removed [$driver getName]
        foreach term [$driver getITerms] {
            if {[$term getNet] ne "NULL"} {
                $term disconnect
            }
        }
        odb::dbInst_destroy $driver
        set force [gate sg13g2_a21oi_$size eco_b_force_${input}_$index $dx $dy $force_reach]
        wire $force [list A1 $a A2 $b B1 [lindex $force_high [expr {[lsearch -exact $merge $inst] / 5}]] Y $data]
        incr merged_count
    }
    foreach inst $gated {
        set index [lsearch -exact $flops $inst]
        set data [[$inst findITerm D] getNet]
        lassign [$inst getLocation] fx fy
        set force [gate sg13g2_and2_1 eco_b_force_${input}_$index $fx $fy $force_reach]
        set forced [new_net eco_b_force_${input}_${index}_net]
        wire $force [list A $data B [lindex $force_low [expr {[lsearch -exact $gated $inst] / 5}]] X $forced]
        wire $inst [list D $forced]
    }

    # Flag a return from a muted or ramped state
    set muted_net [copy_of [lindex $flops 9]]
    set below_net [copy_of [lindex $flops 8]]
    set settled [gate2 sg13g2_nor2_1 eco_b_settled_$input $x $y $muted_net $below_net]
    lappend returns [gate2 sg13g2_nor2_1 eco_b_return_$input $x $y $fast_low $settled]
}
puts "eco_b: 80 state flops forced by their input's strong flag, $merged_count of them through an AOI21 in place of their D input's NAND2"

# Decode a write of FASTRET_STATUS, address bits 11:2 equal to 5
proc address_zero {field prefix x y} {
    global address
    set pairs {{11 10} {9 8} {7 6} {5 3}}
    set low {}
    foreach pair $pairs {
        lassign $pair first second
        lappend low [gate2 sg13g2_nor2_1 ${prefix}_zero_$first $x $y \
            [copy_of [dict get $address $field $first]] [copy_of [dict get $address $field $second]]]
    }
    set upper [gate2 sg13g2_nand2_1 ${prefix}_zero_upper $x $y [lindex $low 0] [lindex $low 1]]
    set lower [gate2 sg13g2_nand2_1 ${prefix}_zero_lower $x $y [lindex $low 2] [lindex $low 3]]
    return [gate2 sg13g2_nor2_1 ${prefix}_zero $x $y $upper $lower]
}

lassign [center_of [dict values [dict get $address write_addr_q]]] x y
set write_zero [address_zero write_addr_q eco_b_write $x $y]
set write_word [gate2 sg13g2_nand2_1 eco_b_write_word $x $y \
    [copy_of [dict get $address write_addr_q 4]] [copy_of [dict get $address write_addr_q 2]]]
set write_full_go [gate2 sg13g2_nand2_1 eco_b_write_enable $x $y [copy_of $write_go] [copy_of $write_full]]
set write_word_go [gate2 sg13g2_nor2_1 eco_b_write_word_go $x $y $write_word $write_full_go]
set write_select [gate2 sg13g2_and2_2 eco_b_write_select $x $y $write_zero $write_word_go]

# Decode a read of FASTRET_STATUS
lassign [center_of [dict values [dict get $address read_addr_q]]] x y
set read_zero [address_zero read_addr_q eco_b_read $x $y]
set read_word [gate2 sg13g2_nand2_1 eco_b_read_word $x $y \
    [copy_of [dict get $address read_addr_q 4]] [copy_of [dict get $address read_addr_q 2]]]
set read_zero_go [gate2 sg13g2_nand2_1 eco_b_read_enable $x $y $read_zero [copy_of $read_go]]
set read_select [gate2 sg13g2_nor2_2 eco_b_read_select $x $y $read_word $read_zero_go]

# Clear each status bit beside its write data register, and set it from the spare flop.
# A return wins over a clear in the same cycle.
for {set input 0} {$input < 8} {incr input} {
    set data_flop [lindex $write_data $input]
    lassign [$data_flop getLocation] x y
    set clear_low [gate2 sg13g2_nand2_1 eco_b_clear_low_$input $x $y $write_select [output_of $data_flop]]
    set clear_low [drive eco_b_clear_drive_$input $x $y $clear_low]

    set status [lindex $status_flops $input]
    lassign [$status getLocation] x y
    set hold [gate sg13g2_a21oi_1 eco_b_next_low_$input $x $y]
    set next_low [new_net eco_b_next_low_${input}_net]
    wire $hold [list A1 [lindex $status_nets $input] A2 $clear_low B1 [lindex $returns $input] Y $next_low]
    set next [gate1 sg13g2_inv_1 eco_b_next_$input $x $y $next_low]
    wire $status [list D $next]
}

# Reset the status flops from the nearest net of the core reset tree with fewer than eight
# loads, through a buffer of their own so that the net gains one load. The tree is traced
# through its buffers from the reset pin of a squelch flop.
set root [[[lindex $state 0 9] findITerm RESET_B] getNet]
while {[set source [driver_of $root]] ne "" && [is_buffer $source]} {
    set root [[$source findITerm A] getNet]
}
set reset_leaf ""
set reset_distance ""
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        incr loads
        if {[is_buffer [$term getInst]]} {
            lappend pending [[[$term getInst] findITerm X] getNet]
        }
    }
    set source [driver_of $net]
    if {$loads >= 8 || $source eq ""} continue
    lassign [$source getLocation] x y
    set distance [expr {abs($x - $status_x) + abs($y - $status_y)}]
    if {$reset_distance eq "" || $distance < $reset_distance} {
        set reset_leaf $net
        set reset_distance $distance
    }
}
if {$reset_leaf eq ""} {
    error "eco_b: every net of the core reset tree has eight loads"
}
puts [format "eco_b: status flops reset from %s, %.0f um away" [$reset_leaf getName] \
    [expr {$reset_distance / double($dbu)}]]
set reset_net [gate1 sg13g2_buf_1 eco_b_reset $status_x $status_y $reset_leaf]
foreach status $status_flops {
    wire $status [list RESET_B $reset_net]
}

# Read FASTRET_STATUS through the low bits of the read data. Their D input is zero for a
# read of 0x014, so an OR adds the status bits with less delay than a mux on a path that
# has little slack.
for {set index 0} {$index < 8} {incr index} {
    set flop [lindex $read_data $index]
    lassign [$flop getLocation] x y
    set status [lindex $status_flops $index]
    set status_copy [drive eco_b_status_drive_$index {*}[$status getLocation] [lindex $status_nets $index]]
    set status_read [gate2 sg13g2_and2_1 eco_b_status_read_$index $x $y $read_select $status_copy]
    set merge [gate sg13g2_or2_1 eco_b_read_$index $x $y $force_reach]
    set merged [new_net eco_b_read_${index}_net]
    wire $merge [list A [[$flop findITerm D] getNet] B $status_read X $merged]
    wire $flop [list D $merged]
}
puts "eco_b: [llength $used_spares] spares used, $new_count cells added, $splits of them buffers for fanout"

# Upsize slow gates on the changed endpoints' paths. Revision A's final database leaves the
# state and read data D inputs 0.09 to 0.2 ns of slack, less than the added gate costs, and
# the worst of them run through single-strength gates that drive long wires. Only gates of
# the data path are taken, so the clock tree and the registers keep their cells. A gate that
# a register drives keeps its size where that register's output already carries more than
# half of the 0.30 pF limit: the register stays single strength, and in one run a larger
# load and the new route of such a net took its register from 0.24 to 0.36 pF and made the
# register's own path the worst one.
proc loaded_register_input {inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set driver [driver_of [$term getNet]]
        if {$driver eq "" || ![[$driver getMaster] isSequential]} continue
        utl::redirectStringBegin
        report_net -corner slow -digits 3 [[$term getNet] getName]
        set report [utl::redirectStringEnd]
        if {![regexp {Total capacitance: \S+-(\S+)} $report -> capacitance]} {
            error "eco_b: no capacitance reported for [[$term getNet] getName]"
        }
        if {$capacitance > 0.15} {
            return 1
        }
    }
    return 0
}
set resized {}
set resized_nets {}
for {set round 1} {$round <= 3} {incr round} {
    set upsized 0
    foreach path [find_timing_paths -to [concat $state_pins $read_pins] -path_delay max -corner slow \
            -group_path_count 200 -endpoint_path_count 1 -slack_max 0.5] {
        set start [get_full_name [get_property $path startpoint]]
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$previous eq "" && [get_full_name $pin] ne $start} continue
            set arrival [get_property $point arrival]
            set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
            set previous $arrival
            if {$delay < 0.4 || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [regsub {/[^/]+$} [get_full_name $pin] {}]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[string match clk* [$inst getName]] || [$inst isDoNotTouch]
                || ![regexp {^(sg13g2_(?:nand2|nand3|nor2|nor3|a21o|a21oi|and2|or2|buf|inv))_([12])$} $master -> base size]} continue
            set bigger [$db findMaster [expr {$base eq "sg13g2_buf" || $base eq "sg13g2_inv" ? "${base}_4" : "${base}_2"}]]
            if {$bigger eq "NULL" || [$bigger getName] eq $master} continue
            if {[loaded_register_input $inst]} {
                puts [format "eco_b: round %d, %s %s kept, its register carries over 0.15 pF" $round [$inst getName] $master]
                continue
            }
            $inst swapMaster $bigger
            if {[lsearch -exact $resized $inst] < 0 && [lsearch -exact $new_cells $inst] < 0} {
                lappend resized $inst
            }
            incr upsized
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
                    lappend resized_nets [[$term getNet] getName]
                }
            }
            puts [format "eco_b: round %d, %s %s to %s, %.3f ns" $round [$inst getName] $master [$bigger getName] $delay]
        }
    }
    if {!$upsized} {
        break
    }
}
puts "eco_b: [llength $resized] gates upsized on the changed paths"

# Route the resized gates' nets again, since their pins changed shape
foreach name [lsort -unique $resized_nets] {
    dict unset before $name
}

# Legalize the new and resized cells alone, every other cell held where it is
global_connect
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [lsearch -exact $resized $inst] >= 0
        || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
reroute_changed_nets $before eco_b

# Count moved start cells and check the SRAMs
set moved 0
set macros_moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] place status orient
    if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        if {[[$inst getMaster] isBlock]} {
            incr macros_moved
        }
    }
}
if {$macros_moved} {
    error "eco_b: $macros_moved SRAMs moved"
}

# Name the status flops after the registers they implement
for {set input 0} {$input < 8} {incr input} {
    [lindex $status_flops $input] rename "u_regs/fastret_seen\\\[$input\\\]\$_DFFE_PN0P_"
}

# The routed ECO without fill, where the route ECO stage of the main flow starts to mend
# what the change left on other paths. Then fill the rows again for this script's own views.
save_stage 5_5_eco_b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
save_stage 6_1_eco_b_fill

# Write the ECO's own views and time its changed paths. make rev-b takes the layout on
# through the route ECO, fill and final stages, which write the final views.
set final $eco/layout
file mkdir $final
set name $::env(DESIGN_NAME)
write_db $final/$name.odb
write_def $final/$name.def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$name.v
puts "eco_b: $final/$name.odb, .def and .v written"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$name.spef
read_corner_parasitics $final/$name.spef
report_corners "eco_b, extracted"

# Report the changed paths at each corner, before and after
set status_pins [lmap inst $status_flops {get_pins "[$inst getName]/D"}]
set after_timing [list [slack_line "squelch state D" $state_pins] [slack_line "rd_resp_data\[7:0\] D" $read_pins] \
    [slack_line "FASTRET_STATUS D" $status_pins]]
set summary [open $reports/eco_b_summary.txt w]
puts $summary "cells added: $new_count"
puts $summary "spares used: [llength $used_spares]"
foreach master [lsort -unique [lmap inst $used_spares {[$inst getMaster] getName}]] {
    puts $summary "  $master [llength [lsearch -all [lmap inst $used_spares {[$inst getMaster] getName}] $master]]"
}
foreach master [lsort -unique [lmap inst $new_cells {[$inst getMaster] getName}]] {
    puts $summary "new $master [llength [lsearch -all [lmap inst $new_cells {[$inst getMaster] getName}] $master]]"
}
puts $summary "start cells resized: [llength $resized]"
puts $summary "start cells removed: [llength $removed] (NAND2 gates replaced by the AOI21 force gates)"
puts $summary "start cells moved: $moved of [dict size $start_places]"
puts $summary "worst slack, ns: endpoints [join [lmap corner $::env(CORNERS) {format "%s setup, %s hold" $corner $corner}] {, }]"
foreach line $before_timing {
    puts $summary "before: [join $line {, }]"
}
foreach line $after_timing {
    puts $summary "after: [join $line {, }]"
}
close $summary
puts [exec cat $reports/eco_b_summary.txt]

foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -to [concat $state_pins $status_pins $read_pins] -digits 3
    report_checks -path_delay min -corner $corner -to [concat $state_pins $status_pins $read_pins] -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
