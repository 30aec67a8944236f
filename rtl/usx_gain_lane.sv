// Complex gain lane

module usx_gain_lane (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic [31:0]        lane_data,
  input  logic [23:0]        lane_gain,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic signed [27:0] partial_ii;
  logic signed [27:0] partial_qq;
  logic signed [27:0] partial_iq;
  logic signed [27:0] partial_qi;

  assign sample_i = lane_data[31:16];
  assign sample_q = lane_data[15:0];
  assign gain_i   = lane_gain[23:12];
  assign gain_q   = lane_gain[11:0];

  // Multiply the four terms
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_ii <= '0;
      partial_qq <= '0;
      partial_iq <= '0;
      partial_qi <= '0;
    end else begin
      partial_ii <= sample_i * gain_i;
      partial_qq <= sample_q * gain_q;
      partial_iq <= sample_i * gain_q;
      partial_qi <= sample_q * gain_i;
    end
  end

  // Combine them at full precision
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= partial_ii - partial_qq;
      product_q <= partial_iq + partial_qi;
    end
  end

endmodule
