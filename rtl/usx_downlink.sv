// Downlink pass-through

module usx_downlink (
  input  logic         clk,
  input  logic [159:0] dl_in,
  output logic [159:0] dl_out
);

  logic [159:0] downlink_stage1;
  logic [159:0] downlink_stage2;

  // Keep both stages free of reset so that the downlink flows while the
  // uplink logic is held in reset
  always_ff @(posedge clk) begin
    downlink_stage1 <= dl_in;
    downlink_stage2 <= downlink_stage1;
  end

  assign dl_out = downlink_stage2;

endmodule
