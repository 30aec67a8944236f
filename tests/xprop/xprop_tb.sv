// Four-state reset check

`timescale 1ns / 1ps

module xprop_tb;

  logic         clk = 1'b0;
  logic         axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         ul_in_frame;
  logic [7:0]   ul_in_valid;
  logic [255:0] ul_in_data;
  logic [3:0]   ul_out_valid;
  logic [127:0] ul_out_data;
  logic [159:0] dl_in;
  logic [159:0] dl_out;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  int           errors = 0;

  aldabra_usx dut (.*);

  // Clocks, axi_aclk on every other clk edge
  always #3.6169 clk = !clk;
  always @(posedge clk) axi_aclk <= !axi_aclk;

  // Check every control output from the end of reset on
  task automatic check_controls(input int cycle);
    logic [20:0] controls;
    controls = {ul_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out};
    if ((^controls) === 1'bx) begin
      errors++;
      if (errors <= 10)
        $display("xprop: cycle %0d, unknown control output: ul_out_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                 cycle, ul_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                 s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out);
    end
  endtask

  initial begin
    // Leave every data input unknown, hold the controls idle
    ul_in_frame   = 1'b0;
    ul_in_valid   = 'x;
    ul_in_data    = 'x;
    dl_in         = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 'x;

    // Hold both resets for their minimum length and more
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    $display("xprop: resets released");

    // Run strobes with unknown data and check the controls every cycle
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
      ul_in_frame = (cycle % 9) == 4;
    end

    // One register read with a known address
    @(negedge axi_aclk);
    s_axi_araddr  = 12'h000;
    s_axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      check_controls(600 + cycle);
      if (s_axi_arready) s_axi_arvalid = 1'b0;
    end

    if (errors == 0)
      $display("xprop: PASS, no control output unknown in 640 cycles after reset");
    else
      $display("xprop: FAIL, %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
