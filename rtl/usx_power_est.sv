// Noise-power estimators

module usx_power_est (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         capture_strobe,
  input  logic [255:0] capture_data,
  input  logic [3:0]   sector_valid,
  input  logic [127:0] sector_data,
  output logic [255:0] input_power,
  output logic [127:0] sector_power,
  output logic [255:0] instant_power
);

  // Pairs 0 and 1 take the even and odd inputs, pair 2 the sectors
  localparam int PAIRS = 3;
  localparam int SECTOR_PAIR = 2;

  // Turn state
  logic [3:1] input_phase;
  logic [3:0] input_turn;
  logic       sector_arrival;
  logic [3:1] sector_phase;
  logic [3:1] sector_mask;
  logic [3:0] sector_turn;

  // Select stage
  logic [3:0]  select_slot     [PAIRS];
  logic [31:0] select_sample   [PAIRS];
  logic [31:0] select_estimate [PAIRS];

  // Operand registers
  logic [3:0]  operand_slot     [PAIRS];
  logic [31:0] operand          [PAIRS];
  logic [31:0] operand_estimate [PAIRS];

  // Partial squares
  logic [3:0]  part_slot [PAIRS];
  logic [15:0] high_i    [PAIRS];
  logic [16:0] cross_i   [PAIRS];
  logic [15:0] low_i     [PAIRS];
  logic [15:0] high_q    [PAIRS];
  logic [16:0] cross_q   [PAIRS];
  logic [15:0] low_q     [PAIRS];
  logic [31:0] previous  [PAIRS];

  // Update results
  logic [31:0] power    [SECTOR_PAIR];
  logic [31:0] estimate [PAIRS];

  // Input turns, one pair of inputs per cycle from the strobe cycle on. A new
  // strobe overwrites the captured sample, so it ends the earlier sample's job
  // and its own inputs 0 and 1 take the turn.
  assign input_turn[0] = capture_strobe;
  assign input_turn[1] = input_phase[1] && !capture_strobe;
  assign input_turn[2] = input_phase[2] && !capture_strobe;
  assign input_turn[3] = input_phase[3] && !capture_strobe;

  // Sector turns, one sector per cycle from the output cycle on
  assign sector_arrival = |sector_valid;
  assign sector_turn[0] = sector_valid[0];
  assign sector_turn[1] = sector_phase[1] && sector_mask[1] && !sector_arrival;
  assign sector_turn[2] = sector_phase[2] && sector_mask[2] && !sector_arrival;
  assign sector_turn[3] = sector_phase[3] && sector_mask[3] && !sector_arrival;

  // Advance the turns
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_phase  <= '0;
      sector_phase <= '0;
      sector_mask  <= '0;
    end else begin
      input_phase  <= input_turn[2:0];
      sector_phase <= {sector_phase[2:1] & {2{!sector_arrival}}, sector_arrival};
      if (sector_arrival) begin
        sector_mask <= sector_valid[3:1];
      end
    end
  end

  // Select the operands and the estimates they update
  for (genvar p = 0; p < SECTOR_PAIR; p++) begin : g_input_select
    assign select_slot[p] = input_turn;

    always_comb begin
      select_sample[p]   = '0;
      select_estimate[p] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (input_turn[slot]) begin
          select_sample[p]   = select_sample[p] | capture_data[64*slot + 32*p +: 32];
          select_estimate[p] = select_estimate[p] | input_power[64*slot + 32*p +: 32];
        end
      end
    end
  end

  assign select_slot[SECTOR_PAIR] = sector_turn;

  always_comb begin
    select_sample[SECTOR_PAIR]   = '0;
    select_estimate[SECTOR_PAIR] = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (sector_turn[slot]) begin
        select_sample[SECTOR_PAIR]   = select_sample[SECTOR_PAIR] | sector_data[32*slot +: 32];
        select_estimate[SECTOR_PAIR] = select_estimate[SECTOR_PAIR] | sector_power[32*slot +: 32];
      end
    end
  end

  // Each square is split at bit 8 into two 8-bit products and their cross
  // term, x*x = high*2^16 + cross*2^9 + low, and the parts are summed in the
  // estimator add of the next cycle.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic signed [7:0] upper_i;
    logic [7:0]        lower_i;
    logic signed [7:0] upper_q;
    logic [7:0]        lower_q;
    logic              select_hit;
    logic              operand_hit;

    // An estimate that is read while the update stage writes the same slot
    // takes the new value from the update stage. The check is made again one
    // stage later, so that two updates of one slot in consecutive cycles are
    // chained and neither is lost.
    assign select_hit  = |(select_slot[p] & part_slot[p]);
    assign operand_hit = |(operand_slot[p] & part_slot[p]);

    // Register the operand and its estimate
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        operand_slot[p]     <= '0;
        operand[p]          <= '0;
        operand_estimate[p] <= '0;
      end else begin
        operand_slot[p]     <= select_slot[p];
        operand[p]          <= select_sample[p];
        operand_estimate[p] <= select_hit ? estimate[p] : select_estimate[p];
      end
    end

    assign upper_i = operand[p][31:24];
    assign lower_i = operand[p][23:16];
    assign upper_q = operand[p][15:8];
    assign lower_q = operand[p][7:0];

    // Register the partial products
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_slot[p] <= '0;
        high_i[p]    <= '0;
        cross_i[p]   <= '0;
        low_i[p]     <= '0;
        high_q[p]    <= '0;
        cross_q[p]   <= '0;
        low_q[p]     <= '0;
        previous[p]  <= '0;
      end else begin
        part_slot[p] <= operand_slot[p];
        high_i[p]    <= 16'(upper_i * upper_i);
        cross_i[p]   <= 17'(upper_i * $signed({1'b0, lower_i}));
        low_i[p]     <= lower_i * lower_i;
        high_q[p]    <= 16'(upper_q * upper_q);
        cross_q[p]   <= 17'(upper_q * $signed({1'b0, lower_q}));
        low_q[p]     <= lower_q * lower_q;
        previous[p]  <= operand_hit ? estimate[p] : operand_estimate[p];
      end
    end
  end

  // Reduce three addends to a sum and a carry word
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Form the new estimate. The sum is a carry-save tree with one
  // carry-propagate add at the end, so that the area-oriented mapping keeps
  // it within the cycle.
  for (genvar p = 0; p < PAIRS; p++) begin : g_update
    logic              low_carry;
    logic [1:0][31:0]  update_first;
    logic [1:0][31:0]  update_second;
    logic [1:0][31:0]  update_third;
    logic [1:0][31:0]  update_fourth;
    logic [1:0][31:0]  update_fifth;
    logic [1:0][31:0]  update_sixth;
    logic [1:0][31:0]  update_last;

    // Shift each part by six on its own. Only the low parts hold bits below
    // 2^9, so the carry out of their six low bits is the one that p >> 6
    // needs. The estimate is previous + ~(previous >> 6) + 1 + (p >> 6),
    // and that carry and the 1 enter together as one small addend.
    assign low_carry     = 7'(low_i[p][5:0]) + 7'(low_q[p][5:0]) >= 7'd64;
    assign update_first  = compress(previous[p], ~(previous[p] >> 6), {6'd0, high_i[p], 10'd0});
    assign update_second = compress({6'd0, high_q[p], 10'd0},
                                    {{12{cross_i[p][16]}}, cross_i[p], 3'd0},
                                    {{12{cross_q[p][16]}}, cross_q[p], 3'd0});
    assign update_third  = compress({22'd0, low_i[p][15:6]}, {22'd0, low_q[p][15:6]}, {30'd0, low_carry, !low_carry});
    assign update_fourth = compress(update_first[0], update_first[1], update_second[0]);
    assign update_fifth  = compress(update_second[1], update_third[0], update_third[1]);
    assign update_sixth  = compress(update_fourth[0], update_fourth[1], update_fifth[0]);
    assign update_last   = compress(update_sixth[0], update_sixth[1], update_fifth[1]);
    assign estimate[p]   = update_last[0] + update_last[1];
  end

  // Sum I*I + Q*Q of the inputs for the instantaneous power
  for (genvar p = 0; p < SECTOR_PAIR; p++) begin : g_power
    logic [31:0]       high_i_part;
    logic [31:0]       high_q_part;
    logic [31:0]       cross_i_part;
    logic [31:0]       cross_q_part;
    logic [1:0][31:0]  power_first;
    logic [1:0][31:0]  power_second;
    logic [1:0][31:0]  power_third;
    logic [1:0][31:0]  power_fourth;

    assign high_i_part  = {high_i[p], 16'd0};
    assign high_q_part  = {high_q[p], 16'd0};
    assign cross_i_part = {{6{cross_i[p][16]}}, cross_i[p], 9'd0};
    assign cross_q_part = {{6{cross_q[p][16]}}, cross_q[p], 9'd0};
    assign power_first  = compress(high_i_part, high_q_part, cross_i_part);
    assign power_second = compress(cross_q_part, 32'(low_i[p]), 32'(low_q[p]));
    assign power_third  = compress(power_first[0], power_first[1], power_second[0]);
    assign power_fourth = compress(power_third[0], power_third[1], power_second[1]);
    assign power[p]     = power_fourth[0] + power_fourth[1];
  end

  // Estimator registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_power   <= '0;
      sector_power  <= '0;
      instant_power <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int p = 0; p < SECTOR_PAIR; p++) begin
          if (part_slot[p][slot]) begin
            input_power[64*slot + 32*p +: 32]   <= estimate[p];
            instant_power[64*slot + 32*p +: 32] <= power[p];
          end
        end
        if (part_slot[SECTOR_PAIR][slot]) begin
          sector_power[32*slot +: 32] <= estimate[SECTOR_PAIR];
        end
      end
    end
  end

endmodule
