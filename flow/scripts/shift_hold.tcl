# Hold repair in the shift constraints

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
read_db $results/4_2_cts_repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The reset ports keep a hold check only in shift, where test_mode bypasses the reset
# synchronizers, so the func repair before never sees their hold paths
read_constraints $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_corners "shift, before hold repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Supplies and legal places for the new cells
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "shift, hold repaired"

save_stage 4_3_shift_hold
