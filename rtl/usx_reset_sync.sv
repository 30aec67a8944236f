// Reset synchronizer

module usx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage_n;
  logic second_stage_n;

  // The stages have no reset of their own, so assertion also waits for a
  // clock edge and cannot clear this domain in the middle of a transfer that
  // the other clock is about to capture.
  always_ff @(posedge clk) begin
    first_stage_n  <= rst_n_in;
    second_stage_n <= first_stage_n;
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : second_stage_n;

endmodule
