# Hold repair in the shift constraints, on the routed design

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/incremental_route.tcl
read_db $results/5_3_route_repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the repaired routes in a session of its own, because extraction leaves the
# wires in memory unfit for the router. The placement estimate comes first, so that the
# nets the repair changes are estimated from their placement and the rest keep their
# extraction.
set ::env(ECO_ODB) $results/5_3_route_repair.odb
set ::env(ECO_SPEF) $results/5_3_route_repair.spef
exec [info nameofexecutable] -exit -no_init -threads 8 $scripts/route_eco_extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_3_route_repair_$corner.spef
}

# The repair before routing read the reset ports' hold paths on placement estimates, and
# rst_n ended 17 ps short once routed. Repair them again on the extracted wires.
read_constraints $::env(SHIFT_SDC_FILE)
report_corners "shift, routed, before hold repair"
set before [net_pins]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose

# Route the changed nets again
reroute_changed_nets $before shift_hold_route
report_corners "shift, routed, hold repaired"

check_supplies
report_design_area

save_stage 5_4_shift_hold_route
