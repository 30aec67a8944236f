# Timing repair after global placement

source [file dirname [info script]]/common.tcl
load_stage 3_2_scan_chains
free_scan_enable

estimate_parasitics -placement
report_worst_slack -max -digits 3

# Slew, capacitance and fanout, the scan enable tree included. Long nets get repeaters here,
# along the straight line that placement gives, and not at global route, where they would
# follow detours around the SRAM column.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# Legalize first, so that setup repair sees the wires that detailed placement leaves
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Setup, without the chains of rebuffer cells
repair_setup

# Supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 3_3_repair_timing
