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

  // Job state
  logic [3:1] input_phase;
  logic       sector_waiting;
  logic       sector_second;
  logic [3:0] sector_mask;

  // Squarer turns
  logic       input_turn;
  logic [3:0] input_select;
  logic       sector_arrival;
  logic       sector_first_turn;
  logic       sector_second_turn;
  logic [3:0] sector_turn_mask;

  // Partial squares of both pairs
  logic [3:0]  part_input_slot;
  logic [1:0]  part_sector_slot [2];
  logic [15:0] high_i  [2];
  logic [16:0] cross_i [2];
  logic [15:0] low_i   [2];
  logic [15:0] high_q  [2];
  logic [16:0] cross_q [2];
  logic [15:0] low_q   [2];
  logic [31:0] previous [2];

  // Estimator update
  logic [31:0] power    [2];
  logic [31:0] estimate [2];

  // Inputs go first, two per cycle from the strobe cycle on. A strobe during
  // a running job restarts it, so the inputs whose turn had not come, and for
  // a strobe in the very next cycle all inputs, miss the earlier sample. A
  // sector job takes the two cycles that follow the inputs. With a strobe in
  // every frame this updates P_in by E5 and P_sec by E7.
  assign input_turn      = capture_strobe || |input_phase;
  assign input_select[0] = capture_strobe;
  assign input_select[1] = input_phase[1] && !capture_strobe;
  assign input_select[2] = input_phase[2] && !capture_strobe;
  assign input_select[3] = input_phase[3] && !capture_strobe;

  assign sector_arrival     = |sector_valid;
  assign sector_first_turn  = (sector_arrival || (sector_waiting && !sector_second)) && !input_turn;
  assign sector_second_turn = sector_waiting && sector_second && !sector_arrival && !input_turn;
  assign sector_turn_mask   = sector_arrival ? sector_valid : sector_mask;

  // Advance the jobs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_phase    <= '0;
      sector_waiting <= 1'b0;
      sector_second  <= 1'b0;
      sector_mask    <= '0;
    end else begin
      input_phase <= {input_select[2], input_select[1], input_select[0]};
      if (sector_arrival) begin
        sector_mask <= sector_valid;
      end
      if (sector_first_turn) begin
        sector_waiting <= 1'b1;
        sector_second  <= 1'b1;
      end else if (sector_second_turn) begin
        sector_waiting <= 1'b0;
        sector_second  <= 1'b0;
      end else if (sector_arrival) begin
        sector_waiting <= 1'b1;
        sector_second  <= 1'b0;
      end
    end
  end

  // Each square is split at bit 8 into two 8-bit products and their cross
  // term, x*x = high*2^16 + cross*2^9 + low, so that the operand select and
  // the multiply fit one cycle and the sum of the parts joins the estimator
  // add in the next.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [31:0]        sample;
    logic [31:0]        current;
    logic signed [7:0]  upper_i;
    logic [7:0]         lower_i;
    logic signed [7:0]  upper_q;
    logic [7:0]         lower_q;

    // Select the operand
    always_comb begin
      sample = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (input_select[slot]) begin
          sample = sample | capture_data[64*slot + 32*p +: 32];
        end
      end
      if (sector_first_turn) begin
        sample = sample | sector_data[32*p +: 32];
      end
      if (sector_second_turn) begin
        sample = sample | sector_data[64 + 32*p +: 32];
      end
    end

    // Select the estimate that the operand will update
    always_comb begin
      current = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (input_select[slot]) begin
          current = current | input_power[64*slot + 32*p +: 32];
        end
      end
      if (sector_first_turn) begin
        current = current | sector_power[32*p +: 32];
      end
      if (sector_second_turn) begin
        current = current | sector_power[64 + 32*p +: 32];
      end
    end

    assign upper_i = sample[31:24];
    assign lower_i = sample[23:16];
    assign upper_q = sample[15:8];
    assign lower_q = sample[7:0];

    // Register the partial products
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        high_i[p]           <= '0;
        cross_i[p]          <= '0;
        low_i[p]            <= '0;
        high_q[p]           <= '0;
        cross_q[p]          <= '0;
        low_q[p]            <= '0;
        previous[p]         <= '0;
        part_sector_slot[p] <= '0;
      end else begin
        high_i[p]           <= 16'(upper_i * upper_i);
        cross_i[p]          <= 17'(upper_i * $signed({1'b0, lower_i}));
        low_i[p]            <= lower_i * lower_i;
        high_q[p]           <= 16'(upper_q * upper_q);
        cross_q[p]          <= 17'(upper_q * $signed({1'b0, lower_q}));
        low_q[p]            <= lower_q * lower_q;
        previous[p]         <= current;
        part_sector_slot[p] <= {sector_second_turn && sector_turn_mask[2+p],
                                sector_first_turn && sector_turn_mask[p]};
      end
    end
  end

  // Register the input slot
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_input_slot <= '0;
    end else begin
      part_input_slot <= input_select;
    end
  end

  // Reduce three addends to a sum and a carry word
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Form p and the new estimate. Both sums are written as carry-save trees
  // with one carry-propagate add at the end, so that the area-oriented
  // mapping keeps them within the cycle.
  for (genvar p = 0; p < 2; p++) begin : g_update
    logic [31:0]       high_i_part;
    logic [31:0]       high_q_part;
    logic [31:0]       cross_i_part;
    logic [31:0]       cross_q_part;
    logic [1:0][31:0]  power_first;
    logic [1:0][31:0]  power_second;
    logic [1:0][31:0]  power_third;
    logic [1:0][31:0]  power_fourth;

    logic              low_carry;
    logic [1:0][31:0]  update_first;
    logic [1:0][31:0]  update_second;
    logic [1:0][31:0]  update_third;
    logic [1:0][31:0]  update_fourth;
    logic [1:0][31:0]  update_fifth;
    logic [1:0][31:0]  update_sixth;
    logic [1:0][31:0]  update_last;

    // Sum the parts of I*I + Q*Q
    assign high_i_part  = {high_i[p], 16'd0};
    assign high_q_part  = {high_q[p], 16'd0};
    assign cross_i_part = {{6{cross_i[p][16]}}, cross_i[p], 9'd0};
    assign cross_q_part = {{6{cross_q[p][16]}}, cross_q[p], 9'd0};
    assign power_first  = compress(high_i_part, high_q_part, cross_i_part);
    assign power_second = compress(cross_q_part, 32'(low_i[p]), 32'(low_q[p]));
    assign power_third  = compress(power_first[0], power_first[1], power_second[0]);
    assign power_fourth = compress(power_third[0], power_third[1], power_second[1]);
    assign power[p]     = power_fourth[0] + power_fourth[1];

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

  // Estimator registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_power   <= '0;
      sector_power  <= '0;
      instant_power <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (part_input_slot[slot]) begin
            input_power[64*slot + 32*p +: 32]   <= estimate[p];
            instant_power[64*slot + 32*p +: 32] <= power[p];
          end
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (part_sector_slot[p][slot]) begin
            sector_power[64*slot + 32*p +: 32] <= estimate[p];
          end
        end
      end
    end
  end

endmodule
