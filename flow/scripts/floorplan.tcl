# Floorplan

source [file dirname [info script]]/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# Split tie cells, then drop the buffers that ABC added
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Sum the synthesized cells and the SRAMs
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Take the core frozen with the RTL, and stop if the netlist no longer fills it to the
# target utilization. The outline was sized at RTL freeze for 46% and the aspect ratio.
set site_width 0.48
set row_height 3.78
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $::env(CORE_UTILIZATION)) > $::env(CORE_UTILIZATION_TOLERANCE)} {
    error [format "floorplan: netlist fills %.1f%% of the frozen core, target %s%%" \
        $utilization $::env(CORE_UTILIZATION)]
}

# Keep the rows a few microns inside the die, so that every pin can be reached from them
set margin $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Put the tracks of Metal1 to Metal5 on the cells' own pin grid, which the platform's
# tracks miss. Routing on that grid takes a third of the time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals on Metal2 to Metal5, TopMetal2 left to the chip
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

save_stage 2_1_floorplan
