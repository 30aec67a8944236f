# Filler cells

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage [expr {[info exists ::env(FILL_INPUT)] ? $::env(FILL_INPUT) : "5_6_route_eco"}]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

save_stage 6_1_fill
