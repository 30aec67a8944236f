# Synthesis report by unit

source [file dirname [info script]]/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# Count cells under each top-level instance
set units {}
set macros 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} {
        set unit "(top)"
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 buffers 0 flops 0 area 0.0}
    }
    dict with units $unit {
        incr cells
        incr buffers [string match sg13g2_buf_* [$master getName]]
        incr flops [string match sg13g2_*df* [$master getName]]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}

# Report in unit order
set row "%-36s %8s %10s %8s %12s"
puts [format $row unit cells no_buffer flops area_um2]
set total {cells 0 buffers 0 flops 0 area 0.0}
foreach unit [lsort -dictionary [dict keys $units]] {
    dict with units $unit {
        puts [format $row $unit $cells [expr {$cells - $buffers}] $flops [format %.1f $area]]
        dict incr total cells $cells
        dict incr total buffers $buffers
        dict incr total flops $flops
        dict set total area [expr {[dict get $total area] + $area}]
    }
}
dict with total {
    puts [format $row total $cells [expr {$cells - $buffers}] $flops [format %.1f $area]]
}
puts [format "macros %d, %.1f um2" $macros $macro_area]

# Timing without wires, at the slow corner
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3
