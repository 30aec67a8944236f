# Detailed routing

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage 5_1_global_route

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Detailed route on the global routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -output_drc $reports/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Repair what antennas remain, and route again after each round
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/detail_route_antennas.rpt

# Violations left by the router, and open nets
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
    set report [open $reports/detail_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $markers violations left by the router"
if {![design_is_routed]} {
    error "route: some nets are not routed"
}

check_supplies
report_design_area
report_cell_usage

save_stage 5_2_detail_route

# Extract the routed wires for the repair that follows. Extraction drops the router's
# patches, so it comes after the database is saved.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/db/5_2_detail_route.spef
