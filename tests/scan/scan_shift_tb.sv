// Scan shift testbench

module scan_shift_tb;
  parameter int CYCLES = 2000;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] stimulus [CYCLES];
  logic [7:0] response [CYCLES];
  string stimulus_file;
  string response_file;

  // Shift mode with every reset inactive and every functional input low
  aldabra_usx dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (1'b1),
    .ul_in_frame   (1'b0),
    .ul_in_valid   ('0),
    .ul_in_data    ('0),
    .ul_out_valid  (),
    .ul_out_data   (),
    .dl_in         ('0),
    .dl_out        (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 40 ns and in phase. The inputs change in the low phase and the
  // outputs are sampled just before each rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan: give +stimulus=FILE and +response=FILE");
    $readmemh(stimulus_file, stimulus);
    $display("scan: shifting %0d cycles at 40 ns", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #10;
      response[cycle] = scan_out;
      clk = 1'b1;
      axi_aclk = 1'b1;
      #20;
      clk = 1'b0;
      axi_aclk = 1'b0;
      #10;
      if ((cycle + 1) % 500 == 0)
        $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end
    $writememh(response_file, response);
    $display("scan: response written");
    $finish;
  end
endmodule
