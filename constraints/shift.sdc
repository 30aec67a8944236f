# Aldabra-USX scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]

# The tester runs axi_aclk at the shift rate, in phase with clk
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]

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

# Test mode on, so that the scan pins drive every reset and enable every clock gate
set_case_analysis 1 [get_ports test_mode]

# Scan enable on, so that every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports on clk
set clk_arrival [at_mean_arrival clk]
set clk_inputs [get_ports {ul_in_frame ul_in_valid[*] ul_in_data[*] dl_in[*] rst_n
    scan_en test_mode scan_in[*]}]
set clk_outputs [get_ports {ul_out_valid[*] ul_out_data[*] dl_out[*] scan_out[*]}]
set_input_delay {*}$clk_arrival -max 16.0 $clk_inputs
set_input_delay {*}$clk_arrival -min 0.0 $clk_inputs
set_output_delay {*}$clk_arrival -max 16.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_outputs

# AXI4-Lite
set axi_arrival [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_arrival -max 16.0 $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max 16.0 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs
