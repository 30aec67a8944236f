# Scan chains by location

source [file dirname [info script]]/common.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Driver of a net, as {pin ITERM} or {port BTERM}
proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list pin $term]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port $port]
        }
    }
    return {}
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]
}

# Port that drives a net through buffers and inverters alone, else empty
proc port_behind {net} {
    while {$net ne "NULL"} {
        lassign [driver $net] kind source
        if {$kind eq ""} {
            return ""
        }
        if {$kind eq "port"} {
            return [$source getName]
        }
        set inst [$source getInst]
        if {![is_buffer [$inst getMaster]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        lassign [driver $net] kind source
        if {$kind eq ""} {
            return ""
        }
        if {$kind eq "port"} {
            return [$source getName]
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*gcp_* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops with their clock domains
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "scan: no clock port found behind [$inst getName]"
    }
    lappend flops [list $inst $domain {*}[center $inst]]
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops, [llength [lsort -unique [lmap flop $flops {lindex $flop 1}]]] clock domains"

# Pair each first synchronizer stage with the stage it feeds
set next_stage {}
foreach flop $flops {
    set inst [lindex $flop 0]
    if {[port_behind [[$inst findITerm D] getNet]] ni {rst_n axi_aresetn}} continue
    set follower ""
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$term getMTerm] getName] eq "D"} {
            set follower [$term getInst]
        }
    }
    if {$follower eq ""} {
        error "scan: first synchronizer stage [$inst getName] feeds no flop"
    }
    dict set next_stage $inst $follower
}
puts "scan: [dict size $next_stage] first synchronizer stages"

# Cut the core into upright strips of equal flop count. Chain k runs south down strip 2k
# and back north up strip 2k+1, so that both its ends are at the north edge.
set flops [lsort -integer -index 2 $flops]
set strips [expr {2 * $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    foreach side {0 1} {
        set strip [expr {2 * $chain + $side}]
        set first [expr {$strip * $flop_count / $strips}]
        set last [expr {($strip + 1) * $flop_count / $strips - 1}]
        set order [expr {$side ? "-increasing" : "-decreasing"}]
        lappend members {*}[lsort -integer $order -index 3 [lrange $flops $first $last]]
    }

    # Keep each clock domain together, the domain of clk first
    set domains [lsort -unique [lmap flop $members {lindex $flop 1}]]
    set domains [concat [lsearch -all -inline $domains clk] [lsearch -all -inline -not $domains clk]]
    set ordered {}
    foreach domain $domains {
        foreach flop $members {
            if {[lindex $flop 1] eq $domain} {
                lappend ordered [lindex $flop 0]
            }
        }
    }
    lappend chains $ordered
}

# Move each second synchronizer stage right behind its first stage
set followers [dict values $next_stage]
set chains [lmap chain $chains {
    set kept {}
    foreach inst $chain {
        if {$inst in $followers} continue
        lappend kept $inst
        if {[dict exists $next_stage $inst]} {
            lappend kept [dict get $next_stage $inst]
        }
    }
    set kept
}]

# Connect a terminal to a net, making the net when there is none
proc net_of {inst pin} {
    global block
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc add_cell {master_name name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Remove the tie cell and any buffers that drive a net
proc remove_driver {net} {
    lassign [driver $net] kind source
    if {$kind ne "pin"} return
    set inst [$source getInst]
    if {![is_buffer [$inst getMaster]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] drives [$net getName]"
    }
    set input ""
    if {[is_buffer [$inst getMaster]]} {
        set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$input ne "" && [llength [$input getITerms]] == 1} {
        remove_driver $input
        odb::dbNet_destroy $input
    }
}

proc port_location {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan enable behind its port buffer, which the resizer later grows into a tree
set enable_loads [[port_net scan_en] getITerms]
if {[llength $enable_loads] != 1 || ![is_buffer [[[lindex $enable_loads 0] getInst] getMaster]]} {
    error "scan: scan_en has no port buffer"
}
set enable [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]

# Stitch each chain from scan_in[k] to scan_out[k]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # Buffer the scan input
    set in_buffer [add_cell sg13g2_buf_2 "scan_in_buffer_$chain" {*}[port_location "scan_in\[$chain\]"]]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm X] connect $previous
    set previous_domain ""
    set previous_inst ""

    foreach inst $members {
        set domain [clock_root [[$inst findITerm CLK] getNet]]

        # Hold the data half a cycle where the chain changes clock
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set name "scan_lockup_$chain"
            lassign [$previous_inst getLocation] x y
            set latch [add_cell sg13g2_dllrq_1 $name $x $y]
            set tie [add_cell sg13g2_tiehi "${name}_tie" $x $y]
            set high [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [net_of $latch Q]
            incr latches
            puts "scan: chain $chain, lockup latch from $previous_domain to $domain"
        }

        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set scan_enable [$inst findITerm SCE]
        $scan_enable disconnect
        $scan_enable connect $enable
        set previous [net_of $inst Q]
        set previous_domain $domain
        set previous_inst $inst
    }

    # Replace the tie on the scan output with a gate from the last flop. test_mode holds the
    # output low in functional mode, as the tie did, so that it never toggles with data.
    set out_net [port_net "scan_out\[$chain\]"]
    remove_driver $out_net
    set out_gate [add_cell sg13g2_and2_2 "scan_out_gate_$chain" {*}[port_location "scan_out\[$chain\]"]]
    [$out_gate findITerm A] connect $previous
    [$out_gate findITerm B] connect [port_net test_mode]

    # Drive the port from a buffer of its own, like every other output
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$out_gate findITerm X] connect $gated_net
    set out_buffer [add_cell sg13g2_buf_4 "scan_out_buffer_$chain" {*}[port_location "scan_out\[$chain\]"]]
    [$out_buffer findITerm A] connect $gated_net
    [$out_buffer findITerm X] connect $out_net

    puts [format "scan: chain %d, %d flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "scan: $chain_count chains, $latches lockup latches"
global_connect

# Checks before timing repair, in both modes
check_macros
check_supplies floorplan
check_constrained
read_constraints $::env(SHIFT_SDC_FILE)
check_constrained

save_stage 3_2_scan_chains
