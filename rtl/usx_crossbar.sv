// Read crossbar and slot pipeline

module usx_crossbar #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   core_rst_n,

  input  logic                   issue_write,
  input  logic [LANES-1:0]       issue_enable,
  input  logic [LANES-1:0][2:0]  issue_input,
  input  logic [LANES-1:0][7:0]  issue_delay,
  input  logic [LANES-1:0][1:0]  issue_sector,
  input  logic [LANES-1:0][23:0] issue_gain,
  input  logic                   issue_last,

  output logic                   column_write,
  output logic [LANES-1:0]       column_enable,
  output logic [LANES-1:0][2:0]  column_input,
  output logic [LANES-1:0][7:0]  column_delay,

  input  logic [7:0][31:0]       buffer_data,
  input  logic [7:0][LANES-1:0]  buffer_select,

  output logic [LANES-1:0][31:0] lane_data,
  output logic [LANES-1:0][23:0] lane_gain,
  output logic [LANES-1:0][1:0]  product_sector,
  output logic                   sum_clear,
  output logic                   sum_last
);

  localparam int BUFFERS = 8;

  // Stages counted from the column register. The gain meets the lane data,
  // and the sector and frame marks meet the gain lane products.
  localparam int GAIN_STAGES = 5;
  localparam int MARK_STAGES = 7;

  // The clear mark starts as the column write flag, so its first stage is
  // column_write itself
  logic [GAIN_STAGES-1:0][LANES-1:0][23:0] gain_pipe;
  logic [MARK_STAGES-1:0][LANES-1:0][1:0]  sector_pipe;
  logic [MARK_STAGES-1:1]                  clear_pipe;
  logic [MARK_STAGES-1:0]                  last_pipe;
  logic [LANES-1:0]                        buffer_lanes;
  logic [LANES-1:0][31:0]                  lane_bus;

  // Register the slot at the column
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_write  <= 1'b0;
      column_enable <= '0;
      column_input  <= '0;
      column_delay  <= '0;
    end else begin
      column_write  <= issue_write;
      column_enable <= issue_enable;
      column_input  <= issue_input;
      column_delay  <= issue_delay;
    end
  end

  // Carry gain, sector and frame marks beside the samples
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gain_pipe   <= '0;
      sector_pipe <= '0;
      clear_pipe  <= '0;
      last_pipe   <= '0;
    end else begin
      gain_pipe   <= {gain_pipe[GAIN_STAGES-2:0], issue_gain};
      sector_pipe <= {sector_pipe[MARK_STAGES-2:0], issue_sector};
      clear_pipe  <= {clear_pipe[MARK_STAGES-2:1], column_write};
      last_pipe   <= {last_pipe[MARK_STAGES-2:0], issue_last};
    end
  end

  // Merge the buffers onto the lane buses
  always_comb begin
    lane_bus = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      buffer_lanes = buffer_select[buffer];
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bus[lane] = lane_bus[lane] | (buffer_data[buffer] & {32{buffer_lanes[lane]}});
      end
    end
  end

  // Register the lane buses at the middle of the column
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_data <= '0;
    end else begin
      lane_data <= lane_bus;
    end
  end

  assign lane_gain      = gain_pipe[GAIN_STAGES-1];
  assign product_sector = sector_pipe[MARK_STAGES-1];
  assign sum_clear      = clear_pipe[MARK_STAGES-1];
  assign sum_last       = last_pipe[MARK_STAGES-1];

endmodule
