# Timing repair after the clock tree

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage 4_1_cts
free_scan_enable

estimate_parasitics -placement
report_corners "tree, before repair"

# Setup, then hold at both corners with a margin
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Supplies and legal places for the new cells
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Checks and reports at both corners
check_macros
check_supplies
check_constrained
estimate_parasitics -placement
report_design_area
report_cell_usage
report_corners "tree, repaired"
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 3 -fields {fanout cap slew}

save_stage 4_2_cts_repair
