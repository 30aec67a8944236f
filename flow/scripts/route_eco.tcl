# Route ECO on the routed database

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/incremental_route.tcl
source [file dirname [info script]]/eco_rules.tcl

# Pin the thread count, since the router's result depends on it
set_thread_count 4

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_5_clock_trim"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_6_route_eco"}]
# Up to four rounds: in run r10 the third left a setup miss of 0.065 ns in u_power_est with
# two weak drivers on its path, which only a further round mends
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
read_db $results/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set input_cells [llength [[ord::get_db_block] getInsts]]

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A driver on a failing setup path whose output slew at the slow corner is above this, in ns,
# is taken to drive a wire too long for it
set weak_slew 0.5
# A lone repeater lying this far outside the box of its driver and loads, in um, is moved
set stray_distance 100
set buffer_cell sg13g2_buf_4
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

# Extract in a session of its own, then time each mode and corner alone in parallel
# sessions, and read the scaled parasitics here
proc check_round {odb name} {
    global reports results
    set ::env(ECO_ODB) $odb
    set ::env(ECO_SPEF) $results/$name.spef
    if {[catch {exec [info nameofexecutable] -exit -no_init -threads 4 $::scripts/route_eco_extract.tcl \
        >& $reports/${name}_extract.log} message]} {
        error "route_eco: extraction of $odb failed, see $reports/${name}_extract.log"
    }
    puts "route_eco: $odb extracted into $results/$name.spef"

    set sessions {}
    foreach mode {func shift} sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
        foreach corner $::env(CORNERS) {
            set ::env(ECO_MODE) $mode
            set ::env(ECO_CORNER) $corner
            set ::env(ECO_SDC) $sdc
            set ::env(ECO_ROWS) $reports/${name}_${mode}_$corner.rows
            file delete $::env(ECO_ROWS)
            set log $reports/${name}_${mode}_$corner.log
            lappend sessions [list $mode $corner $log [open |[list [info nameofexecutable] -exit -no_init \
                -threads 1 $::scripts/route_eco_timing.tcl >& $log] w]]
        }
    }
    set found {}
    foreach session $sessions {
        lassign $session mode corner log channel
        set rows_file $reports/${name}_${mode}_$corner.rows
        if {[catch {close $channel}] || ![file exists $rows_file]} {
            error "route_eco: timing of $mode at the $corner corner failed, see $log"
        }
        set file [open $log]
        foreach line [split [read $file] \n] {
            if {[string match "route_eco $mode $corner:*" $line]} {
                puts $line
            }
        }
        close $file
        set file [open $rows_file]
        foreach line [split [string trim [read $file]] \n] {
            if {$line eq ""} continue
            lassign $line check pin slack
            dict lappend found $check/$mode/$corner [list $pin $slack]
        }
        close $file
    }

    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $results/${name}_$corner.spef
    }
    return $found
}

# Pins over a design rule limit, from OpenSTA's own report
proc rule_violators {check} {
    utl::redirectStringBegin
    report_check_types -$check -violators -digits 4
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)?\s*\(VIOLATED\)} $line -> pin limit value slack]} {
            # The fanout report leaves the slack column empty, so the limit less the fanout stands in
            if {$slack eq ""} {
                set slack [expr {$limit - $value}]
            }
            lappend pins [list $pin $slack]
        }
    }
    return $pins
}

# Failing endpoints in func, as {endpoint slack}
proc failing_endpoints {delay corner} {
    set rows {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1] {
        lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $rows
}

# Report every violation, and count them
proc report_violations {label found} {
    report_corners "route_eco $label, func, both corners in one session"
    set total 0
    foreach key [lsort [dict keys $found]] {
        set items [lsort -real -index 1 [dict get $found $key]]
        incr total [llength $items]
        puts [format "route_eco %s: %s, %d violations, worst %s at %s" $label $key \
            [llength $items] {*}[lreverse [lindex $items 0]]]
        foreach item [lrange $items 1 9] {
            puts [format "route_eco %s: %s, %s at %s" $label $key {*}[lreverse $item]]
        }
    }
    puts "route_eco $label: $total violations in all"
    return $total
}

# Larger drive of the same cell, or nothing
proc next_size {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        return ""
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${family}_*] {
        if {[regexp {_(\d+)$} [get_name $cell] -> other] && [get_name $cell] eq "${family}_$other"
            && $other > $size} {
            lappend sizes $other
        }
    }
    if {![llength $sizes]} {
        return ""
    }
    return ${family}_[lindex [lsort -integer $sizes] 0]
}

