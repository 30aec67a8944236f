# Port slack at the chip's side

set_thread_count $::env(VIEWS_THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)

# Load the block flat with its parasitics, or its Liberty view inside a wrapper
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
if {$::env(SOURCE) eq "flat"} {
    read_db $::env(VIEWS_ODB)
} else {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
    if {[info exists ::env(VIEW_MIN_LIB)]} {
        read_liberty -max $::env(VIEW_LIB)
        read_liberty -min $::env(VIEW_MIN_LIB)
    } else {
        read_liberty $::env(VIEW_LIB)
    }
    read_verilog $::env(WRAPPER)
    link_design wrapper
}

# Clock every port at the port itself, as the chip does, with the block's derates and uncertainty.
# The derates act on the view's arcs as on any cell, and never on its setup and hold checks.
set periods {func {clk 7.2338 axi_aclk 14.4676} shift {clk 40.0 axi_aclk 40.0}}
foreach {clock period} [dict get $periods $mode] {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set derate_early 0.95
set derate_late 1.05
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
set_load 0.020 [all_outputs]

# Hold the mode pins. In shift, scan_en is timed, since it changes between shift and capture.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# Launch and capture every port on its own clock
foreach {clock pattern} {clk {ul_* dl_* scan_* rst_n} axi_aclk {s_axi_* axi_aresetn}} {
    set_input_delay 0 -clock $clock [get_ports -quiet -filter "direction == input" $pattern]
    set_output_delay 0 -clock $clock [get_ports -quiet -filter "direction == output" $pattern]
}

# Drop hold from the reset ports in func, where they are asynchronous at the pin
if {$mode eq "func"} {
    set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
}
if {$::env(SOURCE) eq "flat"} {
    read_spef $::env(CORNER_SPEF)
}

# Record the driver of each output and the load that the block itself puts on it
if {[info exists ::env(DRIVERS_OUT)]} {
    set out [open $::env(DRIVERS_OUT) w]
    foreach port [get_ports -filter "direction == output" *] {
        set net [get_nets [get_full_name $port]]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            error "ports: [get_full_name $port] has [llength $drivers] drivers"
        }
        set internal [expr {([$net capacitance [sta::cmd_scene] max] * 1e12) - 0.020}]
        puts $out [format "%s %s %s %.5f" [get_full_name $port] \
            [get_property [get_cells -of_objects $drivers] ref_name] [get_property $drivers lib_pin_name] $internal]
    }
    close $out
}

# Write the slack of every port under each drive. A condition is a data and a clock
# transition at the ports, or a cell that drives every input, the clocks too. A driving cell
# outranks a transition, so the cells come last.
set all_inputs [all_inputs]
set data_inputs [all_inputs -no_clocks]
set clock_ports [get_ports {clk axi_aclk}]
set out [open $::env(SLACK_OUT) w]
puts $out "# derate $derate_early $derate_late"
foreach condition $::env(CONDITIONS) {
    if {[string match sg13g2_* $condition]} {
        set_driving_cell -lib_cell $condition $all_inputs
    } else {
        lassign [split $condition :] data_slew clock_slew
        set_input_transition $data_slew $data_inputs
        set_input_transition $clock_slew $clock_ports
    }
    foreach port [get_ports *] {
        set figures [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            get_property $port $property
        }]
        puts $out "$condition [get_full_name $port] $figures"
    }
    puts "ports: $::env(SOURCE) $mode $corner, condition $condition written"
}
close $out
puts "ports: slack written to $::env(SLACK_OUT)"
