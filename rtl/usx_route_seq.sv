// Route tables and slot sequencer

module usx_route_seq #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   frame_strobe,
  input  logic                   frame_sampled,
  input  logic [3:0]             frame_phase,
  input  logic                   frame_locked,

  input  logic                   table_write,
  input  logic [4:0]             table_entry,
  input  logic                   table_word,
  // Bits outside the route and gain fields are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            table_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]             table_read_entry,
  input  logic                   table_read_word,
  input  logic                   table_read_active,
  output logic [31:0]            table_read_data,

  input  logic                   commit_request,
  output logic                   commit_done,
  output logic                   commit_refused,
  output logic                   commit_pending,

  output logic [31:0]            input_sector_map,

  output logic                   issue_write,
  output logic [LANES-1:0]       issue_enable,
  output logic [LANES-1:0][2:0]  issue_input,
  output logic [LANES-1:0][7:0]  issue_delay,
  output logic [LANES-1:0][1:0]  issue_sector,
  output logic [LANES-1:0][23:0] issue_gain,
  output logic                   issue_last
);

  localparam int SLOTS = 8;
  localparam logic [3:0] LAST_SLOT_PHASE = 4'd7;

  // Table contents, indexed [slot][lane]
  logic        shadow_enable [SLOTS][LANES];
  logic [1:0]  shadow_sector [SLOTS][LANES];
  logic [2:0]  shadow_input  [SLOTS][LANES];
  logic [7:0]  shadow_delay  [SLOTS][LANES];
  logic [23:0] shadow_gain   [SLOTS][LANES];
  logic        active_enable [SLOTS][LANES];
  logic [1:0]  active_sector [SLOTS][LANES];
  logic [2:0]  active_input  [SLOTS][LANES];
  logic [7:0]  active_delay  [SLOTS][LANES];
  logic [23:0] active_gain   [SLOTS][LANES];

  // Commit control
  logic                   commit_conflict;
  logic                   commit_waiting;
  logic                   commit_boundary;
  logic                   commit_go;
  logic                   commit_copy;

  // Readback
  logic [2:0]             readback_slot;
  logic [1:0]             readback_lane;
  logic                   readback_present;
  logic                   readback_enable;
  logic [1:0]             readback_sector;
  logic [2:0]             readback_input;
  logic [7:0]             readback_delay;
  logic [23:0]            readback_gain;

  // Slot register
  logic [2:0]             read_slot;
  logic                   slot_read;
  logic [LANES-1:0]       slot_enable;
  logic [LANES-1:0][2:0]  slot_input;
  logic [LANES-1:0][7:0]  slot_delay;
  logic [LANES-1:0][1:0]  slot_sector;
  logic [LANES-1:0][23:0] slot_gain;
  logic                   slot_last;

  // Table entries, e = 4 * slot + lane
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic active_clk;

    usx_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (commit_copy),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam logic [4:0] ENTRY = 5'(4 * slot + lane);

      logic        route_clk;
      logic        gain_clk;
      logic        shadow_enable_q;
      logic [1:0]  shadow_sector_q;
      logic [2:0]  shadow_input_q;
      logic [7:0]  shadow_delay_q;
      logic [23:0] shadow_gain_q;
      logic        active_enable_q;
      logic [1:0]  active_sector_q;
      logic [2:0]  active_input_q;
      logic [7:0]  active_delay_q;
      logic [23:0] active_gain_q;

      usx_clock_gate u_route_gate (
        .clk         (clk),
        .enable      (table_write && table_entry == ENTRY && !table_word),
        .test_enable (scan_en),
        .gated_clk   (route_clk)
      );

      usx_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (table_write && table_entry == ENTRY && table_word),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
      );

      // Write the shadow route word
      always_ff @(posedge route_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          shadow_enable_q <= 1'b0;
          shadow_sector_q <= '0;
          shadow_input_q  <= '0;
          shadow_delay_q  <= '0;
        end else begin
          shadow_enable_q <= table_wdata[31];
          shadow_sector_q <= table_wdata[13:12];
          shadow_input_q  <= table_wdata[10:8];
          shadow_delay_q  <= table_wdata[7:0];
        end
      end

      // Write the shadow gain word
      always_ff @(posedge gain_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          shadow_gain_q <= '0;
        end else begin
          shadow_gain_q <= {table_wdata[27:16], table_wdata[11:0]};
        end
      end

      // Copy the entry at commit
      always_ff @(posedge active_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          active_enable_q <= 1'b0;
          active_sector_q <= '0;
          active_input_q  <= '0;
          active_delay_q  <= '0;
          active_gain_q   <= '0;
        end else begin
          active_enable_q <= shadow_enable_q;
          active_sector_q <= shadow_sector_q;
          active_input_q  <= shadow_input_q;
          active_delay_q  <= shadow_delay_q;
          active_gain_q   <= shadow_gain_q;
        end
      end

      assign shadow_enable[slot][lane] = shadow_enable_q;
      assign shadow_sector[slot][lane] = shadow_sector_q;
      assign shadow_input[slot][lane]  = shadow_input_q;
      assign shadow_delay[slot][lane]  = shadow_delay_q;
      assign shadow_gain[slot][lane]   = shadow_gain_q;
      assign active_enable[slot][lane] = active_enable_q;
      assign active_sector[slot][lane] = active_sector_q;
      assign active_input[slot][lane]  = active_input_q;
      assign active_delay[slot][lane]  = active_delay_q;
      assign active_gain[slot][lane]   = active_gain_q;
    end
  end

  // Read back one table word
  assign readback_slot    = table_read_entry[4:2];
  assign readback_lane    = table_read_entry[1:0];
  assign readback_present = 32'(readback_lane) < LANES;

  always_comb begin
    readback_enable = 1'b0;
    readback_sector = '0;
    readback_input  = '0;
    readback_delay  = '0;
    readback_gain   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (readback_lane == 2'(lane)) begin
        readback_enable = table_read_active ? active_enable[readback_slot][lane] : shadow_enable[readback_slot][lane];
        readback_sector = table_read_active ? active_sector[readback_slot][lane] : shadow_sector[readback_slot][lane];
        readback_input  = table_read_active ? active_input[readback_slot][lane] : shadow_input[readback_slot][lane];
        readback_delay  = table_read_active ? active_delay[readback_slot][lane] : shadow_delay[readback_slot][lane];
        readback_gain   = table_read_active ? active_gain[readback_slot][lane] : shadow_gain[readback_slot][lane];
      end
    end
  end

  always_comb begin
    table_read_data = '0;
    if (readback_present) begin
      if (table_read_word) begin
        table_read_data[27:16] = readback_gain[23:12];
        table_read_data[11:0]  = readback_gain[11:0];
      end else begin
        table_read_data[31]    = readback_enable;
        table_read_data[13:12] = readback_sector;
        table_read_data[10:8]  = readback_input;
        table_read_data[7:0]   = readback_delay;
      end
    end
  end

  // Map inputs to the sectors they feed
  always_comb begin
    for (int source = 0; source < 8; source++) begin
      for (int sector = 0; sector < 4; sector++) begin
        input_sector_map[4 * source + sector] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            input_sector_map[4 * source + sector] = input_sector_map[4 * source + sector]
                | (active_enable[slot][lane] && active_input[slot][lane] == 3'(source)
                   && active_sector[slot][lane] == 2'(sector));
          end
        end
      end
    end
  end

  // Look for two enabled lanes of a slot on one input
  always_comb begin
    commit_conflict = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int first = 0; first < LANES; first++) begin
        for (int second = 0; second < LANES; second++) begin
          if (first < second && shadow_enable[slot][first] && shadow_enable[slot][second]
              && shadow_input[slot][first] == shadow_input[slot][second]) begin
            commit_conflict = 1'b1;
          end
        end
      end
    end
  end

  // Decide the commit at the boundary after the last slot read, or at once while unlocked
  assign commit_waiting  = commit_request || commit_pending;
  assign commit_boundary = !frame_locked || frame_phase == LAST_SLOT_PHASE;
  assign commit_go       = commit_waiting && commit_boundary;
  assign commit_copy     = commit_go && !commit_conflict;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_pending <= 1'b0;
      commit_done    <= 1'b0;
      commit_refused <= 1'b0;
    end else begin
      commit_pending <= commit_waiting && !commit_boundary;
      commit_done    <= commit_go;
      commit_refused <= commit_go && commit_conflict;
    end
  end

  // Read the active entries of the current slot
  assign read_slot = frame_phase[2:0];
  assign slot_read = frame_sampled && frame_phase <= LAST_SLOT_PHASE;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_enable <= '0;
      slot_input  <= '0;
      slot_delay  <= '0;
      slot_sector <= '0;
      slot_gain   <= '0;
      slot_last   <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_enable[lane] <= slot_read && active_enable[read_slot][lane];
        slot_input[lane]  <= active_input[read_slot][lane];
        slot_delay[lane]  <= active_delay[read_slot][lane];
        slot_sector[lane] <= active_sector[read_slot][lane];
        slot_gain[lane]   <= active_gain[read_slot][lane];
      end
      slot_last <= slot_read && frame_phase == LAST_SLOT_PHASE;
    end
  end

  // Issue the slot to the column. A strobe drops the frame in flight, so it
  // cancels that frame's last-slot mark. The slot itself falls on the new
  // frame's write slot, whose accumulator clear discards its product.
  assign issue_write  = frame_strobe;
  assign issue_enable = slot_enable;
  assign issue_input  = slot_input;
  assign issue_delay  = slot_delay;
  assign issue_sector = slot_sector;
  assign issue_gain   = slot_gain;
  assign issue_last   = slot_last && !frame_strobe;

endmodule
