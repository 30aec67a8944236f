# Global routing

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage 4_3_shift_hold
free_scan_enable

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Signals on Metal2 to Metal5. Metal2 and Metal3 keep most of their tracks free for pin
# access and for the detailed router, which runs far faster with the room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, which stops on any overflow
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_corners "global route"

# Repair on the global route parasitics, which see the detours around the SRAM column that
# the placement estimate misses. Long nets were given repeaters along their placement
# before the tree. Repeaters added here for wire length followed the global routes round the
# column, up to 550 um outside their nets, so this repair keeps to slew and capacitance, with
# a margin for the detailed routes. Setup is then repaired without new buffers, because
# rebuffering here strung chains of dozens of buffers that cannot be removed on global
# routes. Removing buffers raises fanout again, so the design rules are repaired once more
# at the end. Each round ends with the changed nets routed again.
set design_margins [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
repair_design {*}$design_margins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design {*}$design_margins
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corners "global route, repaired"

# A diode of its own beside each SRAM input, input port and cell that a port drives, then
# the antenna diodes that the routes need
source [file dirname [info script]]/diodes.tcl
global_route -start_incremental
insert_diodes
global_route -end_incremental -congestion_report_file $reports/congestion_diodes.rpt
estimate_parasitics -global_routing
report_corners "global route, diodes added"
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

# Checks and reports at both corners
check_supplies
check_constrained
estimate_parasitics -global_routing
report_design_area
report_cell_usage
report_corners "global route, antennas repaired"
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 3 -fields {fanout cap slew}

save_stage 5_1_global_route
