# Aldabra-USX functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.2338 [get_ports clk]

# axi_aclk is divided by two from clk outside the block, and its rising edges fall on every
# other clk edge. As a second clock of the same origin, paths between the two are timed as
# synchronous paths of one clk period.
create_clock -name axi_aclk -period 14.4676 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver clk and axi_aclk up to 0.1 ns apart at the ports, so paths between
# the two clocks carry that skew on top of their own uncertainty.
set_clock_uncertainty -setup 0.32 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 0.32 -from [get_clocks axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axi_aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode off, so that reset bypasses are out of functional timing
set_case_analysis 0 [get_ports test_mode]

# Scan enable off, so that only functional data reaches the scan flops
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Uplink inputs
set clk_arrival [at_mean_arrival clk]
set uplink_inputs [get_ports {ul_in_frame ul_in_valid[*] ul_in_data[*]}]
set_input_delay {*}$clk_arrival -max 2.9 $uplink_inputs
set_input_delay {*}$clk_arrival -min 0.0 $uplink_inputs

# Sector outputs
set sector_outputs [get_ports {ul_out_valid[*] ul_out_data[*]}]
set_output_delay {*}$clk_arrival -max 3.6 $sector_outputs
set_output_delay {*}$clk_arrival -min 0.0 $sector_outputs

# Downlink
set_input_delay {*}$clk_arrival -max 3.6 [get_ports {dl_in[*]}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {dl_in[*]}]
set_output_delay {*}$clk_arrival -max 2.9 [get_ports {dl_out[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {dl_out[*]}]

# Scan and test pins
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_arrival -max 2.9 $test_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_inputs
set_output_delay {*}$clk_arrival -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {scan_out[*]}]

# AXI4-Lite
set axi_arrival [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_arrival -max 6.5 $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max 6.5 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# Resets, each timed from its own clock
set_input_delay {*}$clk_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$axi_arrival 0.0 [get_ports axi_aresetn]
set reset_inputs [get_ports {rst_n axi_aresetn}]

# The resets are asynchronous and reach only the first stage of their synchronizers in this
# mode. Bound that wire in place of a port budget.
set_max_delay 3.0 -ignore_clock_latency -from $reset_inputs

# Drop hold on the resets, which has no meaning for an asynchronous input
set_false_path -hold -from $reset_inputs
