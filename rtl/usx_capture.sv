// Input capture and squelch scaling

module usx_capture (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ul_in_frame,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic [8:0]  squelch_factor,
  output logic [31:0] capture_data,
  output logic [31:0] write_data
);

  logic               capture_clk;
  logic [8:0]         factor;
  logic signed [24:0] scaled_i;
  logic signed [24:0] scaled_q;
  logic [31:0]        scaled_data;

  usx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ul_in_frame),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture the sample at the strobe, zero without valid
  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= sample_valid ? sample_data : '0;
    end
  end

  // Copy the factor beside the multiplier. The squelch loop sits far west, so
  // its wire gets a cycle of its own; the factor changes at E8 and is used
  // from E0 of the next frame, so the copy is never late.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      factor <= 9'd256;
    end else begin
      factor <= squelch_factor;
    end
  end

  // Scale by the squelch factor. The factor never exceeds 256, so the shifted
  // product always fits 16 bits.
  assign scaled_i = signed'(capture_data[31:16]) * signed'({1'b0, factor});
  assign scaled_q = signed'(capture_data[15:0]) * signed'({1'b0, factor});

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scaled_data <= '0;
    end else begin
      scaled_data <= {16'(scaled_i >>> 8), 16'(scaled_q >>> 8)};
    end
  end

  // Register the write data at the SRAM
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= scaled_data;
    end
  end

endmodule
