# Timing repair after global placement

source [file dirname [info script]]/common.tcl
load_stage 3_2_scan_chains

estimate_parasitics -placement
report_worst_slack -max -digits 3

# Slew, capacitance and fanout, the scan enable tree included
repair_design

# Legalize first, so that setup repair sees the wires that detailed placement leaves
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# Remove the chains of rebuffer cells that repair_timing strings up in one spot. They add
# over a nanosecond to the paths through them, so setup is then repaired again without
# buffering.
proc is_rebuffer {inst} {
    return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}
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
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp \
        -sequence "unbuffer,sizeup,swap,clone,split"
}

# Supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 3_3_repair_timing
