# Timing repair on the routed design

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/incremental_route.tcl
read_db $results/5_2_detail_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Parasitics of the routed wires at each corner. The placement estimate is made first, so
# that the resizer estimates the nets it changes from their placement, while every other
# net keeps its extracted parasitics. The constraints come after the parasitics, because
# the port delays refer to the registers' mean clock arrival.
estimate_parasitics -placement
read_corner_parasitics $::env(FLOW_DIR)/db/5_2_detail_route.spef
read_constraints $::env(SDC_FILE)
free_scan_enable
report_corners "detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [net_pins]
set places [placed_cells]

# Design rules, setup and hold on the extracted parasitics. Nets that the repair touches are
# estimated from their placement until they are routed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Removing a buffer from a routed net stops the incremental global route with GRT-0703 (no
# segment at the pin position), so the setup repair here only sizes, swaps, clones and splits.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,clone,split"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Hold buffers at the SRAM data inputs drove them past their slew limit, so the design rules
# are repaired once more after the hold repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect
legalize_new_cells $places

# Route the changed nets again
reroute_changed_nets $before route_repair
report_corners "route repair, estimated for changed nets"

check_supplies
report_design_area
report_cell_usage

save_stage 5_3_route_repair
