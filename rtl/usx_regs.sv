// Register file

module usx_regs #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         axi_in_reset,
  output logic         core_in_reset,

  // Address bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic         wr_toggle,
  input  logic [11:0]  wr_addr,
  input  logic [31:0]  wr_data,
  input  logic         wr_strb_full,
  input  logic         rd_toggle,
  input  logic [11:0]  rd_addr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         wr_resp_toggle,
  output logic         wr_resp_err,
  output logic         rd_resp_toggle,
  output logic         rd_resp_err,
  output logic [31:0]  rd_resp_data,

  output logic         table_write,
  output logic [4:0]   table_entry,
  output logic         table_word,
  output logic [31:0]  table_wdata,
  output logic [4:0]   table_read_entry,
  output logic         table_read_word,
  output logic         table_read_active,
  input  logic [31:0]  table_read_data,
  output logic         commit_request,
  input  logic         commit_done,
  input  logic         commit_refused,
  input  logic         commit_pending,

  input  logic         frame_locked,
  input  logic         frame_realign,

  output logic         squelch_enable,
  output logic [7:0]   ramp_step,
  output logic [255:0] mute_threshold,
  output logic [255:0] unmute_threshold,
  output logic [127:0] sector_target,
  input  logic [71:0]  squelch_factor,
  input  logic [7:0]   squelch_muted,
  input  logic [7:0]   input_strong,
  input  logic [255:0] input_power,
  input  logic [127:0] sector_power
);

  localparam logic [31:0] ID_VALUE     = 32'h5553_5841;
  localparam logic [31:0] CONFIG_VALUE = {13'd0, 3'd4, 4'd0, 4'd8, 5'd0, 3'(LANES)};

  // Request copies
  logic write_copy;
  logic read_copy;
  logic requests_blocked;
  logic write_pulse;
  logic read_pulse;

  // Registered requests
  logic        write_go;
  logic [11:2] write_addr_q;
  logic [31:0] write_data_q;
  logic        write_full_q;
  logic        read_go;
  logic [11:2] read_addr_q;

  // Write decode
  logic       write_enable;
  logic       write_low_page;
  logic       write_ctrl;
  logic       write_status;
  logic       write_commit;
  logic       write_mute;
  logic       write_unmute;
  logic       write_target;
  logic       write_shadow;
  logic       lane_present;

  // Status and commit
  logic realign_seen;
  logic commit_refused_seen;
  logic commit_wait;

  // Read decode
  logic        read_from_table;
  logic [2:0]  read_index;
  logic [31:0] local_word;

  // Core reset flag, which stays set for one cycle after release
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // The copies have no reset and follow the toggles on every edge, so a
  // reset of either domain alone can neither create nor replay a request.
  // A toggle that axi reset turns back changes together with axi_in_reset,
  // which blocks the pulse.
  always_ff @(posedge clk) begin
    write_copy <= wr_toggle;
    read_copy  <= rd_toggle;
  end

  assign requests_blocked = core_in_reset || axi_in_reset;
  assign write_pulse      = (wr_toggle ^ write_copy) && !requests_blocked;
  assign read_pulse       = (rd_toggle ^ read_copy) && !requests_blocked;

  // Register each request and its fields, which the AXI side holds stable
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_go     <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
      write_full_q <= 1'b0;
      read_go      <= 1'b0;
      read_addr_q  <= '0;
    end else begin
      write_go     <= write_pulse;
      write_addr_q <= wr_addr[11:2];
      write_data_q <= wr_data;
      write_full_q <= wr_strb_full;
      read_go      <= read_pulse;
      read_addr_q  <= rd_addr[11:2];
    end
  end

  // Write decode
  assign write_enable   = write_go && write_full_q;
  assign write_low_page = write_addr_q[11:8] == 4'h0;
  assign write_ctrl     = write_low_page && write_addr_q[7:2] == 6'h02;
  assign write_status   = write_low_page && write_addr_q[7:2] == 6'h03;
  assign write_commit   = write_low_page && write_addr_q[7:2] == 6'h04;
  assign write_mute     = write_low_page && write_addr_q[7:5] == 3'b100;
  assign write_unmute   = write_low_page && write_addr_q[7:5] == 3'b101;
  assign write_target   = write_low_page && write_addr_q[7:4] == 4'b1101;
  assign write_shadow   = write_addr_q[11:8] == 4'h2;
  assign lane_present   = 32'(write_addr_q[4:3]) < LANES;

  // Configuration
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      squelch_enable   <= 1'b0;
      ramp_step        <= 8'd8;
      mute_threshold   <= '0;
      unmute_threshold <= '0;
      sector_target    <= '1;
    end else if (write_enable) begin
      if (write_ctrl) begin
        squelch_enable <= write_data_q[0];
        ramp_step      <= write_data_q[15:8];
      end
      for (int i = 0; i < 8; i++) begin
        if (write_mute && write_addr_q[4:2] == 3'(i)) begin
          mute_threshold[32*i +: 32] <= write_data_q;
        end
        if (write_unmute && write_addr_q[4:2] == 3'(i)) begin
          unmute_threshold[32*i +: 32] <= write_data_q;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (write_target && write_addr_q[3:2] == 2'(k)) begin
          sector_target[32*k +: 32] <= write_data_q;
        end
      end
    end
  end

  // Status bits, where a hardware set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      realign_seen        <= 1'b0;
      commit_refused_seen <= 1'b0;
    end else begin
      if (frame_realign) begin
        realign_seen <= 1'b1;
      end else if (write_enable && write_status && write_data_q[0]) begin
        realign_seen <= 1'b0;
      end
      if (commit_done && commit_refused) begin
        commit_refused_seen <= 1'b1;
      end else if (write_enable && write_status && write_data_q[1]) begin
        commit_refused_seen <= 1'b0;
      end
    end
  end

  // Shadow table port. The fields come straight from the request registers,
  // which still hold them for the table write a cycle later because the next
  // write cannot arrive before this one is answered.
  assign table_entry = write_addr_q[7:3];
  assign table_word  = write_addr_q[2];
  assign table_wdata = write_data_q;

  // Table writes and commit requests
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_write    <= 1'b0;
      commit_request <= 1'b0;
      commit_wait    <= 1'b0;
    end else begin
      table_write    <= write_enable && write_shadow && lane_present;
      commit_request <= write_enable && write_commit;
      // A commit waits from the cycle in which the route sequencer sees its
      // request, so only a copy decided from then on answers it. A copy decided
      // at the edge that registers the request served an earlier commit.
      // A commit whose write was cut off by axi reset is still carried out,
      // but its response is dropped so that it cannot answer a later write.
      if (commit_request) begin
        commit_wait <= 1'b1;
      end else if (commit_done || axi_in_reset) begin
        commit_wait <= 1'b0;
      end
    end
  end

  // Write responses
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_resp_toggle <= 1'b0;
      wr_resp_err    <= 1'b0;
    end else if (write_go && !(write_enable && write_commit)) begin
      wr_resp_toggle <= !wr_resp_toggle;
      wr_resp_err    <= !write_full_q;
    end else if (commit_wait && commit_done) begin
      wr_resp_toggle <= !wr_resp_toggle;
      wr_resp_err    <= commit_refused;
    end
  end

  // Table read select
  assign table_read_entry  = read_addr_q[7:3];
  assign table_read_word   = read_addr_q[2];
  assign table_read_active = read_addr_q[8];
  assign read_from_table   = read_addr_q[11:9] == 3'b001;
  assign read_index        = read_addr_q[4:2];

  // Local read mux
  always_comb begin
    local_word = '0;
    if (read_addr_q[11:8] == 4'h0) begin
      case (read_addr_q[7:5])
        3'b000: begin
          case (read_index)
            3'd0:    local_word = ID_VALUE;
            3'd1:    local_word = CONFIG_VALUE;
            3'd2:    local_word = {16'd0, ramp_step, 7'd0, squelch_enable};
            3'd3:    local_word = {22'd0, commit_pending, frame_locked, 6'd0, commit_refused_seen, realign_seen};
            3'd6:    local_word = {24'd0, input_strong};
            default: local_word = '0;
          endcase
        end
        3'b010:  local_word = {15'd0, squelch_muted[read_index], 7'd0, squelch_factor[9*read_index +: 9]};
        3'b011:  local_word = input_power[32*read_index +: 32];
        3'b100:  local_word = mute_threshold[32*read_index +: 32];
        3'b101:  local_word = unmute_threshold[32*read_index +: 32];
        3'b110:  local_word = read_index[2] ? sector_target[32*read_index[1:0] +: 32] : sector_power[32*read_index[1:0] +: 32];
        default: local_word = '0;
      endcase
    end
  end

  // Read responses, sampled before any write of the same cycle lands
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_resp_toggle <= 1'b0;
      rd_resp_data   <= '0;
    end else if (read_go) begin
      rd_resp_toggle <= !rd_resp_toggle;
      rd_resp_data   <= read_from_table ? table_read_data : local_word;
    end
  end

  // Every read of the map is answered with OKAY
  assign rd_resp_err = 1'b0;

endmodule