# Box of a net's pins, leaving out one instance, in um
proc net_box {net skip} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        if {[$term getInst] eq $skip} continue
        lassign [$term getAvgXY] found x y
        if {!$found} continue
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Distance from a point to a box, in um
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# Stages of a failing setup path whose driver is too weak for its wire, as
# {driver pin, stage delay, driver slew}
proc weak_stages {path} {
    set points [get_property $path points]
    set stages {}
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[get_property $pin direction] ne "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $::weak_slew} continue
        set before [get_property [lindex $points [expr {$index - 1}]] arrival]
        set after [get_property [lindex $points [expr {$index + 1}]] arrival]
        lappend stages [list [get_full_name $pin] [expr {$after - $before}] $slew]
    }
    return $stages
}

# Mend a weak driver of a long wire. A lone repeater far outside its net is moved to the
# driver, because the repair at global route placed such repeaters along detours. Otherwise
# the driver is sized up, or, where the kit has no larger size, a buffer is placed at it.
proc mend_driver {pin_name reason} {
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] == 1} {
        set repeater [[lindex $loads 0] getInst]
        set repeater_output [$repeater findITerm X]
        if {[string match sg13g2_buf_* [[$repeater getMaster] getName]] && $repeater_output ne "NULL"
            && [$repeater_output getNet] ne "NULL"} {
            lassign [$repeater getLocation] x y
            lassign [$inst getLocation] driver_x driver_y
            lassign [net_box [$repeater_output getNet] $repeater] x0 y0 x1 y1
            set box [list [expr {min($x0, [microns $driver_x])}] [expr {min($y0, [microns $driver_y])}] \
                [expr {max($x1, [microns $driver_x])}] [expr {max($y1, [microns $driver_y])}]]
            set distance [box_distance [microns $x] [microns $y] $box]
            if {$distance > $::stray_distance} {
                $repeater setLocation $driver_x $driver_y
                puts [format "route_eco: %s, moved repeater %s from %.0f um outside its nets to the driver" \
                    $reason [$repeater getName] $distance]
                return
            }
        }
    }
    set larger [next_size $master]
    if {$larger ne ""} {
        replace_cell $cell $larger
        puts "route_eco: $reason, sized [$inst getName] from $master to $larger"
        return
    }
    set buffer [insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $::buffer_cell \
        -location [pin_xy $pin] -buffer_name eco_buffer -net_name eco_net]
    puts "route_eco: $reason, placed [get_full_name $buffer] at the $master driver"
}

# Stages of a failing setup path whose driver also feeds loads off the path, as {driver pin,
# stage delay, loads}. Their loads' slack is read only once every path has been read, because
# a slack query updates the required times and frees the paths still held (signal 11).
proc shared_stages {path} {
    set points [get_property $path points]
    set found {}
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[get_property $pin direction] ne "output"} continue
        set next [get_full_name [get_property [lindex $points [expr {$index + 1}]] pin]]
        set loads {}
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[get_full_name $load] ne $next} {
                lappend loads $load
            }
        }
        if {![llength $loads]} continue
        set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival]
            - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        lappend found [list [get_full_name $pin] $delay $loads]
    }
    return $found
}

# Slowest of those stages where each load off the path has the slack to wait for a buffer
set isolate_slack 0.15
proc pick_shared_stage {stages} {
    set best {}
    foreach stage $stages {
        lassign $stage pin delay loads
        set ready 1
        foreach load $loads {
            if {[get_property $load slack_max] < $::isolate_slack} {
                set ready 0
                break
            }
        }
        if {$ready && (![llength $best] || $delay > [lindex $best 1])} {
            set best $stage
        }
    }
    return $best
}

# Setup in func at each corner. The weak stages of every failing path are found first,
# since an edit invalidates the paths. A failing path with no weak driver has the loads
# off its slowest shared stage moved behind a buffer, which unloads the driver.
proc mend_setup {} {
    set stages {}
    set shared {}
    set unweak {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
            -group_path_count 1000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set weak [weak_stages $path]
            if {![llength $weak]} {
                lappend unweak [list $endpoint [shared_stages $path]]
            }
            foreach stage $weak {
                lassign $stage pin delay slew
                if {![dict exists $stages $pin]} {
                    dict set stages $pin [format "setup at %s, %s takes %.3f ns at %.3f ns slew" \
                        $endpoint $pin $delay $slew]
                }
            }
        }
    }
    foreach row $unweak {
        lassign $row endpoint found
        set stage [pick_shared_stage $found]
        if {![llength $stage]} {
            puts "route_eco: setup at $endpoint has no weak driver on its path, left as it is"
        } elseif {![dict exists $shared [lindex $stage 0]]} {
            dict set shared [lindex $stage 0] [list [lindex $stage 2] [format \
                "setup at %s, %s takes %.3f ns with no weak driver on the path" \
                $endpoint [lindex $stage 0] [lindex $stage 1]]]
        }
    }
    dict for {pin reason} $stages {
        mend_driver $pin $reason
    }
    dict for {pin_name row} $shared {
        lassign $row loads reason
        set buffer [insert_buffer -load_pins $loads -buffer_cell $::buffer_cell \
            -location [pin_xy [get_pins $pin_name]] -buffer_name eco_buffer -net_name eco_net]
        puts "route_eco: $reason, [get_full_name $buffer] at the driver takes its [llength $loads] loads off the path"
    }
    return [expr {[dict size $stages] + [dict size $shared]}]
}

