# Detailed placement

source [file dirname [info script]]/common.tcl
load_stage 3_3_repair_timing

detailed_placement
optimize_mirroring
check_placement -verbose

# Checks on the legal placement
check_macros
check_supplies
check_constrained

# Reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}

save_stage 3_4_detail_place
