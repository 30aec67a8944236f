# Timing repair on the routed design

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage 5_2_detail_route
free_scan_enable

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Parasitics of the routed wires at each corner
read_corner_parasitics $::env(FLOW_DIR)/db/5_2_detail_route.spef
report_corners "detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Pins of every signal net with their places, to find the nets that the repair changes
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [list [[$term getInst] getName] [[$term getMTerm] getName] {*}[[$term getInst] getLocation]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [net_pins]

# Design rules, setup and hold on the extracted parasitics. Nets that the repair touches are
# estimated from their placement until they are routed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement

# Remove the wires of every net whose pins changed or moved, then route those nets again
set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "repair: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
set route_options [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -output_drc $reports/route_repair_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas on the routes that changed
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/route_repair_antennas.rpt

# Violations left by the router, and open nets
set markers 0
if {[file exists $reports/route_repair_drc.rpt]} {
    set report [open $reports/route_repair_drc.rpt]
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

save_stage 5_3_route_repair
