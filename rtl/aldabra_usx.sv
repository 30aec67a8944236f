// Aldabra-USX uplink summing crossbar

module aldabra_usx #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  input  logic         ul_in_frame,
  input  logic [7:0]   ul_in_valid,
  input  logic [255:0] ul_in_data,
  output logic [3:0]   ul_out_valid,
  output logic [127:0] ul_out_data,

  input  logic [159:0] dl_in,
  output logic [159:0] dl_out,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan insertion connects the chain inputs
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int INPUTS  = 8;
  localparam int SECTORS = 4;

  // Resets
  logic core_rst_n;
  logic axi_rst_n;
  logic core_in_reset;
  logic axi_in_reset;

  // Frame timing
  logic       frame_strobe;
  logic       frame_sampled;
  logic [3:0] frame_phase;
  logic       frame_locked;
  logic       frame_realign;
  logic       decide;

  // Register requests between the clocks
  logic        wr_toggle;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic        wr_strb_full;
  logic        rd_toggle;
  logic [11:0] rd_addr;
  logic        wr_resp_toggle;
  logic        wr_resp_err;
  logic        rd_resp_toggle;
  logic        rd_resp_err;
  logic [31:0] rd_resp_data;

  // Route table access
  logic        table_write;
  logic [4:0]  table_entry;
  logic        table_word;
  logic [31:0] table_wdata;
  logic [4:0]  table_read_entry;
  logic        table_read_word;
  logic        table_read_active;
  logic [31:0] table_read_data;
  logic        commit_request;
  logic        commit_done;
  logic        commit_refused;
  logic        commit_pending;
  logic [31:0] input_sector_map;

  // Squelch
  logic         squelch_enable;
  logic [7:0]   ramp_step;
  logic [255:0] mute_threshold;
  logic [255:0] unmute_threshold;
  logic [127:0] sector_target;
  logic [71:0]  squelch_factor;
  logic [7:0]   squelch_muted;
  logic [7:0]   input_strong;
  logic [255:0] input_power;
  logic [255:0] instant_power;
  logic [127:0] sector_power;

  // Uplink datapath
  logic [255:0]                  capture_data;
  logic [INPUTS-1:0][31:0]       write_data;
  logic                          issue_write;
  logic [LANES-1:0]              issue_enable;
  logic [LANES-1:0][2:0]         issue_input;
  logic [LANES-1:0][7:0]         issue_delay;
  logic [LANES-1:0][1:0]         issue_sector;
  logic [LANES-1:0][23:0]        issue_gain;
  logic                          issue_last;
  logic                          column_write;
  logic [LANES-1:0]              column_enable;
  logic [LANES-1:0][2:0]         column_input;
  logic [LANES-1:0][7:0]         column_delay;
  logic [INPUTS-1:0][31:0]       buffer_data;
  logic [INPUTS-1:0][LANES-1:0]  buffer_select;
  logic [LANES-1:0][31:0]        lane_data;
  logic [LANES-1:0][23:0]        lane_gain;
  logic [LANES-1:0][28:0]        product_i;
  logic [LANES-1:0][28:0]        product_q;
  logic [LANES-1:0][1:0]         product_sector;
  logic                          sum_clear;
  logic                          sum_last;

  // Reset synchronizers
  usx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  usx_reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  assign axi_in_reset = !axi_rst_n;

  // AXI4-Lite slave and register file
  usx_axil_slave u_axil_slave (
    .axi_aclk       (axi_aclk),
    .axi_rst_n      (axi_rst_n),
    .core_in_reset  (core_in_reset),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .wr_toggle      (wr_toggle),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_strb_full   (wr_strb_full),
    .rd_toggle      (rd_toggle),
    .rd_addr        (rd_addr),
    .wr_resp_toggle (wr_resp_toggle),
    .wr_resp_err    (wr_resp_err),
    .rd_resp_toggle (rd_resp_toggle),
    .rd_resp_err    (rd_resp_err),
    .rd_resp_data   (rd_resp_data)
  );

  usx_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .axi_in_reset      (axi_in_reset),
    .core_in_reset     (core_in_reset),
    .wr_toggle         (wr_toggle),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_strb_full      (wr_strb_full),
    .rd_toggle         (rd_toggle),
    .rd_addr           (rd_addr),
    .wr_resp_toggle    (wr_resp_toggle),
    .wr_resp_err       (wr_resp_err),
    .rd_resp_toggle    (rd_resp_toggle),
    .rd_resp_err       (rd_resp_err),
    .rd_resp_data      (rd_resp_data),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_word        (table_word),
    .table_wdata       (table_wdata),
    .table_read_entry  (table_read_entry),
    .table_read_word   (table_read_word),
    .table_read_active (table_read_active),
    .table_read_data   (table_read_data),
    .commit_request    (commit_request),
    .commit_done       (commit_done),
    .commit_refused    (commit_refused),
    .commit_pending    (commit_pending),
    .frame_locked      (frame_locked),
    .frame_realign     (frame_realign),
    .squelch_enable    (squelch_enable),
    .ramp_step         (ramp_step),
    .mute_threshold    (mute_threshold),
    .unmute_threshold  (unmute_threshold),
    .sector_target     (sector_target),
    .squelch_factor    (squelch_factor),
    .squelch_muted     (squelch_muted),
    .input_strong      (input_strong),
    .input_power       (input_power),
    .sector_power      (sector_power)
  );

  // Frame counter
  usx_frame_timer u_frame_timer (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .ul_in_frame   (ul_in_frame),
    .frame_strobe  (frame_strobe),
    .frame_sampled (frame_sampled),
    .frame_phase   (frame_phase),
    .frame_locked  (frame_locked),
    .frame_realign (frame_realign),
    .decide        (decide)
  );

  // Capture and alignment buffer of each input
  for (genvar index = 0; index < INPUTS; index++) begin : g_input
    usx_capture u_capture (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .ul_in_frame    (ul_in_frame),
      .sample_valid   (ul_in_valid[index]),
      .sample_data    (ul_in_data[32*index +: 32]),
      .squelch_factor (squelch_factor[9*index +: 9]),
      .capture_data   (capture_data[32*index +: 32]),
      .write_data     (write_data[index])
    );

    usx_align_buffer #(
      .INDEX (3'(index)),
      .LANES (LANES)
    ) u_buffer (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .column_write  (column_write),
      .column_enable (column_enable),
      .column_input  (column_input),
      .column_delay  (column_delay),
      .write_data    (write_data[index]),
      .read_data     (buffer_data[index]),
      .read_select   (buffer_select[index])
    );
  end

  // Route sequencer and crossbar
  usx_route_seq #(
    .LANES (LANES)
  ) u_route_seq (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .frame_strobe      (frame_strobe),
    .frame_sampled     (frame_sampled),
    .frame_phase       (frame_phase),
    .frame_locked      (frame_locked),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_word        (table_word),
    .table_wdata       (table_wdata),
    .table_read_entry  (table_read_entry),
    .table_read_word   (table_read_word),
    .table_read_active (table_read_active),
    .table_read_data   (table_read_data),
    .commit_request    (commit_request),
    .commit_done       (commit_done),
    .commit_refused    (commit_refused),
    .commit_pending    (commit_pending),
    .input_sector_map  (input_sector_map),
    .issue_write       (issue_write),
    .issue_enable      (issue_enable),
    .issue_input       (issue_input),
    .issue_delay       (issue_delay),
    .issue_sector      (issue_sector),
    .issue_gain        (issue_gain),
    .issue_last        (issue_last)
  );

  usx_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .issue_write    (issue_write),
    .issue_enable   (issue_enable),
    .issue_input    (issue_input),
    .issue_delay    (issue_delay),
    .issue_sector   (issue_sector),
    .issue_gain     (issue_gain),
    .issue_last     (issue_last),
    .column_write   (column_write),
    .column_enable  (column_enable),
    .column_input   (column_input),
    .column_delay   (column_delay),
    .buffer_data    (buffer_data),
    .buffer_select  (buffer_select),
    .lane_data      (lane_data),
    .lane_gain      (lane_gain),
    .product_sector (product_sector),
    .sum_clear      (sum_clear),
    .sum_last       (sum_last)
  );

  // Gain lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    usx_gain_lane u_gain_lane (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .lane_data  (lane_data[lane]),
      .lane_gain  (lane_gain[lane]),
      .product_i  (product_i[lane]),
      .product_q  (product_q[lane])
    );
  end

  // Sector summers
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    usx_sector_sum #(
      .LANES  (LANES),
      .SECTOR (2'(sector))
    ) u_sector_sum (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .product_i      (product_i),
      .product_q      (product_q),
      .product_sector (product_sector),
      .sum_clear      (sum_clear),
      .sum_last       (sum_last),
      .out_valid      (ul_out_valid[sector]),
      .out_data       (ul_out_data[32*sector +: 32])
    );
  end

  // Power estimators and squelch loop
  usx_power_est u_power_est (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .capture_strobe (frame_strobe),
    .capture_data   (capture_data),
    .sector_valid   (ul_out_valid),
    .sector_data    (ul_out_data),
    .input_power    (input_power),
    .sector_power   (sector_power),
    .instant_power  (instant_power)
  );

  usx_squelch u_squelch (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .decide           (decide),
    .squelch_enable   (squelch_enable),
    .ramp_step        (ramp_step),
    .input_power      (input_power),
    .instant_power    (instant_power),
    .sector_power     (sector_power),
    .mute_threshold   (mute_threshold),
    .unmute_threshold (unmute_threshold),
    .sector_target    (sector_target),
    .input_sector_map (input_sector_map),
    .squelch_factor   (squelch_factor),
    .squelch_muted    (squelch_muted),
    .input_strong     (input_strong)
  );

  // Downlink pass-through
  usx_downlink u_downlink (
    .clk    (clk),
    .dl_in  (dl_in),
    .dl_out (dl_out)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
