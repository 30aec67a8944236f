// Sector summer

module usx_sector_sum #(
  parameter int         LANES  = 3,
  parameter logic [1:0] SECTOR = 2'd0
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0][28:0] product_i,
  input  logic [LANES-1:0][28:0] product_q,
  input  logic [LANES-1:0][1:0]  product_sector,
  input  logic                   sum_clear,
  input  logic                   sum_last,
  output logic                   out_valid,
  output logic [31:0]            out_data
);

  localparam int TREE_WIDTH = (LANES > 2) ? 31 : 30;

  logic signed [TREE_WIDTH-1:0] tree_sum_i;
  logic signed [TREE_WIDTH-1:0] tree_sum_q;
  logic signed [TREE_WIDTH-1:0] tree_i;
  logic signed [TREE_WIDTH-1:0] tree_q;
  logic                         tree_clear;
  logic                         tree_last;
  logic signed [35:0]           clear_value;
  logic signed [35:0]           accumulator_i;
  logic signed [35:0]           accumulator_q;
  logic                         accumulator_last;
  logic [15:0]                  saturated_i;
  logic [15:0]                  saturated_q;
  logic                         saturated_valid;
  logic                         out_clk;

  // Clamp to 16 bits
  function automatic logic [15:0] saturate(input logic signed [25:0] value);
    if (value[25:15] == {11{value[25]}}) begin
      return value[15:0];
    end else if (value[25]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // Add the products routed to this sector
  always_comb begin
    tree_sum_i = '0;
    tree_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tree_sum_i = tree_sum_i + (product_sector[lane] == SECTOR ? TREE_WIDTH'(signed'(product_i[lane])) : '0);
      tree_sum_q = tree_sum_q + (product_sector[lane] == SECTOR ? TREE_WIDTH'(signed'(product_q[lane])) : '0);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tree_i     <= '0;
      tree_q     <= '0;
      tree_clear <= 1'b0;
      tree_last  <= 1'b0;
    end else begin
      tree_i     <= tree_sum_i;
      tree_q     <= tree_sum_q;
      tree_clear <= sum_clear;
      tree_last  <= sum_last;
    end
  end

  // Keep the clear value a signal of its own, so that round half to even
  // can load 512 here in place of zero
  assign clear_value = '0;

  // Accumulate, or clear in the write-slot bubble
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator_i    <= '0;
      accumulator_q    <= '0;
      accumulator_last <= 1'b0;
    end else begin
      accumulator_i    <= tree_clear ? clear_value : accumulator_i + 36'(tree_i);
      accumulator_q    <= tree_clear ? clear_value : accumulator_q + 36'(tree_q);
      accumulator_last <= tree_last;
    end
  end

  // Truncate and saturate
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saturated_i     <= '0;
      saturated_q     <= '0;
      saturated_valid <= 1'b0;
    end else begin
      saturated_i     <= saturate(26'(accumulator_i >>> 10));
      saturated_q     <= saturate(26'(accumulator_q >>> 10));
      saturated_valid <= accumulator_last;
    end
  end

  // Register the output, holding it between samples
  usx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (saturated_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {saturated_i, saturated_q};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= saturated_valid;
    end
  end

endmodule
