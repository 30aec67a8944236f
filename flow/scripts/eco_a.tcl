# ECO A on the routed database

# Skip the thread count that common.tcl sets for the main flow, so that this run never
# exceeds its own
set ::clock_tree_built 1
# A metal-only change: the incremental routes move antenna diodes but add none
set ::metal_only 1
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {}
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/incremental_route.tcl
rename set_thread_count {}
rename flow_set_thread_count set_thread_count
set_thread_count $::env(ECO_THREADS)

read_db $::env(ECO_START)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports $::env(ECO_OUT)
puts "eco_a: started from $::env(ECO_START), [llength [$block getInsts]] instances"

# Output functions of the kit's cells, as Tcl expressions of their input pins
set functions {}
set liberty [open [lindex $::env(SLOW_LIB_FILES) 0]]
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        regsub -all {[A-Za-z_]\w*} $function {$v(&)} expression
        dict set functions $cell $pin [string map {* && + ||} $expression]
    }
}
close $liberty

# Logic value of a net from the values given to some nets. Registers, ports and cells
# without a usable function are leaves and take a random value, the same within one trial.
proc net_value {net} {
    global functions values
    set name [$net getName]
    if {[info exists values($name)]} {
        return $values($name)
    }
    set values($name) [expr {int(rand() * 2)}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $values($name)
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isSequential] || ![dict exists $functions $master $pin]} {
        return $values($name)
    }
    set expression [dict get $functions $master $pin]
    array set v {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
        set v([$mterm getName]) [net_value [$term getNet]]
    }
    if {[catch {expr $expression} value]} {
        return $values($name)
    }
    set values($name) $value
    return $value
}

# Value of a net in one trial, with the given nets set
proc trial {net given} {
    global values
    array unset values
    array set values $given
    return [net_value $net]
}

# Nets of the combinational fan-in of a net, to the given depth
proc fanin {net depth} {
    set found [list $net]
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        return $found
    }
    foreach term [[$driver getInst] getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$term getNet] eq "NULL"} continue
        lappend found {*}[fanin [$term getNet] [expr {$depth - 1}]]
    }
    return [lsort -unique $found]
}

# Register of a sector summer, by its synthesized name
proc register {sector name} {
    global block
    set inst [$block findInst "g_sector\\\[$sector\\\].u_sector_sum/$name\$_DFF_PN0_"]
    if {$inst eq "NULL"} {
        error "eco_a: sector $sector has no register $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_a: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc bit {name index} {
    return "$name\\\[$index\\\]"
}

# Find the nets that the change taps in each accumulator. The preload needs bit 9's D input
# to be 0 whenever tree_clear is 1, so that an OR with tree_clear loads 512. The LSB clear
# needs the E18 stage's own out-of-range signal (accumulator bits 35 to 25 not all equal),
# which placement may have buffered, so it is found by its function.
expr {srand(18)}
set taps {}
for {set sector 0} {$sector < 4} {incr sector} {
    set clear [pin_net [register $sector tree_clear] Q]
    foreach channel {i q} {
        set accumulator accumulator_$channel
        set low {}
        for {set index 0} {$index < 10} {incr index} {
            lappend low [pin_net [register $sector [bit $accumulator $index]] Q]
        }
        set high {}
        for {set index 25} {$index < 36} {incr index} {
            lappend high [pin_net [register $sector [bit $accumulator $index]] Q]
        }
        set preload_flop [register $sector [bit $accumulator 9]]
        set preload_d [pin_net $preload_flop D]
        for {set count 0} {$count < 64} {incr count} {
            if {[trial $preload_d [list [$clear getName] 1]]} {
                error "eco_a: sector $sector $accumulator\[9\] is not 0 while tree_clear is 1"
            }
        }

        set lsb_flop [register $sector [bit saturated_$channel 0]]
        set lsb_d [pin_net $lsb_flop D]
        set vectors [list [lrepeat 11 0] [lrepeat 11 1]]
        for {set index 0} {$index < 11} {incr index} {
            lappend vectors [lreplace [lrepeat 11 0] $index $index 1] [lreplace [lrepeat 11 1] $index $index 0]
        }
        for {set count 0} {$count < 40} {incr count} {
            lappend vectors [lmap net $high {expr {int(rand() * 2)}}]
        }
        set found {}
        foreach candidate [fanin $lsb_d 6] {
            if {$candidate in $high} continue
            set matches 1
            foreach vector $vectors {
                set given {}
                foreach net $high value $vector {
                    lappend given [$net getName] $value
                }
                set out_of_range [expr {[llength [lsort -unique $vector]] > 1}]
                if {[trial $candidate $given] != $out_of_range} {
                    set matches 0
                    break
                }
            }
            if {$matches} {
                lappend found $candidate
            }
        }
        if {![llength $found]} {
            error "eco_a: no out-of-range net found in front of sector $sector saturated_$channel\[0\]"
        }

        # Take the copy of the signal whose driver is nearest the E18 register
        lassign [$lsb_flop getLocation] flop_x flop_y
        set out_of_range ""
        foreach candidate $found {
            lassign [[[$candidate getFirstOutput] getInst] getLocation] x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$out_of_range eq "" || $distance < $best_distance} {
                set out_of_range $candidate
                set best_distance $distance
            }
        }
        puts "eco_a: sector $sector $channel, out of range on [$out_of_range getName],\
            D of bit 9 on [$preload_d getName], D of the LSB on [$lsb_d getName]"
        lappend taps [dict create sector $sector channel $channel clear $clear low $low \
            out_of_range $out_of_range preload_flop $preload_flop lsb_flop $lsb_flop]
    }
}

