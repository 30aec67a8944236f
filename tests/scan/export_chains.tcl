# Scan chain export

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Driver of a net, as {pin ITERM} or {port BTERM}. Results are kept, since the scan
# enable and clock nets have thousands of loads.
proc driver {net} {
    global drivers
    if {[info exists drivers($net)]} {
        return $drivers($net)
    }
    set drivers($net) {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set drivers($net) [list pin $term]
            return $drivers($net)
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set drivers($net) [list port $port]
        }
    }
    return $drivers($net)
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)\w*_\d+$} [$master getName]]
}

proc is_inverter {master} {
    return [string match sg13g2_inv_* [$master getName]]
}

# Port behind a net through buffers, or through clock gates as well
proc port_behind {net {through_gates 0}} {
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
        } elseif {$through_gates && [string match sg13g2_*gcp_* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return "none"
    }
    return [$net getName]
}

# Flops and first synchronizer stages of the whole design
set scan_flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict set scan_flops [$inst getName] 0
    if {[port_behind [[$inst findITerm D] getNet]] in {rst_n axi_aresetn}} {
        dict set first_stages [$inst getName] 1
    }
}
puts "scan: [dict size $scan_flops] scan flops, [dict size $first_stages] first synchronizer stages"

set out [open $::env(SCAN_CHAIN_FILE) w]
set faults 0
proc fault {chain text} {
    global out faults
    puts "scan: chain $chain, FAULT: $text"
    puts $out "fault $chain $text"
    incr faults
}

# Trace each chain backwards from its output port
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set elements {}
    set inverted 0
    set start ""
    while 1 {
        lassign [driver $net] kind source
        if {$kind eq ""} {
            fault $chain "net [net_name $net] has no driver"
            break
        }
        if {$kind eq "port"} {
            set start [$source getName]
            break
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set inverted [expr {$inverted ^ [is_inverter $master]}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            if {[dict get $scan_flops [$inst getName]]} {
                fault $chain "[$inst getName] is reached twice"
                break
            }
            dict set scan_flops [$inst getName] 1
            set domain [port_behind [[$inst findITerm CLK] getNet] 1]
            lappend elements [list flop $inst $domain]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_dl* [$master getName]]} {
            set domain [port_behind [[$inst findITerm GATE_N] getNet] 1]
            lappend elements [list latch $inst $domain]
            set net [[$inst findITerm D] getNet]
        } else {
            fault $chain "passes through [$inst getName] ([$master getName])"
            break
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        fault $chain "starts at '$start', not scan_in\[$chain\]"
    }
    set elements [lreverse $elements]

    # Clock changes, lockup latches and the last stage
    set flops 0
    set latches 0
    set previous_domain ""
    set latch_domain ""
    set position 0
    foreach element $elements {
        lassign $element kind inst domain
        if {$kind eq "latch"} {
            incr latches
            set latch_domain $domain
            if {$domain ne $previous_domain} {
                fault $chain "lockup latch [$inst getName] opens on '$domain' after a flop on '$previous_domain'"
            }
            continue
        }
        if {$domain eq ""} {
            fault $chain "no clock port behind [$inst getName]"
        }
        if {$previous_domain ne "" && $domain ne $previous_domain && $latch_domain eq ""} {
            fault $chain "changes from $previous_domain to $domain at [$inst getName] without a lockup latch"
        }
        if {[port_behind [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            fault $chain "scan enable of [$inst getName] is not scan_en"
        }
        puts $out "flop $chain $position $domain [$inst getName]"
        incr position
        set previous_domain $domain
        set latch_domain ""
        incr flops
    }
    if {$flops > 0 && [dict exists $first_stages [[lindex $elements end 1] getName]]} {
        fault $chain "ends on the first synchronizer stage [[lindex $elements end 1] getName]"
    }
    puts $out "chain $chain $flops $latches $inverted"
    puts [format "scan: chain %d, %d flops, %d lockup latches, %s" $chain $flops $latches \
        [expr {$inverted ? "inverted" : "not inverted"}]]
}

# Flops on no chain
set missing [dict keys [dict filter $scan_flops value 0]]
if {[llength $missing] > 0} {
    fault all "[llength $missing] scan flops on no chain, [lindex $missing 0] first"
}
close $out
puts "scan: $chain chains traced, $faults faults"

# Netlist for simulation
write_verilog $::env(SCAN_NETLIST)
puts "scan: netlist written to $::env(SCAN_NETLIST)"
