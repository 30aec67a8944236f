// Alignment buffer

module usx_align_buffer #(
  parameter logic [2:0] INDEX = 3'd0,
  parameter int         LANES = 3
) (
  input  logic                  clk,
  input  logic                  core_rst_n,

  input  logic                  column_write,
  input  logic [LANES-1:0]      column_enable,
  input  logic [LANES-1:0][2:0] column_input,
  input  logic [LANES-1:0][7:0] column_delay,

  input  logic [31:0]           write_data,
  output logic [31:0]           read_data,
  output logic [LANES-1:0]      read_select
);

  // Write side
  logic [7:0]             write_pointer;
  logic [8:0]             fill_count;

  // Read decode
  logic [LANES-1:0]       lane_hit;
  logic [7:0]             hit_delay;
  logic                   within_fill;
  logic                   read_request;

  // SRAM controls and lane select
  logic                   memory_enable;
  logic                   write_enable;
  logic                   read_enable;
  logic [7:0]             address;
  logic [LANES-1:0]       select_address;
  logic [LANES-1:0]       select_access;
  logic [31:0]            sram_read_data;

  // Find the lane that reads this buffer
  always_comb begin
    lane_hit  = '0;
    hit_delay = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] = column_enable[lane] && column_input[lane] == INDEX;
      hit_delay      = hit_delay | (column_delay[lane] & {8{lane_hit[lane]}});
    end
  end

  // Read only samples written since reset
  assign within_fill  = {1'b0, hit_delay} < fill_count;
  assign read_request = |lane_hit && within_fill;

  // Advance the write pointer and fill count. The pointer holds the address of
  // the newest sample and resets to 255, so the first sample lands at 0.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 8'hff;
      fill_count    <= '0;
    end else if (column_write) begin
      write_pointer <= write_pointer + 8'd1;
      if (!fill_count[8]) begin
        fill_count <= fill_count + 9'd1;
      end
    end
  end

  // Register the SRAM controls in the channel
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_enable  <= 1'b0;
      write_enable   <= 1'b0;
      read_enable    <= 1'b0;
      address        <= '0;
      select_address <= '0;
    end else begin
      memory_enable  <= column_write || read_request;
      write_enable   <= column_write;
      read_enable    <= read_request;
      address        <= column_write ? write_pointer + 8'd1 : write_pointer - hit_delay;
      select_address <= within_fill ? lane_hit : '0;
    end
  end

  usx_sram_256x32 u_sram (
    .clk           (clk),
    .memory_enable (memory_enable),
    .write_enable  (write_enable),
    .read_enable   (read_enable),
    .address       (address),
    .write_data    (write_data),
    .read_data     (sram_read_data)
  );

  // Register the read data at the SRAM pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_read_data;
    end
  end

  // Align the lane select with the read data
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_access <= '0;
      read_select   <= '0;
    end else begin
      select_access <= select_address;
      read_select   <= select_access;
    end
  end

endmodule
