// Frame phase counter

module usx_frame_timer (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       ul_in_frame,
  output logic       frame_strobe,
  output logic       frame_sampled,
  output logic [3:0] frame_phase,
  output logic       frame_locked,
  output logic       frame_realign,
  output logic       decide
);

  localparam logic [3:0] LAST_PHASE = 4'd8;
  localparam logic [3:0] DECIDE_PHASE = 4'd7;

  // Count the phase, restarting at every strobe
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_phase   <= '0;
      frame_sampled <= 1'b0;
      frame_locked  <= 1'b0;
    end else if (ul_in_frame) begin
      frame_phase   <= '0;
      frame_sampled <= 1'b1;
      frame_locked  <= 1'b1;
    end else if (frame_phase == LAST_PHASE) begin
      frame_phase   <= '0;
      frame_sampled <= 1'b0;
    end else begin
      frame_phase <= frame_phase + 4'd1;
    end
  end

  // Mark strobes, realigns and squelch decisions
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_strobe  <= 1'b0;
      frame_realign <= 1'b0;
      decide        <= 1'b0;
    end else begin
      frame_strobe  <= ul_in_frame;
      frame_realign <= ul_in_frame && frame_locked && frame_phase != LAST_PHASE;
      decide        <= frame_locked && !ul_in_frame && frame_phase == DECIDE_PHASE - 4'd1;
    end
  end

endmodule