# Slew at load pins, then capacitance and fanout at drivers
proc mend_rules {} {
    set count 0
    set nets {}
    foreach row [rule_violators max_slew] {
        lassign $row pin_name slack
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        if {[dict exists $nets [get_full_name $net]]} continue
        dict set nets [get_full_name $net] 1
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set larger [next_size $master]
        if {$larger ne ""} {
            replace_cell $cell $larger
            puts "route_eco: slew $slack ns at $pin_name, sized [get_full_name $cell] from $master to $larger"
        } else {
            set buffer [insert_buffer -load_pins [get_pins -of_objects $net -filter "direction == input"] \
                -buffer_cell $::buffer_cell -location [pin_xy $pin] \
                -buffer_name eco_slew_buffer -net_name eco_slew_net]
            puts "route_eco: slew $slack ns at $pin_name, placed [get_full_name $buffer] beside it"
        }
        incr count
    }
    foreach row [rule_violators max_capacitance] {
        lassign $row pin_name slack
        mend_driver $pin_name "capacitance $slack pF at $pin_name"
        incr count
    }
    # The SRAM outputs and register clock pins, each mended once a round: the net that keeps
    # the old wire keeps its parasitics until the next extraction
    foreach row [macro_load_violators] {
        lassign $row pin_name slack
        if {[dict exists $::rule_mended $pin_name]} continue
        dict set ::rule_mended $pin_name 1
        mend_driver $pin_name "SRAM output load $slack pF over its limit at $pin_name"
        incr count
    }
    foreach row [clock_slew_violators] {
        lassign $row pin_name slack
        if {[dict exists $::rule_mended $pin_name]} continue
        dict set ::rule_mended $pin_name 1
        set pin [get_pins $pin_name]
        set buffer [insert_buffer -load_pins $pin -buffer_cell $::buffer_cell -location [pin_xy $pin] \
            -buffer_name eco_clock_buffer -net_name eco_clock_net]
        puts "route_eco: clock slew $slack ns over its limit at $pin_name, [get_full_name $buffer] placed beside it"
        incr count
    }
    foreach row [rule_violators max_fanout] {
        lassign $row pin_name slack
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set buffer [insert_buffer -load_pins $far -buffer_cell $::buffer_cell \
            -location [pin_xy [lindex $far 0]] -buffer_name eco_fanout_buffer -net_name eco_fanout_net]
        puts "route_eco: fanout at $pin_name, [get_full_name $buffer] takes [llength $far] loads"
        incr count
    }
    return $count
}

# Smallest rise or fall delay through a cell at the fast corner, in ns. It is read from the
# delay calculation, because a reset path has no hold arrival in func.
proc fast_delay {cell} {
    set name [get_full_name $cell]
    utl::redirectStringBegin
    report_dcalc -from [get_pins $name/A] -to [get_pins $name/X] -corner fast -min -digits 4
    set text [utl::redirectStringEnd]
    set delays [regexp -all -inline -line {^Delay = ([\d.]+)} $text]
    if {![llength $delays]} {
        error "route_eco: no delay calculated through $name"
    }
    return [tcl::mathfunc::min {*}[lmap {line delay} $delays {set delay}]]
}

# Put a delay cell in front of a hold endpoint, the shortest that covers the shortfall and
# the margin
proc delay_endpoint {pin_name slack reason} {
    set needed [expr {$::env(HOLD_MARGIN) - $slack}]
    set pin [get_pins $pin_name]
    set cell [insert_buffer -load_pins $pin -buffer_cell [lindex $::delay_cells 0] \
        -location [pin_xy $pin] -buffer_name eco_hold_delay -net_name eco_hold_net]
    set delay [fast_delay $cell]
    foreach master [lrange $::delay_cells 1 end] {
        if {$delay >= $needed} break
        replace_cell $cell $master
        set delay [fast_delay $cell]
    }
    puts [format "route_eco: %s at %s, %.3f ns short, %s adds %.3f ns at the fast corner" $reason \
        $pin_name [expr {-$slack}] [get_property $cell ref_name] $delay]
}