# Route changes incrementally from here on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Spare gates of the sector summers' clusters alone, so that the squelch cluster stays
# whole for ECO B. A spare is free when it passes the test that ECO B applies too: no
# register, every input on a tie cell, output open.
source [file dirname [info script]]/spare_free.tcl
set spares {}
set spare_names 0
foreach inst [$block getInsts] {
    if {![string match spare_sector_* [$inst getName]]} continue
    incr spare_names
    set master [$inst getMaster]
    if {[$master isSequential] || ![spare_is_free $inst]} continue
    dict lappend spares [$master getName] $inst
}
puts "eco_a: [llength [concat {*}[dict values $spares]]] free spare gates of $spare_names spare_sector_* cells"
dict for {master insts} $spares {
    puts "eco_a: [llength $insts] spare $master"
}

# Nearest unused spare of a kind to a point, in database units
proc take_spare {master x y} {
    global spares
    if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
        error "eco_a: no spare $master left"
    }
    set best ""
    foreach inst [dict get $spares $master] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    $best setDoNotTouch 0
    return $best
}

# Move a pin to a net, and note both nets for rerouting
set touched {}
proc attach {inst pin net} {
    global touched
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $held
        dict set touched [$old getName] 1
    }
    $term connect $net
    dict set touched [$net getName] 1
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco_a: net $name exists already"
    }
    return $net
}

# Centre of some registers, in database units
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc driver_inst {net} {
    return [[$net getFirstOutput] getInst]
}

# Loads of a net and the nets that buffers and inverter pairs copy it to
proc loads {net} {
    return [lmap term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set term
    }]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "INPUT" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return buffer
    }
    if {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    return other
}

