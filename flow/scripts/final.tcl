# Final database, DEF and netlist

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
read_db $results/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Every SRAM input, input port and cell that a port drives has its own diode beside it
source [file dirname [info script]]/diodes.tcl
check_diodes

set final $::env(FLOW_DIR)/final
file mkdir $final
set name $::env(DESIGN_NAME)

# Write every view before extraction, which drops the router's patches
write_db $final/$name.odb
write_def $final/$name.def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$name.v
puts "final: $final/$name.odb, .def and .v written"

# Extract, and read the parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$name.spef
read_corner_parasitics $final/$name.spef

# Read the constraints after the parasitics, because the port delays refer to the
# registers' mean clock arrival
read_constraints $::env(SDC_FILE)

# Timing on the extracted layout
report_corners "final, extracted"
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