# Hold in func by the resizer, then by delay cells where it leaves endpoints. Func hold is
# read again here, since the edits above can speed up a short path. Hold in shift is mended
# by delay cells alone, because this session times func, and only at endpoints that the
# func repair has not already taken.
proc mend_hold {violations} {
    set count 0
    set failing {}
    foreach corner $::env(CORNERS) {
        set failing [concat $failing [failing_endpoints min $corner]]
    }
    set done {}
    if {[llength $failing]} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
        incr count [llength $failing]
        foreach row $failing {
            dict set done [lindex $row 0] 1
        }
    }
    set delayed {}
    foreach corner $::env(CORNERS) {
        foreach row [failing_endpoints min $corner] {
            if {[dict exists $delayed [lindex $row 0]]} continue
            dict set delayed [lindex $row 0] 1
            delay_endpoint {*}$row "func hold left by repair_timing"
        }
    }
    foreach corner $::env(CORNERS) {
        if {![dict exists $violations hold/shift/$corner]} continue
        foreach row [dict get $violations hold/shift/$corner] {
            lassign $row pin slack
            if {[dict exists $done $pin]} continue
            dict set done $pin 1
            delay_endpoint $pin $slack "shift hold"
            incr count
        }
    }
    return $count
}

# Cells with their master and place, to find those that an edit added, sized or moved
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Legalize the changed cells alone. Every other placed cell is locked around the detailed
# placement, so only new, sized and moved cells look for legal sites.
proc legalize_changed {before} {
    set changed {}
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "route_eco: [llength $changed] cells added, sized or moved, legalized with the rest locked"
    return $changed
}

# Remove the wires of every net on a changed cell. A sized cell keeps its place, so its
# nets do not show up as moved pins, but its pin shapes are new.
proc clear_changed_wires {changed} {
    set cleared 0
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    return $cleared
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Report the violations of the input. Every net keeps its extracted parasitics through the
# edits, a sized cell's nets too, and only the nets of new buffers have no wire until the
# next extraction. A placement estimate made first, so that changed nets would be estimated,
# stopped the first resize on this design with EST-0104. The constraints come after the
# parasitics, because the port delays refer to the registers' mean clock arrival.
set violations [check_round $results/$input.odb ${output}_round0]
read_constraints $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/${output}_round0_$corner.spef
}
set best_total [report_violations round0 $violations]
if {$max_rounds == 0} {
    exit [expr {$best_total ? 1 : 0}]
}

# Rounds of edits, each routed and extracted again. The best database is kept.
set best_odb $results/$input.odb
for {set round 1} {$round <= $max_rounds && $best_total} {incr round} {
    puts "route_eco: round $round"
    set before_pins [net_pins]
    set before_cells [cell_places]
    global_route -start_incremental
    set ::rule_mended {}

    # Edit, with the design rules checked again after the hold cells
    set edits [mend_setup]
    incr edits [mend_rules]
    incr edits [mend_hold $violations]
    incr edits [mend_rules]
    report_corners "route_eco round $round, edited, changed nets estimated"
    if {!$edits} {
        puts "route_eco: round $round found nothing it can mend"
        global_route -end_incremental
        break
    }

    # Place and route the changed cells and nets
    set changed [legalize_changed $before_cells]
    puts "route_eco: round $round, [clear_changed_wires $changed] wires on changed cells removed"
    reroute_changed_nets $before_pins route_eco_round$round

    # Extract and report again
    set round_odb $results/${output}_round$round.odb
    write_db $round_odb
    set violations [check_round $round_odb ${output}_round$round]
    set total [report_violations round$round $violations]
    if {$total >= $best_total} {
        puts "route_eco: round $round left $total violations against $best_total before it, so the rounds stop"
        break
    }
    set best_total $total
    set best_odb $round_odb
}

# Keep the best database. It is copied, not written from this session, since a database
# saved after extraction lacks the router's patches.
check_supplies
report_design_area
report_cell_usage
file copy -force $best_odb $results/$output.odb
puts "route_eco: $input_cells cells in $input, [llength [$block getInsts]] after the last round"
puts "route_eco: $best_total violations left, [file tail $best_odb] saved as $results/$output.odb"
