// Squelch loop

module usx_squelch (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         decide,
  input  logic         squelch_enable,
  input  logic [7:0]   ramp_step,
  input  logic [255:0] input_power,
  input  logic [255:0] instant_power,
  input  logic [127:0] sector_power,
  input  logic [255:0] mute_threshold,
  input  logic [255:0] unmute_threshold,
  input  logic [127:0] sector_target,
  input  logic [31:0]  input_sector_map,
  output logic [71:0]  squelch_factor,
  output logic [7:0]   squelch_muted,
  output logic [7:0]   input_strong
);

  localparam logic [8:0] FULL_SCALE = 9'd256;

  logic [3:0]  sector_noisy;
  logic [7:0]  input_active;
  logic [7:0]  input_idle;
  logic [7:0]  input_noisy;
  logic [7:0]  muted_next;
  logic [71:0] factor_next;
  logic [7:0]  strong_next;

  // Judge the sectors
  for (genvar k = 0; k < 4; k++) begin : g_sector
    assign sector_noisy[k] = sector_power[32*k +: 32] > sector_target[32*k +: 32];
  end

  // Judge each input and ramp its factor
  for (genvar i = 0; i < 8; i++) begin : g_input
    logic [8:0] factor;
    logic [9:0] raised;
    logic [8:0] lowered;

    assign input_active[i] = input_power[32*i +: 32] >= unmute_threshold[32*i +: 32];
    assign input_idle[i]   = input_power[32*i +: 32] < mute_threshold[32*i +: 32];
    assign input_noisy[i]  = |(input_sector_map[4*i +: 4] & sector_noisy);

    // Compare the latest sample's power with four times the unmute threshold
    assign strong_next[i] = {2'b00, instant_power[32*i +: 32]} > {unmute_threshold[32*i +: 32], 2'b00};

    assign muted_next[i] = input_active[i] ? 1'b0
                         : (input_idle[i] && input_noisy[i]) ? 1'b1
                         : squelch_muted[i];

    assign factor  = squelch_factor[9*i +: 9];
    assign raised  = {1'b0, factor} + {2'b00, ramp_step};
    assign lowered = (factor > {1'b0, ramp_step}) ? factor - {1'b0, ramp_step} : 9'd0;

    assign factor_next[9*i +: 9] = muted_next[i] ? lowered
                                 : (raised >= {1'b0, FULL_SCALE}) ? FULL_SCALE
                                 : raised[8:0];
  end

  // Factor and mute registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      squelch_factor <= {8{FULL_SCALE}};
      squelch_muted  <= '0;
    end else if (!squelch_enable) begin
      squelch_factor <= {8{FULL_SCALE}};
      squelch_muted  <= '0;
    end else if (decide) begin
      squelch_factor <= factor_next;
      squelch_muted  <= muted_next;
    end
  end

  // Strong-input flags, live in every state of the loop
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_strong <= '0;
    end else begin
      input_strong <= strong_next;
    end
  end

endmodule