proc copies {net} {
    # Climb to the net that the buffer tree starts from
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [driver_inst $net]
        set input [input_net $driver]
        if {[kind $driver] eq "buffer" && $input ne "NULL"} {
            set net $input
            continue
        }
        if {[kind $driver] ne "inverter" || $input eq "NULL" || [$input getFirstOutput] eq "NULL"} break
        set first [driver_inst $input]
        if {[kind $first] ne "inverter" || [input_net $first] eq "NULL"} break
        set net [input_net $first]
    }

    # Collect every copy of the same value below it
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [loads $current] {
            set inst [$term getInst]
            set outputs {}
            if {[kind $inst] eq "buffer"} {
                lappend outputs [output_net $inst]
            } elseif {[kind $inst] eq "inverter" && [output_net $inst] ne "NULL"} {
                foreach inner [loads [output_net $inst]] {
                    if {[kind [$inner getInst]] eq "inverter"} {
                        lappend outputs [output_net [$inner getInst]]
                    }
                }
            }
            foreach output $outputs {
                if {$output ne "NULL" && $output ni $found} {
                    lappend found $output
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# A signal, or when its net is full the copy of it nearest a point that can take one more
# load. The kit's limit is 8 loads a net, and some nets that the change taps have 8 already.
set max_loads 8
proc free_copy {net x y} {
    global max_loads
    if {[llength [loads $net]] < $max_loads} {
        return $net
    }
    set best ""
    foreach copy [copies $net] {
        if {[llength [loads $copy]] >= $max_loads} continue
        lassign [[driver_inst $copy] getLocation] copy_x copy_y
        set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_a: every copy of [$net getName] has $max_loads loads already"
    }
    puts "eco_a: [$net getName] is full, [$best getName] taken instead"
    return $best
}

proc tap {gate pin net} {
    lassign [$gate getLocation] x y
    attach $gate $pin [free_copy $net $x $y]
}

# Rewire the spares of each accumulator. Each gate is the free spare nearest the registers
# that it joins, which keeps the new wires short enough for the antenna rules.
set used {}
foreach tap $taps {
    dict with tap {}
    set prefix "eco_a_sector${sector}_$channel"

    # Preload: bit 9 takes tree_clear ORed into its D input
    lassign [centre [list $preload_flop [driver_inst $clear]]] x y
    set gate [take_spare sg13g2_or2_1 $x $y]
    set preloaded [new_net ${prefix}_preload]
    attach $gate A [pin_net $preload_flop D]
    tap $gate B $clear
    attach $gate X $preloaded
    attach $preload_flop D $preloaded
    lappend used $gate

    # Tie detect: the ten discarded bits all zero
    lassign [centre [lmap net $low {driver_inst $net}]] x y
    set zero_nets {}
    foreach {master first last} {sg13g2_nor4_1 0 3 sg13g2_nor4_1 4 7 sg13g2_nor2_1 8 9} {
        set gate [take_spare $master $x $y]
        set zero [new_net ${prefix}_zero_${first}_$last]
        for {set index $first} {$index <= $last} {incr index} {
            tap $gate [lindex {A B C D} [expr {$index - $first}]] [lindex $low $index]
        }
        attach $gate Y $zero
        lappend zero_nets $zero
        lappend used $gate
    }
    set gate [take_spare sg13g2_nand3_1 $x $y]
    set not_tie [new_net ${prefix}_not_tie]
    foreach pin {A B C} zero $zero_nets {
        attach $gate $pin $zero
    }
    attach $gate Y $not_tie
    lappend used $gate

    # LSB clear: keep the LSB unless the tie is inside the range
    lassign [centre [list $lsb_flop]] x y
    set gate [take_spare sg13g2_or2_1 $x $y]
    set keep [new_net ${prefix}_keep_lsb]
    attach $gate A $not_tie
    tap $gate B $out_of_range
    attach $gate X $keep
    lappend used $gate
    set gate [take_spare sg13g2_and2_1 $x $y]
    set cleared [new_net ${prefix}_lsb]
    attach $gate A [pin_net $lsb_flop D]
    attach $gate B $keep
    attach $gate X $cleared
    attach $lsb_flop D $cleared
    lappend used $gate
}
set kinds {}
foreach gate $used {
    dict incr kinds [[$gate getMaster] getName]
}
puts "eco_a: [llength $used] spare gates used ([join [lmap {kind count} $kinds {list $count $kind}] {, }]),\
    [dict size $touched] nets touched"

# Route the touched nets again. Each loses its old wire, so that no stub is left where a
# pin was taken off.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_a.rpt

# Antennas. A diode would change the base layers, and jumpers inserted into the global
# routes of the finished design left pins without access in the detailed router
# (DRT-1231). A pin that breaks the rule gets the inputs of a free spare nand2 beside it
# on its net instead, which adds gate area, and the net is routed again.
set route_options [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -output_drc $reports/eco_a_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antenna_loads {}
for {set round 1} {$round <= 2 && [check_antennas -report_file $reports/eco_a_antennas_$round.rpt]} {incr round} {
    set report [open $reports/eco_a_antennas_$round.rpt]
    set violations {}
    set net_name ""
    set pin_name ""
    while {[gets $report line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} continue
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} continue
        if {[string match *VIOLATED* $line]} {
            dict set violations $pin_name $net_name
        }
    }
    close $report

    global_route -start_incremental
    set touched {}
    dict for {pin_name net_name} $violations {
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        lassign [$inst getLocation] x y
        set load [take_spare sg13g2_nand2_1 $x $y]
        set net [$block findNet $net_name]
        attach $load A $net
        attach $load B $net
        lappend antenna_loads $load
        puts "eco_a: antenna round $round, [$load getName] added to $net_name at $pin_name"
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_options
}

# Violations left by the router, antennas and open nets
set markers 0
if {[file exists $reports/eco_a_drc.rpt]} {
    set report [open $reports/eco_a_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco_a: $markers violations left by the router"
set antennas [check_antennas -report_file $reports/eco_a_antennas.rpt]
puts "eco_a: $antennas antenna violations, [llength $antenna_loads] spare nand2 added as antenna load"
if {![design_is_routed]} {
    error "eco_a: some nets are not routed"
}
check_supplies
check_diodes

# Check the load limit before any view is written
report_check_types -max_fanout -violators > $reports/eco_a_fanout.rpt
set report [open $reports/eco_a_fanout.rpt]
set over [regexp -all -line {VIOLATED} [read $report]]
close $report
puts "eco_a: $over pins over the fanout limit"
if {$over} {
    error "eco_a: $over pins over the fanout limit, see $reports/eco_a_fanout.rpt"
}

# Views, written before extraction, which drops the router's patches
set out $::env(ECO_OUT)
set name $::env(DESIGN_NAME)
write_db $out/$name.odb
write_def $out/$name.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/$name.v
puts "eco_a: $out/$name.odb, .def and .v written"

# Timing of the changed paths on the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$name.spef
read_corner_parasitics $out/$name.spef
report_corners "eco_a, extracted"
foreach tap $taps {
    dict with tap {}
    foreach {path flop} [list preload $preload_flop lsb $lsb_flop] {
        set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == D"]
        foreach corner $::env(CORNERS) {
            set paths [find_timing_paths -to $pin -path_delay max -corner $corner -group_path_count 1]
            if {![llength $paths]} {
                error "eco_a: no timed path into [$flop getName]"
            }
            set setup [expr {[[lindex $paths 0] slack] * 1e9}]
            set paths [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1]
            set hold [expr {[[lindex $paths 0] slack] * 1e9}]
            puts [format "eco_a: sector %d %s %-7s %-4s corner, setup slack %.3f ns, hold slack %.3f ns" \
                $sector $channel $path $corner $setup $hold]
        }
    }
}
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells [lmap gate $used {$gate getName}]] -filter "direction == output"] -digits 3
