# Port slack, flat or through the Liberty view

set_thread_count 2
set corner $::env(CORNER)

# Load the block flat with its parasitics, or the view inside a wrapper
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
if {$::env(MODE) eq "flat"} {
    read_db $::env(VIEWS_ODB)
} else {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
}

# Time every port from its own clock at the port, with the block's derates and uncertainty
create_clock -name clk -period 7.2338 [get_ports clk]
create_clock -name axi_aclk -period 14.4676 [get_ports axi_aclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach {clock pattern} {clk {ul_* dl_* scan_*} axi_aclk s_axi_*} {
    set_input_delay 0 -clock $clock [get_ports -quiet -filter "direction == input" $pattern]
    set_output_delay 0 -clock $clock [get_ports -quiet -filter "direction == output" $pattern]
}
if {$::env(MODE) eq "flat"} {
    read_spef $::env(CORNER_SPEF)
}

# Write the worst setup and hold slack of each port
set out [open $::env(SLACK_OUT) w]
foreach port [get_ports *] {
    puts $out "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
puts "compare: $::env(MODE) slack of $corner written to $::env(SLACK_OUT)"
