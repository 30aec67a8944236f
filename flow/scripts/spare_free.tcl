# Whether a spare cell is free, the one test that both ECO scripts apply before they take a
# spare. A free spare gate has every signal input on a tie cell and its output open. A free
# spare flop has every input but its clock and scan pins (CLK, SCD, SCE) on a tie cell, and
# its output feeds the scan chain alone: scan data pins, directly or through the buffers and
# delay cells that hold repair put on the chain.

proc spare_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]
        }
    }
    return 0
}

proc spare_scan_only {net {depth 0}} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[[$term getMTerm] getName] eq "SCD"} continue
        set inst [$term getInst]
        if {$depth < 4 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [spare_scan_only $output [expr {$depth + 1}]]} continue
        }
        return 0
    }
    return 1
}

proc spare_is_free {inst} {
    set master [$inst getMaster]
    set sequential [$master isSequential]
    set inputs 0
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set net [$term getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net eq "NULL"} continue
            if {$sequential} {
                if {![spare_scan_only $net]} {
                    return 0
                }
            } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return 0
            }
        } elseif {$sequential && [$mterm getName] in {CLK SCD SCE}} {
            continue
        } elseif {![spare_tie_net $net]} {
            return 0
        } else {
            incr inputs
        }
    }
    return [expr {$inputs > 0}]
}
