// Aldabra-USX top-level testbench

`timescale 1ns / 1ps

module aldabra_usx_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_FASTRET = 12'h014;
  localparam logic [11:0] ADDR_STRONG = 12'h018;
  localparam logic [11:0] ADDR_SQ_FACTOR = 12'h040;
  localparam logic [11:0] ADDR_IN_POWER = 12'h060;
  localparam logic [11:0] ADDR_MUTE_THR = 12'h080;
  localparam logic [11:0] ADDR_UNMUTE_THR = 12'h0A0;
  localparam logic [11:0] ADDR_SEC_POWER = 12'h0C0;
  localparam logic [11:0] ADDR_SEC_TARGET = 12'h0D0;
  localparam logic [11:0] ADDR_SHADOW = 12'h200;
  localparam logic [11:0] ADDR_ACTIVE = 12'h300;

  localparam logic [31:0] ID_VALUE = 32'h5553_5841;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0800;
  localparam logic [31:0] CTRL_MASK = 32'h0000_FF01;
  localparam logic [31:0] ROUTE_MASK = 32'h8000_37FF;
  localparam logic [31:0] GAIN_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] UNITY_FACTOR = 32'h0000_0100;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_RESPONSE = -1;

  // Timing rules
  localparam int FRAME = 9;
  localparam int DECISION_PHASE = 7;
  localparam int OUTPUT_EDGE = 19;
  localparam int MAX_LATENCY = 22;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 8;
  localparam int WATCHDOG_CYCLES = 400_000;
  localparam int AXI_WAIT = 400;

  // A two-stage synchronizer lets the logic run at the third clk edge after a reset pin rises.
  localparam int RELEASE_EDGES = 3;

  // A write acts two clk edges after its handshake, and a commit is copied at edge E8 of the frame in progress
  localparam int WRITE_ACT_EDGES = 2;
  localparam int COPY_PHASE = 8;

  // An OKAY may still arrive this many clk cycles after rst_n falls, from a request answered before the reset acted.
  localparam int OKAY_WINDOW = 12;

  localparam int CORE = 1;
  localparam int AXI = 2;
  localparam int BOTH = 3;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_FIXED = 1;
  localparam int DATA_CASE = 2;
  localparam int DATA_ENVELOPE = 3;

  localparam int MAX_CASE_FRAMES = 4096;
  localparam int MAX_CASE_WRITES = 1024;

  // ECO A rounds the sector outputs half to even and ECO B returns strong inputs, and each changes the cases'
  // outputs and end state. Revision B carries both, so test for both defines first.
`ifdef USX_ECO_A
`ifdef USX_ECO_B
  localparam bit ROUND_HALF_EVEN = 1'b1;
  localparam string CASE_RESULTS = "tests/cases/rev_b/";
`else
  localparam bit ROUND_HALF_EVEN = 1'b1;
  localparam string CASE_RESULTS = "tests/cases/eco_a/";
`endif
`elsif USX_ECO_B
  localparam bit ROUND_HALF_EVEN = 1'b0;
  localparam string CASE_RESULTS = "tests/cases/eco_b/";
`else
  localparam bit ROUND_HALF_EVEN = 1'b0;
  localparam string CASE_RESULTS = "tests/cases/";
`endif

  // Ports
  logic clk;
  logic rst_n;
  logic axi_aclk;
  logic axi_aresetn;
  logic ul_in_frame;
  logic [7:0] ul_in_valid;
  logic [255:0] ul_in_data;
  logic [3:0] ul_out_valid;
  logic [127:0] ul_out_data;
  logic [159:0] dl_in;
  logic [159:0] dl_out;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  aldabra_usx dut (.*);

  // Every check reads the ports as sampled at the falling edge, because a process resumed at a rising edge may
  // already see the values that edge produced
  logic seen_awvalid;
  logic [11:0] seen_araddr;
  logic [3:0] seen_wstrb;
  logic [31:0] seen_wdata;
  logic [11:0] seen_awaddr;
  logic seen_awready;
  logic seen_wvalid;
  logic seen_wready;
  logic seen_bvalid;
  logic seen_bready;
  logic [1:0] seen_bresp;
  logic seen_arvalid;
  logic seen_arready;
  logic seen_rvalid;
  logic seen_rready;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  logic [3:0] seen_ul_valid;
  logic [127:0] seen_ul_data;
  logic [159:0] seen_dl_out;
  logic [7:0] seen_scan_out;

  always @(negedge clk) begin
    seen_awvalid = s_axi_awvalid;
    seen_araddr = s_axi_araddr;
    seen_wstrb = s_axi_wstrb;
    seen_wdata = s_axi_wdata;
    seen_awaddr = s_axi_awaddr;
    seen_awready = s_axi_awready;
    seen_wvalid = s_axi_wvalid;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bready = s_axi_bready;
    seen_bresp = s_axi_bresp;
    seen_arvalid = s_axi_arvalid;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rready = s_axi_rready;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;
    seen_ul_valid = ul_out_valid;
    seen_ul_data = ul_out_data;
    seen_dl_out = dl_out;
    seen_scan_out = scan_out;
  end

  // Clocks
  real period_ns;
  longint cycle = 0;

  // Toggle axi_aclk at every rising clk edge, in the same time step, so both clocks share their rising edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2338;
    cycle = 0;
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Results
  string test_name;
  int errors;
  int max_latency;
  longint first_output_edge [4];
  longint last_output_edge [4];
  int output_count [4];

  function automatic void error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // Reset bookkeeping
  longint core_fall;
  longint core_rise;
  longint axi_fall;
  int core_epoch;
  int axi_epoch;
  bit checks_on;

  // Uplink stimulus
  bit strobe_on;
  longint next_strobe;
  int strobes_left;
  int strobes_sent;
  longint last_sent_edge;
  int data_source;
  int valid_percent;
  logic [7:0] fixed_valid;
  logic [255:0] fixed_data;
  logic [159:0] dl_sent [4];

  // Model of the uplink
  int lanes;
  logic [31:0] config_value;
  bit model_locked;
  longint anchor_edge;
  longint last_strobe_edge;
  logic [31:0] history [8][256];
  int write_pointer;
  int fill;
  logic [31:0] power_in [8];
  logic [31:0] power_before [8];
  logic [31:0] power_sector [4];
  int realign_count;
  int dropped_count;

  // Raw power of each input's sample as the power unit registers it, valid from the entry's edge on
  typedef struct {
    longint from_edge;
    logic [31:0] power;
  } power_entry_t;

  power_entry_t instant_power [8][$];
  logic [7:0] strong_accepted;

  // Squelch loop, followed exactly while the strobes are regular
  bit squelch_exact;
  int factor [8];
  logic [7:0] mute_flags;
  int mute_events;
  int unmute_events;
  logic [127:0] recent_outputs [$];
  logic [31:0] decision_power [4];
  int envelope [8];
`ifdef USX_ECO_B
  logic [7:0] fastret_flags;
`endif

  // Squelch loop through early strobes, judged in cycle 7 of the model's frame count
  typedef struct {
    longint strobe_edge;
    logic [127:0] data;
  } sector_update_t;

  typedef int factor_row_t [8];
  typedef logic [31:0] word_row_t [8];

  bit squelch_timed;
  bit decision_due;
  bit anchor_irregular;
  int decision_count;
  logic [7:0] due_flags;
  logic [31:0] anchor_power [8];
  logic [31:0] anchor_power_before [8];
  logic [31:0] sure_power [4];
  sector_update_t sector_updates [$];
  factor_row_t sample_factor [int];
  word_row_t factor_words [int];
  logic [127:0] output_by_frame [int];

  typedef struct {
    longint strobe_edge;
    int number;
    logic [127:0] old_table;
    logic [127:0] new_table;
    bit either;
    int window;
    bit compared;
  } frame_t;

  frame_t expected [$];
  bit data_known;
  int frames_pushed;
  int frames_output;
  logic [127:0] hold_data;

  // Model of the registers
  logic [31:0] reg_ctrl;
  logic [31:0] reg_mute [8];
  logic [31:0] reg_unmute [8];
  logic [31:0] reg_target [4];
  bit status_realign;
  bit status_refused;
  bit squelch_known;
  logic [31:0] shadow_route [32];
  logic [31:0] shadow_gain [32];
  logic [31:0] active_route [32];
  logic [31:0] active_gain [32];
  logic [31:0] pending_route [32];
  logic [31:0] pending_gain [32];
  bit commit_window;
  bit commit_seen_new;
  int commit_window_count;

  // Write cut by axi_aresetn, which may or may not have acted
  bit uncertain_valid;
  logic [11:0] uncertain_address;
  logic [31:0] uncertain_old;
  logic [31:0] uncertain_new;

  // Case files
  bit case_mode;
  int case_sent;
  logic [43:0] case_cfg [MAX_CASE_WRITES];
  logic [263:0] case_in [MAX_CASE_FRAMES];
  logic [127:0] case_out [MAX_CASE_FRAMES];
  logic [31:0] case_end [13];
  logic [31:0] case_meta [1];

  // AXI4-Lite master state
  typedef struct {
    int ticket;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    longint accepted;
  } request_t;

  typedef struct {
    int response;
    logic [31:0] data;
    longint accepted;
    longint answered;
  } result_t;

  request_t write_waiting [$];
  request_t write_accepted [$];
  request_t read_waiting [$];
  request_t read_accepted [$];
  int write_waiting_count = 0;
  int write_accepted_count = 0;
  int read_waiting_count = 0;
  int read_accepted_count = 0;
  result_t write_results [int];
  result_t read_results [int];
  int write_tickets;
  int read_tickets;
  event write_event;
  event read_event;
  int wr_issue_count;
  int rd_issue_count;
  int wr_accept_count;
  longint wr_issue_edge;
  longint rd_issue_edge;
  longint wr_answer_log [$];
  int ready_percent;
  bit ready_idle;
  int skew_max;
  bit traffic_stop;
  bit traffic_done;

  // AXI4-Lite monitor counts since the last axi_aresetn
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  int write_requests;
  int read_requests;

  // ---------------------------------------------------------------------------
  // Arithmetic of the specification

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Sector output of an accumulator: truncated, or rounded half to even
  function automatic logic [15:0] sector_value(input longint accumulator);
    longint preloaded;
    longint value;
    if (!ROUND_HALF_EVEN)
      return sat16(accumulator >>> 10);
    preloaded = accumulator + 512;
    value = preloaded >>> 10;
    if (preloaded[9:0] == 10'd0 && value >= -32768 && value <= 32767)
      value[0] = 1'b0;
    return sat16(value);
  endfunction

  function automatic logic [31:0] power_step(input logic [31:0] estimate, input logic [31:0] sample);
    longint i;
    longint q;
    logic [31:0] power;
    i = $signed(sample[31:16]);
    q = $signed(sample[15:0]);
    power = 32'(i * i + q * q);
    return estimate - (estimate >> 6) + (power >> 6);
  endfunction

  function automatic logic [31:0] raw_power(input logic [31:0] sample);
    longint i;
    longint q;
    i = $signed(sample[31:16]);
    q = $signed(sample[15:0]);
    return 32'(i * i + q * q);
  endfunction

  // Strong-input flags that a read reports when its address handshake falls on the given edge
  function automatic logic [7:0] strong_flags(input longint handshake_edge);
    logic [7:0] flags;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] power;
      power = 0;
      foreach (instant_power[i][n])
        if (instant_power[i][n].from_edge <= handshake_edge)
          power = instant_power[i][n].power;
      flags[i] = {2'b00, power} > {reg_unmute[i], 2'b00};
    end
    return flags;
  endfunction

  function automatic logic [127:0] sector_outputs(input bit use_pending);
    longint sum_i [4];
    longint sum_q [4];
    logic [127:0] result;
    for (int k = 0; k < 4; k++) begin
      sum_i[k] = 0;
      sum_q[k] = 0;
    end
    for (int entry = 0; entry < 32; entry++) begin
      logic [31:0] route;
      logic [31:0] gain;
      logic [31:0] sample;
      int source;
      int delay;
      int sector;
      longint xi;
      longint xq;
      longint gi;
      longint gq;
      if (entry % 4 >= lanes)
        continue;
      route = use_pending ? pending_route[entry] : active_route[entry];
      gain = use_pending ? pending_gain[entry] : active_gain[entry];
      if (!route[31])
        continue;
      source = int'(route[10:8]);
      delay = int'(route[7:0]);
      sector = int'(route[13:12]);
      sample = (delay < fill) ? history[source][(write_pointer - 1 - delay) & 255] : 32'd0;
      xi = $signed(sample[31:16]);
      xq = $signed(sample[15:0]);
      gi = $signed(gain[27:16]);
      gq = $signed(gain[11:0]);
      sum_i[sector] += xi * gi - xq * gq;
      sum_q[sector] += xi * gq + xq * gi;
    end
    for (int k = 0; k < 4; k++)
      result[32*k +: 32] = {sector_value(sum_i[k]), sector_value(sum_q[k])};
    return result;
  endfunction

  function automatic logic [31:0] scale(input logic [31:0] sample, input int factor_value);
    longint i;
    longint q;
    i = $signed(sample[31:16]);
    q = $signed(sample[15:0]);
    return {16'((i * factor_value) >>> 8), 16'((q * factor_value) >>> 8)};
  endfunction

  // Mute flags after one decision from the given estimates
  function automatic logic [7:0] judged_flags(input logic [31:0] sector_power [4], input logic [31:0] input_power [8]);
    logic [3:0] above;
    logic [7:0] noisy;
    logic [7:0] flags;
    for (int k = 0; k < 4; k++)
      above[k] = sector_power[k] > reg_target[k];
    noisy = 0;
    for (int e = 0; e < 32; e++)
      if (e % 4 < lanes && active_route[e][31] && above[active_route[e][13:12]])
        noisy[active_route[e][10:8]] = 1'b1;
    flags = mute_flags;
    for (int i = 0; i < 8; i++) begin
      if (input_power[i] >= reg_unmute[i])
        flags[i] = 1'b0;
      else if (input_power[i] < reg_mute[i] && noisy[i])
        flags[i] = 1'b1;
    end
    return flags;
  endfunction

  // Take new mute flags and move every factor by one step
  function automatic void squelch_apply(input logic [7:0] flags);
    int step;
    step = int'(reg_ctrl[15:8]);
    unmute_events += $countones(mute_flags & ~flags);
    mute_events += $countones(~mute_flags & flags);
    mute_flags = flags;
    for (int i = 0; i < 8; i++) begin
      if (mute_flags[i])
        factor[i] = factor[i] > step ? factor[i] - step : 0;
      else
        factor[i] = factor[i] + step < 256 ? factor[i] + step : 256;
    end
  endfunction

  // One decision of the squelch loop from the given sector estimates
  function automatic void squelch_decide(input logic [31:0] sector_power [4]);
    squelch_apply(judged_flags(sector_power, power_in));
  endfunction

  // Judge a timed decision from the estimates that the specification guarantees it sees, before this cycle's
  // strobe is modelled. Regular strobes place frame n - 2's output register at E1 of frame n and frame n - 1's
  // at E10, so an output registered in between may or may not count, and so may the frame's own sample when its
  // strobe came early or late. The case fails if any of these alternatives changes the outcome.
  function automatic void timed_judge();
    logic [31:0] late_power [4];
    longint registered;
    bit open;
    while (sector_updates.size() > 0
           && sector_updates[0].strobe_edge + OUTPUT_EDGE <= cycle - (DECISION_PHASE - 1)) begin
      for (int k = 0; k < 4; k++)
        sure_power[k] = power_step(sure_power[k], sector_updates[0].data[32*k +: 32]);
      void'(sector_updates.pop_front());
    end
    due_flags = judged_flags(sure_power, anchor_power);
    open = anchor_irregular && judged_flags(sure_power, anchor_power_before) != due_flags;
    late_power = sure_power;
    foreach (sector_updates[n]) begin
      registered = sector_updates[n].strobe_edge + OUTPUT_EDGE;
      if (registered >= cycle + FRAME - DECISION_PHASE + 1)
        break;
      for (int k = 0; k < 4; k++)
        late_power[k] = power_step(late_power[k], sector_updates[n].data[32*k +: 32]);
      if (judged_flags(late_power, anchor_power) != due_flags)
        open = 1;
    end
    if (open)
      error($sformatf("squelch decision in cycle %0d depends on timing that the specification leaves open", cycle));
    anchor_irregular = 0;
  endfunction

  // Apply the decision after this cycle's strobe has been modelled, so that a strobe in cycle 8 takes the old
  // factor. Its sample may or may not reach the decision, so the outcome must not depend on it.
  function automatic void timed_apply();
    if (last_strobe_edge == cycle + 1 && judged_flags(sure_power, power_in) != due_flags)
      error($sformatf("squelch decision in cycle %0d depends on the sample of the strobe after it", cycle));
    squelch_apply(due_flags);
    decision_count++;
    for (int i = 0; i < 8; i++)
      factor_words[decision_count][i] = {15'b0, mute_flags[i], 7'b0, 9'(factor[i])};
  endfunction

`ifdef USX_ECO_B
  // Decide, then return every strong input at full scale. Only a return from a muted or ramped state is flagged.
  function automatic void fast_decide(input logic [7:0] valid, input logic [255:0] data);
    logic [7:0] ramped;
    for (int i = 0; i < 8; i++)
      ramped[i] = mute_flags[i] || factor[i] != 256;
    squelch_decide(decision_power);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] raw;
      longint i_part;
      longint q_part;
      raw = valid[i] ? data[32*i +: 32] : 32'd0;
      i_part = $signed(raw[31:16]);
      q_part = $signed(raw[15:0]);
      if (34'(i_part * i_part + q_part * q_part) > {reg_unmute[i], 2'b00}) begin
        fastret_flags[i] |= ramped[i];
        unmute_events += mute_flags[i];
        mute_flags[i] = 1'b0;
        factor[i] = 256;
      end
    end
  endfunction
`endif

  function automatic void squelch_release();
    for (int i = 0; i < 8; i++)
      factor[i] = 256;
    mute_flags = 0;
  endfunction

  function automatic bit table_conflict();
    for (int slot = 0; slot < 8; slot++)
      for (int a = 0; a < lanes; a++)
        for (int b = a + 1; b < lanes; b++)
          if (shadow_route[4*slot+a][31] && shadow_route[4*slot+b][31]
              && shadow_route[4*slot+a][10:8] == shadow_route[4*slot+b][10:8])
            return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Model of the uplink

  function automatic void drop_frame(input longint strobe_edge);
    if (expected.size() > 0 && expected[$].strobe_edge == strobe_edge) begin
      void'(expected.pop_back());
      dropped_count++;
    end
    if (sector_updates.size() > 0 && sector_updates[$].strobe_edge == strobe_edge)
      void'(sector_updates.pop_back());
  endfunction

  function automatic void model_strobe(input longint strobe_edge, input logic [7:0] valid, input logic [255:0] data);
    frame_t frame;

    // Lock, realign and drop
    if (!model_locked) begin
      model_locked = 1;
      anchor_edge = strobe_edge;
      anchor_irregular = 0;
    end else begin
      anchor_irregular = (strobe_edge - anchor_edge) % FRAME != 0 || strobe_edge - last_strobe_edge < FRAME;
      if ((strobe_edge - anchor_edge) % FRAME != 0) begin
        status_realign = 1;
        anchor_edge = strobe_edge;
        realign_count++;
      end
      if (strobe_edge - last_strobe_edge < FRAME)
        drop_frame(last_strobe_edge);

      // Take back the inputs that the previous sample never reached: inputs 2j and 2j + 1
      // count only if this strobe comes more than j cycles after the previous one
      for (int i = 0; i < 8; i++)
        if (strobe_edge - last_strobe_edge <= i / 2) begin
          power_in[i] = power_before[i];
          void'(instant_power[i].pop_back());
        end
    end
    last_strobe_edge = strobe_edge;

    // Write one sample per buffer
    for (int i = 0; i < 8; i++) begin
      logic [31:0] raw;
      raw = valid[i] ? data[32*i +: 32] : 32'd0;
      history[i][write_pointer] = scale(raw, factor[i]);
      power_before[i] = power_in[i];
      power_in[i] = power_step(power_in[i], raw);

      // Keep the entry in force now and the ones still to come
      while (instant_power[i].size() > 1 && instant_power[i][1].from_edge < strobe_edge)
        void'(instant_power[i].pop_front());
      instant_power[i].push_back('{strobe_edge + 3 + i / 2, raw_power(raw)});
    end
    write_pointer = (write_pointer + 1) % 256;
    if (fill < 256)
      fill++;
    anchor_power = power_in;
    anchor_power_before = power_before;
    if (squelch_timed)
      sample_factor[frames_pushed] = factor;

    // Queue the frame's sector output
    frame.strobe_edge = strobe_edge;
    frame.compared = data_known;
    frame.number = frames_pushed;
    frames_pushed++;
    if (case_mode) begin
      frame.old_table = case_out[case_sent];
      frame.new_table = frame.old_table;
      frame.either = 0;
    end else begin
      frame.old_table = sector_outputs(0);
      frame.new_table = commit_window ? sector_outputs(1) : frame.old_table;
      frame.either = commit_window;
    end
    frame.window = commit_window_count;
    expected.push_back(frame);
    if (squelch_timed)
      sector_updates.push_back('{strobe_edge, frame.old_table});

    // Decide from P_in with this sample and P_sec with the outputs of two frames back
    if (squelch_exact && reg_ctrl[0]) begin
      recent_outputs.push_back(frame.old_table);
      if (recent_outputs.size() > 2) begin
        logic [127:0] older;
        older = recent_outputs.pop_front();
        for (int k = 0; k < 4; k++)
          decision_power[k] = power_step(decision_power[k], older[32*k +: 32]);
      end
`ifdef USX_ECO_B
      fast_decide(valid, data);
`else
      squelch_decide(decision_power);
`endif
    end
  endfunction

  function automatic void reset_registers();
    reg_ctrl = CTRL_RESET;
    for (int i = 0; i < 8; i++) begin
      reg_mute[i] = 0;
      reg_unmute[i] = 0;
      power_in[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      reg_target[k] = 32'hFFFF_FFFF;
      power_sector[k] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      shadow_route[e] = 0;
      shadow_gain[e] = 0;
      active_route[e] = 0;
      active_gain[e] = 0;
    end
    status_realign = 0;
    status_refused = 0;
    squelch_known = 1;
`ifdef USX_ECO_B
    fastret_flags = 0;
`endif
  endfunction

  // Clear the model where rst_n has surely acted on the block
  function automatic void flush_core();
    expected.delete();
    hold_data = 0;
    model_locked = 0;
    fill = 0;
    write_pointer = 0;
    commit_window = 0;
    uncertain_valid = 0;
    reset_registers();
    squelch_release();
    recent_outputs.delete();
    foreach (instant_power[i])
      instant_power[i].delete();
    for (int k = 0; k < 4; k++)
      decision_power[k] = 0;
    checks_on = 1;
  endfunction

  function automatic void match_output(input logic [127:0] data);
    frame_t frame;
    longint latency;
    bit old_match;
    bit new_match;
    frame = expected.pop_front();
    latency = cycle - frame.strobe_edge;
    old_match = data == frame.old_table || !frame.compared;
    new_match = frame.either && data == frame.new_table;
    if (!old_match && !new_match) begin
      if (frame.either)
        error($sformatf("frame %0d output %h, expected %h (old table) or %h (new table)", frame.number, data,
                        frame.old_table, frame.new_table));
      else
        error($sformatf("frame %0d output %h, expected %h", frame.number, data, frame.old_table));
    end else if (frame.either && frame.window == commit_window_count) begin
      // A frame of an earlier commit's window may still be in the pipeline when the next window opens
      if (new_match && !old_match)
        commit_seen_new = 1;
      else if (old_match && !new_match && commit_seen_new)
        error($sformatf("frame %0d uses the old table after an earlier frame used the new one", frame.number));
    end
    if (latency > MAX_LATENCY)
      error($sformatf("frame %0d output %0d cycles after its strobe", frame.number, latency));
    if (int'(latency) > max_latency)
      max_latency = int'(latency);
    for (int k = 0; k < 4; k++) begin
      power_sector[k] = power_step(power_sector[k], data[32*k +: 32]);
      if (output_count[k] == 0)
        first_output_edge[k] = cycle;
      last_output_edge[k] = cycle;
      output_count[k]++;
    end
    frames_output++;
    hold_data = data;
    if (squelch_timed)
      output_by_frame[frame.number] = data;
  endfunction

  // ---------------------------------------------------------------------------
  // Uplink, downlink and scan, sampled and driven at every clk edge

  function automatic void sample_outputs();
    bit optional;
    if (cycle == core_fall + 4)
      flush_core();
    if (!checks_on)
      return;

    // Scan outputs and downlink
    if (seen_scan_out !== 8'h00)
      error($sformatf("scan_out is %h in functional mode", seen_scan_out));
    if (cycle >= 5 && seen_dl_out !== dl_sent[(cycle - 2) % 4])
      error($sformatf("dl_out is %h, expected %h", seen_dl_out, dl_sent[(cycle - 2) % 4]));

    // Sector outputs
    optional = cycle > core_fall && cycle <= core_fall + 3;
    if (seen_ul_valid == 4'hF) begin
      if (expected.size() > 0)
        match_output(seen_ul_data);
      else if (!optional)
        error("ul_out_valid with no frame to output");
    end else if (seen_ul_valid != 4'h0) begin
      error($sformatf("ul_out_valid is %b, sectors must emit together", seen_ul_valid));
    end else begin
      if (optional && seen_ul_data == 0)
        hold_data = 0;
      if (seen_ul_data !== hold_data) begin
        error($sformatf("ul_out_data changed to %h while ul_out_valid was low", seen_ul_data));
        hold_data = seen_ul_data;
      end
      if (!optional && expected.size() > 0 && cycle - expected[0].strobe_edge > MAX_LATENCY) begin
        error($sformatf("frame %0d (strobe at edge %0d) was not output", expected[0].number, expected[0].strobe_edge));
        void'(expected.pop_front());
      end
    end
  endfunction

  task automatic drive_inputs();
    longint upcoming;
    bit strobe;
    logic [7:0] valid;
    logic [255:0] data;
    logic [159:0] downlink;
    upcoming = cycle + 1;
    if (strobe_on && next_strobe < upcoming) begin
      error($sformatf("strobe planned for edge %0d, already past", next_strobe));
      next_strobe = upcoming;
    end
    strobe = strobe_on && next_strobe == upcoming;

    // Pick the uplink data
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom();
    valid = 8'($urandom());
    if (strobe) begin
      if (data_source == DATA_FIXED) begin
        valid = fixed_valid;
        data = fixed_data;
      end else if (data_source == DATA_CASE) begin
        valid = case_in[case_sent][263:256];
        data = case_in[case_sent][255:0];
      end else if (data_source == DATA_ENVELOPE) begin
        for (int i = 0; i < 8; i++) begin
          data[32*i + 16 +: 16] = 16'($signed($urandom()) >>> (32 - envelope[i]));
          data[32*i +: 16] = 16'($signed($urandom()) >>> (32 - envelope[i]));
          valid[i] = $urandom_range(99) < valid_percent;
        end
      end else begin
        for (int i = 0; i < 8; i++)
          valid[i] = $urandom_range(99) < valid_percent;
      end
    end
    next_frame = strobe;
    next_valid = valid;
    next_data = data;

    // Downlink and scan inputs
    for (int word = 0; word < 5; word++)
      downlink[32*word +: 32] = $urandom();
    next_downlink = downlink;
    dl_sent[upcoming % 4] = downlink;
    next_scan = 8'($urandom());

    // Account for the strobe
    if (strobe) begin
      strobes_sent++;
      last_sent_edge = upcoming;
      next_strobe = upcoming + FRAME;
      if (strobes_left > 0) begin
        strobes_left--;
        if (strobes_left == 0)
          strobe_on = 0;
      end
      if (rst_n && upcoming >= core_rise + RELEASE_EDGES)
        model_strobe(upcoming, valid, data);
      if (data_source == DATA_CASE)
        case_sent++;
    end
  endtask

  always @(posedge clk) begin
    sample_outputs();
    decision_due = squelch_timed && model_locked && reg_ctrl[0] && (cycle - anchor_edge) % FRAME == DECISION_PHASE;
    if (decision_due)
      timed_judge();
    drive_inputs();
    if (decision_due)
      timed_apply();
  end

  // Apply the inputs at the falling edge, so that no clock that reaches a flop through gates can race them
  logic next_frame;
  logic [7:0] next_valid;
  logic [255:0] next_data;
  logic [159:0] next_downlink;
  logic [7:0] next_scan;

  always @(negedge clk) begin
    ul_in_frame = next_frame;
    ul_in_valid = next_valid;
    ul_in_data = next_data;
    dl_in = next_downlink;
    scan_in = next_scan;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor and handshake rules

  always @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      write_requests = 0;
      read_requests = 0;
      if (checks_on && cycle >= axi_fall + 6
          && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid))
        error("AXI4-Lite slave ready or responding during axi_aresetn");
    end else if (checks_on) begin
      // Responses need a request
      if (seen_bvalid && !(aw_count > b_count && w_count > b_count))
        error("BVALID with no write outstanding");
      if (seen_rvalid && !(ar_count > r_count))
        error("RVALID with no read outstanding");

      // No transfer accepted while rst_n holds the logic behind the slave
      if (!rst_n && cycle >= core_fall + 8 && (seen_awready || seen_wready || seen_arready))
        error("AXI4-Lite slave ready during rst_n");

      // One write and one read at a time
      if (seen_awvalid && seen_awready) begin
        if (aw_count != b_count)
          error("write address accepted before the previous write response");
        aw_count++;
      end
      if (seen_wvalid && seen_wready) begin
        if (w_count != b_count)
          error("write data accepted before the previous write response");
        w_count++;
      end
      if (seen_arvalid && seen_arready) begin
        if (ar_count != r_count)
          error("read address accepted before the previous read response");
        ar_count++;
        read_requests++;
      end
      if (seen_bvalid && seen_bready)
        b_count++;
      if (seen_rvalid && seen_rready)
        r_count++;
      write_requests = aw_count;
    end
  end

  // Slave valids held until ready, with stable payload. The properties read the values seen at
  // the falling clk edge, which a driver's update at the rising edge cannot race.
  bvalid_held: assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    seen_bvalid && !seen_bready |=> seen_bvalid && $stable(seen_bresp))
    else $error("BVALID dropped or BRESP changed before BREADY");

  rvalid_held: assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    seen_rvalid && !seen_rready |=> seen_rvalid && $stable(seen_rdata) && $stable(seen_rresp))
    else $error("RVALID dropped or read payload changed before RREADY");

  // Master side, as driven by this bench
  awvalid_held: assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    seen_awvalid && !seen_awready |=> seen_awvalid && $stable(seen_awaddr))
    else $error("AWVALID dropped or AWADDR changed before AWREADY");

  wvalid_held: assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    seen_wvalid && !seen_wready |=> seen_wvalid && $stable(seen_wdata) && $stable(seen_wstrb))
    else $error("WVALID dropped or write payload changed before WREADY");

  arvalid_held: assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    seen_arvalid && !seen_arready |=> seen_arvalid && $stable(seen_araddr))
    else $error("ARVALID dropped or ARADDR changed before ARREADY");

  // ---------------------------------------------------------------------------
  // The AXI4-Lite master has one issuer and one responder per channel, so that a request can be presented while
  // the previous one waits for its response.

  // Drop every request valid as soon as axi_aresetn falls, as an AXI master must while ARESETn is low
  always @(negedge axi_aresetn) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output int ticket);
    request_t request;
    write_tickets++;
    ticket = write_tickets;
    request.ticket = ticket;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.accepted = -1;
    write_waiting.push_back(request);
    write_waiting_count++;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output int response, output longint accepted, output longint answered);
    int ticket;
    post_write(address, data, strobes, ticket);
    while (!write_results.exists(ticket))
      @(write_event);
    response = write_results[ticket].response;
    accepted = write_results[ticket].accepted;
    answered = write_results[ticket].answered;
    write_results.delete(ticket);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response,
                          output longint accepted, output longint answered);
    request_t request;
    int ticket;
    read_tickets++;
    ticket = read_tickets;
    request.ticket = ticket;
    request.address = address;
    request.data = 0;
    request.strobes = 0;
    request.accepted = -1;
    read_waiting.push_back(request);
    read_waiting_count++;
    while (!read_results.exists(ticket))
      @(read_event);
    response = read_results[ticket].response;
    data = read_results[ticket].data;
    accepted = read_results[ticket].accepted;
    answered = read_results[ticket].answered;
    read_results.delete(ticket);
  endtask

  function automatic void post_result(input bit is_write, input request_t request, input int response,
                                      input logic [31:0] data);
    result_t result;
    result.response = response;
    result.data = data;
    result.accepted = request.accepted;
    result.answered = response == NO_RESPONSE ? -1 : cycle;
    if (is_write) begin
      write_results[request.ticket] = result;
      if (response != NO_RESPONSE)
        wr_answer_log.push_back(cycle);
      ->write_event;
    end else begin
      read_results[request.ticket] = result;
      ->read_event;
    end
  endfunction

  // Present each write's address and data together
  // Present each write's address and data, together or up to skew_max cycles apart, with junk on idle buses
  initial begin : write_issuer
    request_t request;
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    int waited;
    forever begin
      wait (write_waiting_count > 0);
      @(posedge axi_aclk);
      if (!axi_aresetn)
        continue;
      request = write_waiting[0];
      address_delay = 0;
      data_delay = 0;
      if (skew_max > 0) begin
        if ($urandom_range(1))
          address_delay = $urandom_range(skew_max);
        else
          data_delay = $urandom_range(skew_max);
      end
      wr_issue_edge = cycle;
      wr_issue_count++;
      address_done = 0;
      data_done = 0;
      waited = 0;
      while (!(address_done && data_done) && waited <= AXI_WAIT) begin
        #(period_ns / 8.0);
        s_axi_awvalid = address_delay == 0 && !address_done;
        s_axi_awaddr = s_axi_awvalid ? request.address : 12'($urandom());
        s_axi_wvalid = data_delay == 0 && !data_done;
        s_axi_wdata = s_axi_wvalid ? request.data : $urandom();
        s_axi_wstrb = s_axi_wvalid ? request.strobes : 4'($urandom());
        @(posedge axi_aclk);
        if (!axi_aresetn)
          break;
        if (s_axi_awvalid && seen_awready)
          address_done = 1;
        if (s_axi_wvalid && seen_wready)
          data_done = 1;
        if (address_delay > 0)
          address_delay--;
        if (data_delay > 0)
          data_delay--;
        waited++;
      end
      #(period_ns / 8.0);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      void'(write_waiting.pop_front());
      write_waiting_count--;
      if (!(address_done && data_done)) begin
        if (axi_aresetn)
          error($sformatf("write to %h not accepted", request.address));
        post_result(1, request, NO_RESPONSE, 0);
        continue;
      end
      request.accepted = cycle;
      wr_accept_count++;
      write_accepted.push_back(request);
      write_accepted_count++;
    end
  end

  // Take write responses in order. Ready changes shortly after a rising edge, so that neither the
  // slave at the next rising edge nor the monitor at the falling edge can race it.
  initial begin : write_responder
    int waited;
    forever begin
      wait (write_accepted_count > 0);
      waited = 0;
      while (write_accepted_count > 0) begin
        #(period_ns / 8.0);
        s_axi_bready = $urandom_range(99) < ready_percent;
        @(posedge axi_aclk);
        if (!axi_aresetn) begin
          while (write_accepted_count > 0) begin
            post_result(1, write_accepted.pop_front(), NO_RESPONSE, 0);
            write_accepted_count--;
          end
        end else if (seen_bvalid && seen_bready) begin
          post_result(1, write_accepted.pop_front(), int'(seen_bresp), 0);
          write_accepted_count--;
          waited = 0;
        end else if (++waited > AXI_WAIT) begin
          error("no write response");
          post_result(1, write_accepted.pop_front(), NO_RESPONSE, 0);
          write_accepted_count--;
        end
      end
      #(period_ns / 8.0);
      s_axi_bready = ready_idle;
    end
  end

  // Present each read address
  initial begin : read_issuer
    request_t request;
    bit done;
    int waited;
    forever begin
      wait (read_waiting_count > 0);
      @(posedge axi_aclk);
      if (!axi_aresetn)
        continue;
      request = read_waiting[0];
      rd_issue_edge = cycle;
      rd_issue_count++;
      done = 0;
      waited = 0;
      while (!done && waited <= AXI_WAIT) begin
        #(period_ns / 8.0);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = request.address;
        @(posedge axi_aclk);
        if (!axi_aresetn)
          break;
        if (seen_arready)
          done = 1;
        waited++;
      end
      #(period_ns / 8.0);
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 12'($urandom());
      void'(read_waiting.pop_front());
      read_waiting_count--;
      if (!done) begin
        if (axi_aresetn)
          error($sformatf("read of %h not accepted", request.address));
        post_result(0, request, NO_RESPONSE, 0);
        continue;
      end
      request.accepted = cycle;
      if (request.address[11:2] == ADDR_STRONG[11:2])
        strong_accepted = strong_flags(cycle);
      read_accepted.push_back(request);
      read_accepted_count++;
    end
  end

  // Take read responses in order
  initial begin : read_responder
    int waited;
    forever begin
      wait (read_accepted_count > 0);
      waited = 0;
      while (read_accepted_count > 0) begin
        #(period_ns / 8.0);
        s_axi_rready = $urandom_range(99) < ready_percent;
        @(posedge axi_aclk);
        if (!axi_aresetn) begin
          while (read_accepted_count > 0) begin
            post_result(0, read_accepted.pop_front(), NO_RESPONSE, 0);
            read_accepted_count--;
          end
        end else if (seen_rvalid && seen_rready) begin
          post_result(0, read_accepted.pop_front(), int'(seen_rresp), seen_rdata);
          read_accepted_count--;
          waited = 0;
        end else if (++waited > AXI_WAIT) begin
          error("no read response");
          post_result(0, read_accepted.pop_front(), NO_RESPONSE, 0);
          read_accepted_count--;
        end
      end
      #(period_ns / 8.0);
      s_axi_rready = ready_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Model of the register map

  function automatic logic [31:0] status_value();
    return {22'b0, 1'b0, model_locked, 6'b0, status_refused, status_realign};
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    int word;
    int entry;
    word = int'(address) >> 2;
    if (word == 0)
      return ID_VALUE;
    if (word == 1)
      return config_value;
    if (word == 2)
      return reg_ctrl;
    if (word == 3)
      return status_value();
`ifdef USX_ECO_B
    if (word == 5)
      return {24'b0, fastret_flags};
`endif
    if (word == 6)
      return {24'b0, strong_accepted};
    if (word >= 'h10 && word < 'h18)
      return {15'b0, mute_flags[word - 'h10], 7'b0, 9'(factor[word - 'h10])};
    if (word >= 'h18 && word < 'h20)
      return power_in[word - 'h18];
    if (word >= 'h20 && word < 'h28)
      return reg_mute[word - 'h20];
    if (word >= 'h28 && word < 'h30)
      return reg_unmute[word - 'h28];
    if (word >= 'h30 && word < 'h34)
      return power_sector[word - 'h30];
    if (word >= 'h34 && word < 'h38)
      return reg_target[word - 'h34];
    if (word >= 'h80 && word < 'h100) begin
      entry = ((word - 'h80) >> 1) % 32;
      if (entry % 4 >= lanes)
        return 0;
      if (word < 'hC0)
        return word % 2 ? shadow_gain[entry] : shadow_route[entry];
      return word % 2 ? active_gain[entry] : active_route[entry];
    end
    return 0;
  endfunction

  // Value read back after a full write, for registers that software can write
  function automatic logic [31:0] written_value(input logic [11:0] address, input logic [31:0] data);
    int word;
    int entry;
    word = int'(address) >> 2;
    if (word == 2)
      return data & CTRL_MASK;
    if (word >= 'h20 && word < 'h38 && !(word >= 'h30 && word < 'h34))
      return data;
    if (word >= 'h80 && word < 'hC0) begin
      entry = (word - 'h80) >> 1;
      if (entry % 4 >= lanes)
        return 0;
      return data & (word % 2 ? GAIN_MASK : ROUTE_MASK);
    end
    return expected_read(address);
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    int word;
    int entry;
    word = int'(address) >> 2;
    if (word == 2) begin
      reg_ctrl = data & CTRL_MASK;
      squelch_known = !data[0];
      if (!data[0])
        squelch_release();
    end else if (word == 3) begin
      if (data[0])
        status_realign = 0;
      if (data[1])
        status_refused = 0;
`ifdef USX_ECO_B
    end else if (word == 5) begin
      fastret_flags &= ~data[7:0];
`endif
    end else if (word >= 'h20 && word < 'h28) begin
      reg_mute[word - 'h20] = data;
    end else if (word >= 'h28 && word < 'h30) begin
      reg_unmute[word - 'h28] = data;
    end else if (word >= 'h34 && word < 'h38) begin
      reg_target[word - 'h34] = data;
    end else if (word >= 'h80 && word < 'hC0) begin
      entry = (word - 'h80) >> 1;
      if (entry % 4 < lanes) begin
        if (word % 2)
          shadow_gain[entry] = data & GAIN_MASK;
        else
          shadow_route[entry] = data & ROUTE_MASK;
      end
    end
  endfunction

  // A request accepted before rst_n acted and answered after it fell
  function automatic bit cut_by_core_reset(input int epoch, input longint accepted, input longint answered);
    return core_epoch != epoch && accepted <= core_fall + 8 && answered > core_fall;
  endfunction

  int cut_okay;
  int cut_slverr;
  int cut_lost;

  function automatic void check_cut_response(input int response, input longint answered, input string what);
    if (response == OKAY)
      cut_okay++;
    else if (response == SLVERR)
      cut_slverr++;
    if (response == OKAY && answered > core_fall + OKAY_WINDOW)
      error($sformatf("%s answered OKAY %0d cycles after rst_n fell", what, answered - core_fall));
    if (response != OKAY && response != SLVERR)
      error($sformatf("%s answered %0d around rst_n", what, response));
  endfunction

  // Checked write, with the model following the register file
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    int response;
    int core_before;
    int axi_before;
    longint accepted;
    longint answered;
    logic [31:0] old_value;
    core_before = core_epoch;
    axi_before = axi_epoch;
    old_value = expected_read(address);
    axi_write(address, data, strobes, response, accepted, answered);
    judge_write(address, data, strobes, old_value, core_before, axi_before, response, accepted, answered);
  endtask

  function automatic void judge_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                      input logic [31:0] old_value, input int core_before, input int axi_before,
                                      input int response, input longint accepted, input longint answered);
    int expect_response;
    expect_response = strobes == 4'hF ? OKAY : SLVERR;

    // Write cut by axi_aresetn. Without a handshake no transfer took place and the register keeps its value.
    // After one, the write acted once or not at all.
    if (response == NO_RESPONSE) begin
      if (axi_epoch == axi_before)
        return;
      cut_lost++;
      if (accepted >= 0 && core_epoch == core_before && strobes == 4'hF) begin
        uncertain_valid = 1;
        uncertain_address = address;
        uncertain_old = old_value;
        uncertain_new = written_value(address, data);
      end
      return;
    end

    // Write cut by rst_n, answered OKAY or SLVERR, register cleared anyway
    if (cut_by_core_reset(core_before, accepted, answered)) begin
      check_cut_response(response, answered, $sformatf("write to %h", address));
      return;
    end

    if (response != expect_response) begin
      error($sformatf("write of %h to %h with strobes %b answered %0d, expected %0d", data, address, strobes,
                      response, expect_response));
    end else if (response == OKAY) begin
      // A later write replaces whatever the cut write left
      if (uncertain_valid && address == uncertain_address)
        uncertain_valid = 0;
      model_write(address, data);
    end
  endfunction

  // Checked read against the register map
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    int core_before;
    longint accepted;
    longint answered;
    logic [31:0] old_value;
    core_before = core_epoch;
    old_value = expected_read(address);
    axi_read(address, data, response, accepted, answered);

    // The flags move with the strobes, so a read cut by rst_n is held to their value at its handshake
    if (address[11:2] == ADDR_STRONG[11:2])
      old_value = {24'b0, strong_accepted};
    judge_read(address, data, old_value, core_before, response, accepted, answered);
  endtask

  function automatic void judge_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                     input int core_before, input int response, input longint accepted,
                                     input longint answered);
    if (response == NO_RESPONSE) begin
      cut_lost++;
      return;
    end

    // Read cut by rst_n, old value or SLVERR with zero
    if (cut_by_core_reset(core_before, accepted, answered)) begin
      check_cut_response(response, answered, $sformatf("read of %h", address));
      if (response == SLVERR && data !== 0)
        error($sformatf("SLVERR read of %h returned %h, expected zero", address, data));
      if (response == OKAY && data !== old_value)
        error($sformatf("read of %h around rst_n returned %h, expected %h", address, data, old_value));
      return;
    end

    // The first access after axi_aresetn can reach the register of the cut write
    if (response != OKAY)
      error($sformatf("read of %h answered %0d", address, response));
    else if (uncertain_valid && address == uncertain_address)
      settle_uncertain(data);
    else if (data !== expected_read(address))
      error($sformatf("read of %h returned %h, expected %h", address, data, expected_read(address)));
  endfunction

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  // Take the value read from the register of a write cut by axi_aresetn
  function automatic void settle_uncertain(input logic [31:0] data);
    if (data === uncertain_new)
      model_write(uncertain_address, uncertain_new);
    else if (data !== uncertain_old)
      error($sformatf("register %h reads %h after a write cut by axi_aresetn, expected %h or %h", uncertain_address,
                      data, uncertain_old, uncertain_new));
    uncertain_valid = 0;
  endfunction

  // Read back a register whose last write was cut by axi_aresetn
  task automatic resolve_uncertain();
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;
    if (!uncertain_valid)
      return;
    axi_read(uncertain_address, data, response, accepted, answered);
    if (response != OKAY)
      error($sformatf("read of %h answered %0d", uncertain_address, response));
    else
      settle_uncertain(data);
  endtask

  // ---------------------------------------------------------------------------
  // Sequences

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_frames(input int count);
    wait_clk(count * FRAME);
  endtask

  // Wait for the next strobe and return the edge that samples it, at the negedge before that edge
  task automatic wait_strobe(output longint strobe_edge);
    int count;
    count = strobes_sent;
    wait (strobes_sent != count);
    @(negedge clk);
    strobe_edge = last_sent_edge;
  endtask

  task automatic start_strobes(input int count = 0);
    @(negedge clk);
    strobes_left = count;
    next_strobe = cycle + 2;
    strobe_on = 1;
  endtask

  // Stop strobes and wait until every queued frame has been output
  task automatic drain();
    @(negedge clk);
    strobe_on = 0;
    wait_clk(MAX_LATENCY + 4);
    if (expected.size() != 0)
      error($sformatf("%0d frames still queued after the strobes stopped", expected.size()));
  endtask

  task automatic pulse_reset(input int kind, input int length);
    if (kind & CORE) begin
      rst_n = 1'b0;
      core_fall = cycle;
      core_epoch++;
    end
    if (kind & AXI) begin
      axi_aresetn = 1'b0;
      axi_fall = cycle;
      axi_epoch++;
    end
    wait_clk(length);
    if (kind & CORE) begin
      rst_n = 1'b1;
      core_rise = cycle;
    end
    if (kind & AXI)
      axi_aresetn = 1'b1;
  endtask

  task automatic reset_block();
    @(negedge clk);
    pulse_reset(BOTH, 12);
    wait_clk(RELEASE_EDGES + 2);
  endtask

  task automatic read_config();
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;
    axi_read(ADDR_CONFIG, data, response, accepted, answered);
    if (response != OKAY)
      error("CONFIG read failed");
    lanes = int'(data[2:0]);
    config_value = data;
    if (lanes < 2 || lanes > 4 || data[11:8] != 4'd8 || data[18:16] != 3'd4 || (data & 32'hFFF8_F0F8) != 0)
      error($sformatf("CONFIG reads %h", data));
    $display("%s: CONFIG %h, %0d lanes", test_name, data, lanes);
  endtask

  function automatic logic [31:0] random_gain();
    logic [11:0] gi;
    logic [11:0] gq;
    case ($urandom_range(3))
      0: begin
        gi = 12'($urandom());
        gq = 12'($urandom());
      end
      1: begin
        gi = 12'($signed($urandom_range(1023)) - 512);
        gq = 12'($signed($urandom_range(1023)) - 512);
      end
      2: begin
        gi = 12'($signed($urandom_range(127)) - 64);
        gq = 12'($signed($urandom_range(127)) - 64);
      end
      default: begin
        gi = $urandom_range(1) ? 12'h800 : 12'h7FF;
        gq = $urandom_range(1) ? 12'h400 : 12'hFFF;
      end
    endcase
    return {4'b0, gi, 4'b0, gq};
  endfunction

  function automatic logic [31:0] route_word(input bit enable, input int sector, input int source, input int delay);
    return {enable, 17'b0, 2'(sector), 1'b0, 3'(source), 8'(delay)};
  endfunction

  // Write one shadow entry where it differs from the model
  task automatic set_entry(input int entry, input logic [31:0] route, input logic [31:0] gain);
    logic [11:0] address;
    address = ADDR_SHADOW + 12'(8 * entry);
    if (route != shadow_route[entry])
      write_register(address, route);
    if (gain != shadow_gain[entry])
      write_register(address + 12'd4, gain);
  endtask

  // Random shadow table with distinct inputs in every slot
  task automatic random_table(input int enable_percent, input int max_delay);
    int order [8];
    int pick;
    int swap;
    for (int slot = 0; slot < 8; slot++) begin
      for (int i = 0; i < 8; i++)
        order[i] = i;
      for (int i = 7; i > 0; i--) begin
        pick = $urandom_range(i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      for (int lane = 0; lane < lanes; lane++) begin
        int sector;
        int delay;
        sector = (slot < 4 && lane == 0) ? slot : $urandom_range(3);
        delay = $urandom_range(1) ? $urandom_range(max_delay < 16 ? max_delay : 16) : $urandom_range(max_delay);
        set_entry(4 * slot + lane, route_word($urandom_range(99) < enable_percent, sector, order[lane], delay),
                  random_gain());
      end
    end
  endtask

  // Cycles from presenting the last commit to its response
  int commit_time;

  // Commit the shadow table, frames near the boundary using either table
  task automatic commit_table();
    int response;
    bit refuse;
    int core_before;
    longint accepted;
    longint answered;
    refuse = table_conflict();
    if (model_locked && !refuse) begin
      open_commit_window();
      wait_clk(FRAME + 1);
    end
    core_before = core_epoch;
    axi_write(ADDR_COMMIT, $urandom(), 4'hF, response, accepted, answered);
    commit_time = int'(answered - wr_issue_edge);
    finish_commit(refuse, response, core_before, accepted, answered);
  endtask

  function automatic void open_commit_window();
    for (int e = 0; e < 32; e++) begin
      pending_route[e] = shadow_route[e];
      pending_gain[e] = shadow_gain[e];
    end
    commit_window = 1;
    commit_window_count++;
    commit_seen_new = 0;
  endfunction

  function automatic void finish_commit(input bit refuse, input int response, input int core_before,
                                        input longint accepted, input longint answered);
    if (cut_by_core_reset(core_before, accepted, answered)) begin
      check_cut_response(response, answered, "commit");
      commit_window = 0;
      return;
    end
    if (refuse) begin
      if (response != SLVERR)
        error($sformatf("refused commit answered %0d", response));
      status_refused = 1;
    end else begin
      if (response != OKAY)
        error($sformatf("commit answered %0d", response));
      for (int e = 0; e < 32; e++) begin
        active_route[e] = shadow_route[e];
        active_gain[e] = shadow_gain[e];
      end
    end
    commit_window = 0;
  endfunction

  task automatic check_active_table();
    for (int e = 0; e < 32; e++) begin
      check_register(ADDR_ACTIVE + 12'(8 * e));
      check_register(ADDR_ACTIVE + 12'(8 * e + 4));
    end
  endtask

  task automatic check_shadow_table();
    for (int e = 0; e < 32; e++) begin
      check_register(ADDR_SHADOW + 12'(8 * e));
      check_register(ADDR_SHADOW + 12'(8 * e + 4));
    end
  endtask

  // Every register that holds configuration or is constant
  task automatic check_registers();
    check_register(ADDR_ID);
    check_register(ADDR_CONFIG);
    check_register(ADDR_CTRL);
    check_register(ADDR_COMMIT);
    check_register(ADDR_FASTRET);
    for (int i = 0; i < 8; i++) begin
      check_register(ADDR_MUTE_THR + 12'(4 * i));
      check_register(ADDR_UNMUTE_THR + 12'(4 * i));
      if (squelch_known)
        check_register(ADDR_SQ_FACTOR + 12'(4 * i));
    end
    for (int k = 0; k < 4; k++)
      check_register(ADDR_SEC_TARGET + 12'(4 * k));
    check_register(ADDR_STATUS);
  endtask

  // Compare the estimates, then carry on from the values read so that each check stands alone
  task automatic check_power();
    logic [31:0] data;
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address;
      address = i < 8 ? ADDR_IN_POWER + 12'(4 * i) : ADDR_SEC_POWER + 12'(4 * (i - 8));
      read_register(address, data);
      if (i < 8)
        power_in[i] = data;
      else
        power_sector[i - 8] = data;
    end
  endtask

  // Random address of a register that software writes without side effects
  function automatic logic [11:0] random_plain_address();
    case ($urandom_range(4))
      0: return ADDR_MUTE_THR + 12'(4 * $urandom_range(7));
      1: return ADDR_UNMUTE_THR + 12'(4 * $urandom_range(7));
      2: return ADDR_SEC_TARGET + 12'(4 * $urandom_range(3));
      3: return ADDR_CTRL;
      default: return ADDR_SHADOW + 12'(4 * $urandom_range(63));
    endcase
  endfunction

  // Random address whose value the bench follows under traffic
  function automatic logic [11:0] random_read_address();
    case ($urandom_range(5))
      0: return ADDR_ID;
      1: return ADDR_SQ_FACTOR + 12'(4 * $urandom_range(7));
      2: return 12'h018 + 12'(4 * $urandom_range(9));
      3: return ADDR_ACTIVE + 12'(4 * $urandom_range(63));
      default: return random_plain_address();
    endcase
  endfunction

  // Random register traffic until stopped, squelch kept disabled
  task automatic random_traffic();
    logic [11:0] address;
    logic [31:0] data;
    traffic_done = 0;
    skew_max = 3;
    while (!traffic_stop) begin
      if ($urandom_range(1)) begin
        address = random_plain_address();
        data = $urandom();
        if (address == ADDR_CTRL)
          data[0] = 1'b0;
        write_register(address, data);
      end else begin
        read_register(random_read_address(), data);
      end
    end
    skew_max = 0;
    traffic_done = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload

  task automatic test_workload();
    $display("workload: every route of %0d lanes enabled, full-scale data on eight inputs", lanes);
    random_table(100, 255);
    commit_table();
    check_active_table();

    // Sustained traffic with register reads alongside
    data_source = DATA_RANDOM;
    valid_percent = 100;
    start_strobes(300);
    while (strobe_on)
      check_register(random_read_address());
    drain();
    $display("workload: %0d frames output", frames_output);
  endtask

  // ---------------------------------------------------------------------------
  // Run: model cases, with IN_POWER of every input (input 7 included) and SEC_POWER after each case (R9)

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_case(input string name);
    string stem;
    string results;
    int frames;
    int settle_frames;
    int step;
    logic [43:0] line;
    stem = {"tests/cases/", name};
    foreach (case_cfg[i])
      case_cfg[i] = '1;
    foreach (case_end[i])
      case_end[i] = 'x;
    results = {CASE_RESULTS, name};
    if (!file_exists({stem, ".meta.mem"}) || !file_exists({stem, ".cfg.mem"}) || !file_exists({stem, ".in.mem"})
        || !file_exists({results, ".out.mem"}) || !file_exists({results, ".end.mem"})) begin
      error($sformatf("case %s is missing a file", name));
      return;
    end
    $readmemh({stem, ".meta.mem"}, case_meta);
    $readmemh({stem, ".cfg.mem"}, case_cfg);
    frames = int'(case_meta[0]);
    if (frames < 1 || frames > MAX_CASE_FRAMES) begin
      error($sformatf("case %s has %0d frames", name, frames));
      return;
    end
    $readmemh({stem, ".in.mem"}, case_in, 0, frames - 1);
    $readmemh({results, ".out.mem"}, case_out, 0, frames - 1);
    $readmemh({results, ".end.mem"}, case_end);
    $display("cases: %s, %0d frames", name, frames);

    // Configure from reset
    reset_block();
    frames_output = 0;
    for (int i = 0; i < MAX_CASE_WRITES; i++) begin
      line = case_cfg[i];
      if (line == 44'hFFF_0000_0000)
        break;
      if (line[43:32] == ADDR_COMMIT)
        commit_table();
      else
        write_register(line[43:32], line[31:0]);
      if (i == MAX_CASE_WRITES - 1)
        error($sformatf("case %s has no end marker", name));
    end
    step = int'(reg_ctrl[15:8]);

    // Drive the frames and compare every output
    case_mode = 1;
    case_sent = 0;
    data_source = DATA_CASE;
    start_strobes(frames);
    wait (!strobe_on);
    drain();
    if (frames_output != frames)
      error($sformatf("case %s output %0d frames of %0d", name, frames_output, frames));

    // Let the loop settle, then read the estimates and factors
    settle_frames = step > 0 ? 256 / step + 40 : 300;
    if (settle_frames < 300)
      settle_frames = 300;
    wait_frames(settle_frames);
    for (int i = 0; i < 8; i++) begin
      axi_read_expect(ADDR_IN_POWER + 12'(4 * i), case_end[1 + i], "IN_POWER", i);
      if (case_end[1 + i] !== power_in[i])
        error($sformatf("case %s: IN_POWER[%0d] in the case file %h differs from the bench's %h", name, i,
                        case_end[1 + i], power_in[i]));
    end
    for (int k = 0; k < 4; k++) begin
      axi_read_expect(ADDR_SEC_POWER + 12'(4 * k), case_end[9 + k], "SEC_POWER", k);
      if (case_end[9 + k] !== power_sector[k])
        error($sformatf("case %s: SEC_POWER[%0d] in the case file %h differs from the bench's %h", name, k,
                        case_end[9 + k], power_sector[k]));
    end
    for (int i = 0; i < 8; i++)
      axi_read_expect(ADDR_SQ_FACTOR + 12'(4 * i), case_end[0][i] ? 32'h0001_0000 : UNITY_FACTOR, "SQ_FACTOR", i);
    case_mode = 0;
    data_source = DATA_RANDOM;
  endtask

  task automatic axi_read_expect(input logic [11:0] address, input logic [31:0] value, input string name,
                                 input int index);
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;
    axi_read(address, data, response, accepted, answered);
    if (response != OKAY || data !== value)
      error($sformatf("%s[%0d] reads %h (response %0d), expected %h", name, index, data, response, value));
  endtask

  task automatic test_cases();
    run_case("squelch_ramp");
    run_case("routes_mixed");
  endtask

  // ---------------------------------------------------------------------------
  // Run: rounding at the sector outputs

  // Sector k adds input 2k at unity gain and input 2k + 1 at a gain of one LSB, so each
  // accumulator holds 1024 times the first sample plus the second
  task automatic test_rounding();
    longint cases [32][3];
    logic [255:0] frames [$];
    logic [255:0] data;
    int frames_before;

    // Accumulator in 1/1024 of an output LSB, truncated result, rounded result
    cases = '{
      '{0, 0, 0}, '{1, 0, 0}, '{-1, -1, 0}, '{512, 0, 0}, '{-512, -1, 0}, '{1536, 1, 2}, '{2560, 2, 2},
      '{3584, 3, 4}, '{-1536, -2, -2}, '{-2560, -3, -2}, '{-3584, -4, -4}, '{2561, 2, 3}, '{2559, 2, 2},
      '{-2559, -3, -2}, '{-2561, -3, -3}, '{1049088, 1024, 1024}, '{1050112, 1025, 1026},
      '{-1049088, -1025, -1024}, '{-1050112, -1026, -1026},
      '{33552896, 32766, 32766}, '{33553408, 32767, 32767}, '{33553919, 32767, 32767},
      '{33553920, 32767, 32767}, '{33553921, 32767, 32767}, '{33554944, 32767, 32767},
      '{-33552896, -32767, -32766}, '{-33553920, -32768, -32768}, '{-33554432, -32768, -32768},
      '{-33554943, -32768, -32768}, '{-33554944, -32768, -32768}, '{-33554945, -32768, -32768},
      '{-33555968, -32768, -32768}
    };
    $display("rounding: %0d accumulator values, %s", $size(cases),
             ROUND_HALF_EVEN ? "rounded half to even" : "truncated");

    // Check the bench's own arithmetic against the table first
    foreach (cases[n]) begin
      longint expected;
      expected = ROUND_HALF_EVEN ? cases[n][2] : cases[n][1];
      if (sector_value(cases[n][0]) !== 16'(expected))
        error($sformatf("bench rounds %0d to %0d, the table gives %0d", cases[n][0],
                        $signed(sector_value(cases[n][0])), expected));
    end

    // Split each value into 1024 times a whole part plus a remainder, eight values a frame
    data = '0;
    foreach (cases[n]) begin
      longint whole;
      longint remainder;
      int sector;
      int part;
      whole = cases[n][0] >>> 10;
      if (whole > 32767)
        whole = 32767;
      if (whole < -32768)
        whole = -32768;
      remainder = cases[n][0] - 1024 * whole;
      sector = (n / 2) % 4;
      part = n % 2 == 0 ? 16 : 0;
      data[64*sector + part +: 16] = 16'(whole);
      data[64*sector + 32 + part +: 16] = 16'(remainder);
      if (n % 8 == 7) begin
        frames.push_back(data);
        data = '0;
      end
    end

    // Route both inputs of every sector, then send one frame of values per strobe
    for (int sector = 0; sector < 4; sector++) begin
      set_entry(4 * sector, route_word(1, sector, 2 * sector, 0), {4'b0, 12'h400, 4'b0, 12'h000});
      set_entry(4 * sector + 1, route_word(1, sector, 2 * sector + 1, 0), {4'b0, 12'h001, 4'b0, 12'h000});
    end
    commit_table();
    check_active_table();
    frames_before = frames_output;
    data_source = DATA_FIXED;
    fixed_valid = 8'hFF;
    fixed_data = frames[0];
    start_strobes(frames.size());
    for (int n = 1; n < frames.size(); n++) begin
      longint strobe_edge;
      wait_strobe(strobe_edge);
      fixed_data = frames[n];
    end
    wait (!strobe_on);
    drain();
    if (frames_output - frames_before != frames.size())
      error($sformatf("rounding: %0d frames output of %0d", frames_output - frames_before, frames.size()));
    data_source = DATA_RANDOM;
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets (R1)

  function automatic string request_name(input bit is_write);
    if (is_write)
      return "writes";
    return "reads";
  endfunction

  function automatic string kind_name(input int kind);
    return kind == CORE ? "rst_n" : kind == AXI ? "axi_aresetn" : "both resets";
  endfunction

  // Bring the request counts since axi_aresetn to the given parity
  task automatic set_parity(input int write_parity, input int read_parity);
    if (write_requests % 2 != write_parity)
      write_register(ADDR_MUTE_THR + 12'(4 * $urandom_range(7)), $urandom());
    if (read_requests % 2 != read_parity)
      check_register(ADDR_ID);
    if (write_requests % 2 != write_parity || read_requests % 2 != read_parity)
      error("request parity not reached");
  endtask

  // Access on both channels in the first axi_aclk cycle after the resets end
  task automatic first_access(input logic [11:0] write_address, input logic [31:0] value,
                              input logic [11:0] read_address);
    longint released;
    released = cycle;
    fork
      write_register(write_address, value);
      check_register(read_address);
    join
    if (wr_issue_edge > released + 2 || rd_issue_edge > released + 2)
      $display("resets: first access presented %0d and %0d cycles after release", wr_issue_edge - released,
               rd_issue_edge - released);
  endtask

  task automatic mid_traffic_reset(input int kind, input int length);
    logic [11:0] scratch;
    ensure_table();
    traffic_stop = 0;
    fork
      random_traffic();
    join_none
    wait_clk($urandom_range(200, 40));
    traffic_stop = 1;
    @(negedge clk);
    pulse_reset(kind, length);
    scratch = ADDR_MUTE_THR + 12'(4 * $urandom_range(7));
    first_access(scratch, $urandom(), ADDR_SEC_TARGET + 12'(4 * $urandom_range(3)));
    wait (traffic_done);
    resolve_uncertain();
    check_registers();
    wait_frames(4);
  endtask

  // Keep a table in use so that mid-traffic resets cut real outputs
  task automatic ensure_table();
    for (int e = 0; e < 32; e++)
      if (active_route[e][31])
        return;
    random_table(90, 6);
    commit_table();
  endtask

  // Reset asserted a given number of clk cycles after a request is presented
  task automatic sweep_reset(input int kind, input bit is_write, input int offset, input int parity);
    logic [11:0] target;
    logic [11:0] scratch;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int count;
    target = ADDR_MUTE_THR + 12'(4 * $urandom_range(7));
    scratch = ADDR_UNMUTE_THR + 12'(4 * $urandom_range(7));
    old_value = $urandom() | 32'h1;
    new_value = old_value ^ 32'h8000_0100;
    write_register(target, old_value);
    write_register(ADDR_SEC_TARGET + 12'd4, $urandom() | 32'h1);
    set_parity(parity, parity);
    count = is_write ? wr_issue_count : rd_issue_count;
    fork
      begin
        if (is_write)
          write_register(target, new_value);
        else
          check_register(target);
      end
      begin
        if (is_write)
          wait (wr_issue_count != count);
        else
          wait (rd_issue_count != count);
        @(negedge clk);
        while (cycle < (is_write ? wr_issue_edge : rd_issue_edge) + offset)
          @(negedge clk);
        pulse_reset(kind, kind == AXI ? AXI_RESET_MIN : CORE_RESET_MIN);
        first_access(scratch, $urandom(), ADDR_SEC_TARGET + 12'd4);
      end
    join
    resolve_uncertain();
    check_register(target);

    // A late replay of the cut write would overwrite this value
    new_value = $urandom();
    write_register(target, new_value);
    check_register(target);
    wait_clk(12);
    check_register(target);
    check_register(scratch);
  endtask

  // Reset with no request in flight, after an odd or even number of earlier requests
  task automatic idle_reset(input int kind, input int parity);
    logic [11:0] target;
    longint strobe_edge;
    target = ADDR_MUTE_THR + 12'(4 * $urandom_range(7));
    if (kind == AXI) begin
      // A replayed clear of REALIGN would show after this reset
      set_parity(1 - parity, parity);
      write_register(ADDR_STATUS, 32'h1);
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + 4;
      wait_frames(2);
      if (!status_realign)
        error("early strobe did not set REALIGN in the model");
    end else begin
      // A replayed write would show in a register that rst_n has cleared
      set_parity(1 - parity, parity);
      write_register(target, $urandom() | 32'h1);
    end
    wait_clk($urandom_range(6));
    pulse_reset(kind, kind == AXI ? AXI_RESET_MIN : CORE_RESET_MIN);
    fork
      check_register(kind == AXI ? ADDR_STATUS : target);
      write_register(ADDR_UNMUTE_THR, $urandom());
    join
    wait_clk(20);
    check_register(kind == AXI ? ADDR_STATUS : target);
    check_registers();
    if (kind == AXI)
      write_register(ADDR_STATUS, 32'h3);
  endtask

  // A commit held for its boundary when rst_n arrives is answered with SLVERR
  task automatic commit_cut(input int offset);
    int response;
    int core_before;
    longint accepted;
    longint answered;
    longint strobe_edge;
    int count;
    random_table(90, 4);
    open_commit_window();
    wait_strobe(strobe_edge);
    wait_clk(offset);
    core_before = core_epoch;
    count = wr_accept_count;
    fork
      axi_write(ADDR_COMMIT, $urandom(), 4'hF, response, accepted, answered);
      begin
        wait (wr_accept_count != count);
        @(negedge clk);
        pulse_reset(CORE, CORE_RESET_MIN);
      end
    join
    finish_commit(0, response, core_before, accepted, answered);
    if (response == SLVERR)
      commit_cut_count++;
    wait_clk(RELEASE_EDGES + 2);
    check_active_table();
  endtask

  int commit_cut_count;

  // Last strobe that holds the commit boundary off, -1 until it is chosen
  longint hold_last_strobe;

  // Keep strobes seven cycles apart, so that the frame restarts before phase 7 and a pending commit waits, then
  // stop them after the chosen last strobe. The boundary comes eight cycles after that strobe.
  task automatic hold_boundary();
    longint strobe_edge;
    forever begin
      wait_strobe(strobe_edge);
      if (strobe_edge == hold_last_strobe) begin
        strobe_on = 0;
        break;
      end
      if (hold_last_strobe > strobe_edge && hold_last_strobe <= strobe_edge + FRAME - 2)
        next_strobe = hold_last_strobe;
      else
        next_strobe = strobe_edge + FRAME - 2;
    end
  endtask

  // Cycles from a write's handshake to the taking of its response, measured on a plain write
  longint write_turnaround;

  // A commit accepted before axi_aresetn and decided after it is carried out once, and its dropped response must
  // not answer the first write after the reset. The last strobe comes offset cycles after the reset pin rises and
  // the boundary eight cycles later, so low offsets decide the commit during the reset and high ones while the first
  // write waits for its response.
  task automatic commit_axi_cut(input int offset, input bit refuse);
    int commit_response;
    longint commit_accepted;
    longint commit_answered;
    int response;
    longint accepted;
    longint answered;
    int count;
    int core_before;
    int axi_before;
    int b_before;
    logic [11:0] target;
    logic [31:0] value;
    logic [31:0] old_value;
    longint strobe_edge;
    longint released;

    // Shadow table, with one slot naming input 3 twice when refused
    random_table(90, 4);
    if (refuse) begin
      set_entry(8, route_word(1, 0, 3, 1), random_gain());
      set_entry(9, route_word(1, 1, 3, 2), random_gain());
    end
    if (table_conflict() != refuse)
      error("commit_axi_cut: the shadow table does not match the case");

    // Strobes seven cycles apart, then the commit
    hold_last_strobe = -1;
    start_strobes();
    fork
      hold_boundary();
    join_none
    wait_strobe(strobe_edge);
    wait_strobe(strobe_edge);
    if (!refuse)
      open_commit_window();
    count = wr_accept_count;
    target = ADDR_MUTE_THR + 12'(4 * $urandom_range(7));
    value = $urandom();
    fork
      axi_write(ADDR_COMMIT, $urandom(), 4'hF, commit_response, commit_accepted, commit_answered);
      begin
        wait (wr_accept_count != count);
        @(negedge clk);

        // Choose the last strobe, then reset the slave while the commit waits
        hold_last_strobe = cycle + AXI_RESET_MIN + offset;
        if (next_strobe > hold_last_strobe)
          next_strobe = hold_last_strobe;
        pulse_reset(AXI, AXI_RESET_MIN);
        released = cycle;

        // First write, presented in the cycle after the reset
        core_before = core_epoch;
        axi_before = axi_epoch;
        old_value = expected_read(target);
        b_before = b_count;
        axi_write(target, value, 4'hF, response, accepted, answered);
        judge_write(target, value, 4'hF, old_value, core_before, axi_before, response, accepted, answered);
        if (response != NO_RESPONSE && answered - accepted != write_turnaround)
          error($sformatf("commit_axi_cut: first write answered %0d cycles after its handshake, expected %0d",
                          answered - accepted, write_turnaround));
        $display("resets: first write accepted %0d and answered %0d cycles after the pin rose, response %0d",
                 accepted - released, answered - released, response);
      end
    join
    if (commit_response != NO_RESPONSE)
      error($sformatf("commit_axi_cut: commit cut by axi_aresetn answered %0d", commit_response));

    // Let the commit land, then look for a stray response
    while (strobe_on || cycle < hold_last_strobe + FRAME + 4)
      @(negedge clk);
    if (refuse) begin
      status_refused = 1;
    end else begin
      for (int e = 0; e < 32; e++) begin
        active_route[e] = pending_route[e];
        active_gain[e] = pending_gain[e];
      end
      commit_window = 0;
    end
    wait_clk(AXI_RESET_MIN);
    if (b_count != b_before + 1 || b_count != aw_count)
      error($sformatf("commit_axi_cut: %0d write responses after axi_aresetn for one write", b_count - b_before));
    drain();
    check_register(target);
    check_register(ADDR_STATUS);
    check_active_table();
    write_register(ADDR_STATUS, 32'h3);
  endtask

  // Entry 4 is enabled (sector 2, input 4, delay 2), so a stray copy of it shows in the outputs. Entry 5 stays
  // disabled, so a copy of it shows only in ACTIVE_ROUTE[5].
  localparam int HELD_ENTRY = 4;
  localparam logic [31:0] HELD_ROUTE = 32'h8000_2402;
  localparam logic [31:0] HELD_ROUTE_OFF = 32'h0000_2402;
  localparam int SPARE_ENTRY = 5;
  localparam logic [31:0] SPARE_ROUTE = 32'h0000_1305;

  // Cycles from the handshake of a commit copied at once to its response, the least that any commit takes
  longint commit_turnaround;

  // Cycles from presenting a write to its handshake
  longint handshake_lag;

  // Commit a known table while the counter is unlocked after rst_n
  task automatic known_table();
    int response;
    int core_before;
    longint accepted;
    longint answered;
    drain();
    pulse_reset(CORE, CORE_RESET_MIN);
    wait_clk(RELEASE_EDGES + 2);
    set_entry(0, route_word(1, 0, 1, 0), random_gain());
    set_entry(HELD_ENTRY, HELD_ROUTE, random_gain());
    set_entry(SPARE_ENTRY, SPARE_ROUTE, random_gain());
    set_entry(8, route_word(1, 3, 6, 1), random_gain());
    core_before = core_epoch;
    axi_write(ADDR_COMMIT, $urandom(), 4'hF, response, accepted, answered);
    finish_commit(0, response, core_before, accepted, answered);
    commit_turnaround = answered - accepted;
    handshake_lag = accepted - wr_issue_edge;
    $display("resets: unlocked commit answered %0d cycles after its handshake, %0d after it was presented",
             commit_turnaround, answered - wr_issue_edge);
    start_strobes();
    wait_frames(3);
  endtask

  // Write of CTRL or COMMIT abandoned by axi_aresetn in its ready cycle, with a read of CTRL beside the write of
  // CTRL. The pin falls offset cycles after the request is presented, after the edge that raises ready.
  task automatic abandoned_request(input bit is_commit, input int offset);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] route;
    int response;
    int read_response;
    int core_before;
    int axi_before;
    int count;
    longint accepted;
    longint answered;
    longint read_accepted;
    longint read_answered;
    longint fall_edge;
    string request_text;
    string register_text;

    // Make the write visible if it acts
    if (is_commit) begin
      address = ADDR_COMMIT;
      request_text = "commit";
      register_text = "ACTIVE_ROUTE[5]";
      route = shadow_route[SPARE_ENTRY];
      route[7:0] = route[7:0] + 8'd1;
      set_entry(SPARE_ENTRY, route, shadow_gain[SPARE_ENTRY]);
      old_value = active_route[SPARE_ENTRY];
    end else begin
      address = ADDR_CTRL;
      request_text = "CTRL write and read";
      register_text = "CTRL";
      if (reg_ctrl != CTRL_RESET)
        write_register(ADDR_CTRL, CTRL_RESET);
      old_value = reg_ctrl;
    end
    wait_clk(4);

    // Present the request, then drop axi_aresetn while ready is high
    core_before = core_epoch;
    axi_before = axi_epoch;
    count = wr_issue_count;
    read_response = NO_RESPONSE;
    read_accepted = -1;
    fork
      axi_write(address, 32'h0000_3801, 4'hF, response, accepted, answered);
      if (!is_commit)
        axi_read(ADDR_CTRL, data, read_response, read_accepted, read_answered);
      begin
        wait (wr_issue_count != count);
        @(negedge clk);
        while (cycle < wr_issue_edge + offset)
          @(negedge clk);
        if (!(s_axi_awready && s_axi_wready && s_axi_awvalid && s_axi_wvalid))
          error($sformatf("write to %h: ready not high %0d cycles after it was presented", address, offset));
        if (!is_commit && !(s_axi_arready && s_axi_arvalid))
          error($sformatf("read of CTRL: ready not high %0d cycles after it was presented", offset));
        fall_edge = cycle;
        pulse_reset(AXI, AXI_RESET_MIN);
      end
    join
    $display("resets: %s abandoned, axi_aresetn falling after edge %0d, %0d cycles after presenting", request_text,
             fall_edge, fall_edge - wr_issue_edge);

    // Expect neither a handshake nor a response
    judge_write(address, 32'h0000_3801, 4'hF, old_value, core_before, axi_before, response, accepted, answered);
    if (response != NO_RESPONSE || accepted >= 0)
      error($sformatf("abandoned write: handshake at %0d and response %0d, expected neither", accepted, response));
    if (!is_commit && (read_response != NO_RESPONSE || read_accepted >= 0))
      error($sformatf("abandoned read: handshake at %0d and response %0d, expected neither", read_accepted,
                      read_response));

    // Read back after the reset and after two more frames
    for (int round = 0; round < 2; round++) begin
      axi_read(is_commit ? ADDR_ACTIVE + 12'(8 * SPARE_ENTRY) : ADDR_CTRL, data, response, accepted, answered);
      if (response != OKAY)
        error($sformatf("read of %s after the abandoned request answered %0d", register_text, response));
      else if (data !== old_value)
        error($sformatf("%s reads %h %0d cycles after the abandoned request, expected %h", register_text, data,
                        answered - fall_edge, old_value));
      else
        $display("resets: %s reads %h %0d cycles later", register_text, data, answered - fall_edge);
      wait_frames(2);
    end
  endtask

  // Strobe plan of second_commit
  longint hold_pause;
  bit hold_release;
  bit second_answered;

  // Send strobes two cycles apart, so that each one realigns the counter and a pending commit waits. The strobe
  // after the pause comes ten cycles later, which lets the one copy at edge E8 of the pause strobe through.
  // Stop when released, or 24 cycles after the pause if the second commit is still unanswered, so that it gets
  // a copy of its own.
  task automatic hold_strobes();
    int count;
    count = strobes_sent;
    while (!hold_release && !(hold_pause >= 0 && !second_answered && cycle >= hold_pause + 24)) begin
      @(negedge clk);
      if (strobes_sent != count) begin
        count = strobes_sent;
        if (last_sent_edge == hold_pause)
          next_strobe = hold_pause + 10;
        else if (hold_pause > last_sent_edge && hold_pause < last_sent_edge + 2)
          next_strobe = hold_pause;
        else
          next_strobe = last_sent_edge + 2;
      end
    end
    strobe_on = 0;
  endtask

  // A commit left pending by axi_aresetn is copied at edge E8 of the pause strobe. A second commit acts shift
  // cycles after that copy, and only a copy after the edge at which it acts may answer it.
  task automatic second_commit(input int shift);
    int response;
    int first_response;
    int core_before;
    int count;
    longint accepted;
    longint answered;
    longint first_accepted;
    longint first_answered;
    longint strobe_edge;
    longint present_edge;
    longint act_edge;
    longint copy_edge;
    longint served_edge;
    longint expected_answer;
    logic [31:0] status;
    logic [31:0] data;
    int read_response;
    longint read_accepted;
    longint read_answered;

    // Enable entry 4 in the shadow table, as in the active one
    set_entry(HELD_ENTRY, HELD_ROUTE, shadow_gain[HELD_ENTRY]);

    // Hold the boundary off, then cut the first commit with axi_aresetn
    hold_pause = -1;
    hold_release = 0;
    second_answered = 0;
    start_strobes();
    fork
      hold_strobes();
    join_none
    wait_strobe(strobe_edge);
    wait_strobe(strobe_edge);
    open_commit_window();
    count = wr_accept_count;
    fork
      axi_write(ADDR_COMMIT, $urandom(), 4'hF, first_response, first_accepted, first_answered);
      begin
        wait (wr_accept_count != count);
        @(negedge clk);
        pulse_reset(AXI, AXI_RESET_MIN);
      end
    join
    if (first_response != NO_RESPONSE)
      error($sformatf("second_commit: first commit cut by axi_aresetn answered %0d", first_response));

    // Write a shadow gain, which the pending copy takes
    write_register(ADDR_SHADOW + 12'(8 * HELD_ENTRY + 4), random_gain());
    open_commit_window();

    // Plan the second commit on an axi_aclk edge, and the pause strobe from it
    @(negedge clk);
    present_edge = cycle + (axi_aclk ? 2 : 1);
    while (present_edge < cycle + 10)
      present_edge += 2;
    act_edge = present_edge + handshake_lag + WRITE_ACT_EDGES;
    copy_edge = act_edge - shift;
    hold_pause = copy_edge - COPY_PHASE;
    if (next_strobe > hold_pause)
      next_strobe = hold_pause;

    // Present the second commit
    while (cycle < present_edge - 1)
      @(negedge clk);
    core_before = core_epoch;
    axi_write(ADDR_COMMIT, $urandom(), 4'hF, response, accepted, answered);
    second_answered = 1;
    if (wr_issue_edge != present_edge || accepted != present_edge + handshake_lag)
      error($sformatf("second_commit: commit presented at %0d with its handshake at %0d, planned %0d and %0d",
                      wr_issue_edge, accepted, present_edge, present_edge + handshake_lag));
    finish_commit(0, response, core_before, accepted, answered);

    // Check the copy that answered it. The response is taken at an axi_aclk edge, so a copy one clk cycle later
    // than an unlocked commit's is still answered at the same edge.
    served_edge = shift < 0 ? copy_edge : last_sent_edge + COPY_PHASE;
    expected_answer = accepted + commit_turnaround + 2 * ((served_edge - act_edge - 1) / 2);
    if (answered - accepted < commit_turnaround)
      error($sformatf("second_commit: answered %0d cycles after its handshake, expected at least %0d",
                      answered - accepted, commit_turnaround));
    else if (answered != expected_answer)
      error($sformatf("second_commit: answered at %0d, expected %0d from the copy at %0d", answered,
                      expected_answer, served_edge));

    // Clear entry 4 in the shadow table only, then read STATUS
    write_register(ADDR_SHADOW + 12'(8 * HELD_ENTRY), HELD_ROUTE_OFF);
    axi_read(ADDR_STATUS, status, read_response, read_accepted, read_answered);
    if (read_response != OKAY)
      error($sformatf("second_commit: STATUS read answered %0d", read_response));
    else if (status[9])
      error($sformatf("second_commit: STATUS reads %h after the commit response, expected COMMIT_PENDING 0",
                      status));
    else if (status !== status_value())
      error($sformatf("second_commit: STATUS reads %h, expected %h", status, status_value()));

    // Stop the strobes, then look for a copy without a commit
    hold_release = 1;
    wait (!strobe_on);
    wait_frames(4);
    axi_read(ADDR_ACTIVE + 12'(8 * HELD_ENTRY), data, read_response, read_accepted, read_answered);
    if (read_response != OKAY)
      error($sformatf("second_commit: ACTIVE_ROUTE[4] read answered %0d", read_response));
    else if (data !== HELD_ROUTE)
      error($sformatf("second_commit: ACTIVE_ROUTE[4] reads %h %0d cycles after the last strobe, expected %h",
                      data, read_answered - last_sent_edge, HELD_ROUTE));
    $display("resets: second commit acting at %0d, %0d after the pending copy at %0d, answered after %0d cycles",
             act_edge, shift, copy_edge, answered - accepted);
    $display("resets: copy for it expected at %0d, then STATUS %h and ACTIVE_ROUTE[4] %h", served_edge, status,
             data);
  endtask

  task automatic test_resets();
    int kinds [3];
    kinds = '{CORE, AXI, BOTH};
    data_source = DATA_RANDOM;
    valid_percent = 90;
    start_strobes();

    // Random start state
    random_table(90, 6);
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_MUTE_THR + 12'(4 * i), $urandom());
      write_register(ADDR_UNMUTE_THR + 12'(4 * i), $urandom());
    end
    ensure_table();

    // Each reset alone and both together, in mid-traffic, then an access in the first cycle
    for (int round = 0; round < 9; round++) begin
      $display("resets: %s in mid-traffic, round %0d", kind_name(kinds[round % 3]), round);
      mid_traffic_reset(kinds[round % 3], round < 3 ? 8 : $urandom_range(30, 8));
    end

    // Minimum-length resets at every clk cycle of a write and of a read in flight
    for (int kind = 0; kind < 3; kind++) begin
      for (int is_write = 1; is_write >= 0; is_write--) begin
        cut_okay = 0;
        cut_slverr = 0;
        cut_lost = 0;
        for (int offset = 0; offset < 14; offset++)
          sweep_reset(kinds[kind], is_write != 0, offset, offset % 2);
        $display("resets: %s swept across 14 %s: %0d cut requests answered OKAY, %0d SLVERR, %0d discarded",
                 kind_name(kinds[kind]), request_name(is_write != 0), cut_okay, cut_slverr, cut_lost);
      end
    end

    // No request created or replayed after odd and even request counts
    for (int kind = 0; kind < 3; kind++)
      for (int parity = 0; parity < 2; parity++) begin
        $display("resets: %s with no request in flight, after %s counts", kind_name(kinds[kind]),
                 parity ? "odd" : "even");
        idle_reset(kinds[kind], parity);
      end

    // rst_n in each cycle of a frame with the strobes stopped there, so the estimates start again from zero
    for (int offset = 0; offset < FRAME; offset++) begin
      longint strobe_edge;
      $display("resets: rst_n %0d cycles after a strobe, strobes stopped", offset);
      wait_strobe(strobe_edge);
      wait_clk(offset);
      strobe_on = 0;
      pulse_reset(CORE, CORE_RESET_MIN);
      wait_clk(RELEASE_EDGES + 2 * FRAME);
      check_power();
      ensure_table();
      start_strobes(3);
      wait (!strobe_on);
      drain();
      check_power();
      start_strobes();
    end

    // Requests presented while rst_n holds the block are accepted after it and act once
    for (int round = 0; round < 4; round++) begin
      $display("resets: requests presented %0d cycles into rst_n", 10 + round);
      @(negedge clk);
      fork
        pulse_reset(CORE, CORE_RESET_MIN + 10);
        begin
          wait_clk(10 + round);
          fork
            write_register(ADDR_MUTE_THR + 12'(4 * round), $urandom());
            check_register(ADDR_SEC_TARGET + 12'(4 * round));
          join
        end
      join
      check_register(ADDR_MUTE_THR + 12'(4 * round));
      check_registers();
    end

    // Commits held for their boundary when rst_n arrives
    commit_cut_count = 0;
    for (int offset = 0; offset < FRAME; offset++)
      commit_cut(offset);
    $display("resets: %0d of %0d pending commits answered SLVERR", commit_cut_count, FRAME);
    if (commit_cut_count == 0)
      error("no commit cut by rst_n was answered with SLVERR");
    check_registers();

    // Commits waiting for their boundary when axi_aresetn arrives, decided during the reset and after it
    write_turnaround = -1;
    begin
      int response;
      longint accepted;
      longint answered;
      axi_write(ADDR_MUTE_THR, 32'h1234_5678, 4'hF, response, accepted, answered);
      if (response != OKAY)
        error($sformatf("write to MUTE_THR answered %0d", response));
      model_write(ADDR_MUTE_THR, 32'h1234_5678);
      write_turnaround = answered - accepted;
    end
    for (int refuse = 0; refuse < 2; refuse++)
      for (int offset = -6; offset <= 6; offset++) begin
        $display("resets: axi_aresetn while a commit waits (refused %0d), boundary %0d cycles after the pin rises",
                 refuse, offset + FRAME - 1);
        commit_axi_cut(offset, refuse != 0);
      end

    // Abandon requests with axi_aresetn in their ready cycle, before the handshake
    $display("resets: rst_n, then a known table for the abandoned requests and the late commits");
    known_table();
    for (int offset = 4; offset < 6; offset++) begin
      abandoned_request(0, offset);
      abandoned_request(1, offset);
    end

    // Sweep a second commit across the copy of a commit left pending by axi_aresetn
    for (int shift = -4; shift <= 4; shift++)
      second_commit(shift);
    write_register(ADDR_STATUS, 32'h3);
    start_strobes();
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run: lock (R5)

  task automatic test_lock();
    longint strobe_edge;
    longint release_cycle;
    data_source = DATA_RANDOM;
    valid_percent = 100;
    start_strobes();

    // Release rst_n at each phase of running strobes, phase 0 putting a strobe in the first cycle after release
    for (int phase = 0; phase < FRAME; phase++) begin
      $display("lock: release %0d cycles before a running strobe", phase);
      wait_strobe(strobe_edge);
      release_cycle = strobe_edge + 2 * FRAME - RELEASE_EDGES - phase;
      pulse_reset(CORE, int'(release_cycle - cycle));
      wait_frames(4);
      check_register(ADDR_STATUS);
      if (!model_locked)
        error("no strobe locked the model");
    end

    // First frame's output with a table committed while unlocked
    for (int phase = 0; phase < FRAME; phase++) begin
      $display("lock: first strobe %0d cycles past a frame multiple after release", phase);
      @(negedge clk);
      strobe_on = 0;
      wait_clk(MAX_LATENCY + 2);
      pulse_reset(CORE, CORE_RESET_MIN + phase);
      release_cycle = cycle;
      random_table(100, 1);
      commit_table();
      change_table(2);
      @(negedge clk);
      strobes_left = 6;
      next_strobe = release_cycle + RELEASE_EDGES + phase
                    + FRAME * ((cycle + 2 - release_cycle - RELEASE_EDGES - phase + FRAME - 1) / FRAME);
      strobe_on = 1;
      wait (!strobe_on);
      drain();
      check_register(ADDR_STATUS);
    end
    start_strobes();
    wait_frames(3);
  endtask

  // ---------------------------------------------------------------------------
  // Run: realign

  task automatic clear_realign();
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h1);
    check_register(ADDR_STATUS);
  endtask

  // Let the frames drain, compare the power estimates, and resume at the locked phase
  task automatic pause_and_check();
    drain();
    check_power();
    @(negedge clk);
    next_strobe = anchor_edge + FRAME * ((cycle + 2 - anchor_edge + FRAME - 1) / FRAME);
    strobe_on = 1;
    wait_frames(2);
  endtask

  // Squelch around early strobes
  localparam logic [31:0] UNITY_GAIN = {4'b0, 12'd1024, 4'b0, 12'd0};
  localparam logic [31:0] SMALL_GAIN = {4'b0, 12'd1, 4'b0, 12'd0};
  localparam logic [15:0] QUIET = 16'd256;
  localparam logic [15:0] LOUD = 16'h4000;

  // Start from reset, so that the table and registers are written while unlocked and decisions start with the
  // first frame
  task automatic timed_setup();
    reset_block();
    squelch_timed = 1;
    decision_count = 0;
    sector_updates.delete();
    sample_factor.delete();
    factor_words.delete();
    output_by_frame.delete();
    for (int k = 0; k < 4; k++)
      sure_power[k] = 0;
    for (int i = 0; i < 8; i++)
      factor_words[0][i] = UNITY_FACTOR;
    case_mode = 0;
    case_sent = 0;
    data_source = DATA_CASE;
  endtask

  // Send a strobe, then one after each gap, and wait for every output
  task automatic strobe_plan(input int gaps [$]);
    longint strobe_edge;
    start_strobes(gaps.size() + 1);
    foreach (gaps[n]) begin
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + gaps[n];
    end
    wait (!strobe_on);
    drain();
  endtask

  // A quiet raw I of 256 comes out of a unity-gain route as the factor that scaled it
  task automatic check_factor(input string name, input int frame_number, input int sector, input int sample_number,
                              input int index);
    int seen;
    int expect_factor;
    logic [127:0] data;
    expect_factor = sample_factor[sample_number][index];
    if (!output_by_frame.exists(frame_number)) begin
      error($sformatf("%s: frame %0d, which shows sample %0d of input %0d, was not output", name, frame_number,
                      sample_number, index));
      return;
    end
    data = output_by_frame[frame_number];
    seen = int'($signed(data[32*sector + 16 +: 16]));
    if (seen != expect_factor)
      error($sformatf("%s: sample %0d of input %0d scaled by %0d, expected %0d", name, sample_number, index, seen,
                      expect_factor));
  endtask

  // SQ_FACTOR moves with every decision, so take any value that the model held while the read was in flight
  task automatic check_factor_window(input int index);
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;
    int first;
    int last;
    bit found;
    first = decision_count;
    axi_read(ADDR_SQ_FACTOR + 12'(4 * index), data, response, accepted, answered);
    last = decision_count;
    found = 0;
    for (int n = first; n <= last; n++)
      if (data === factor_words[n][index])
        found = 1;
    if (response != OKAY || !found)
      error($sformatf("SQ_FACTOR[%0d] reads %h (response %0d), expected %h to %h", index, data, response,
                      factor_words[first][index], factor_words[last][index]));
    $display("realign: SQ_FACTOR[%0d] reads %h, %0d decisions during the read", index, data, last - first);
  endtask

  // Read the moving factors, the estimates and REALIGN, then every factor once the ramps have stopped
  task automatic timed_finish(input int step);
    for (int i = 0; i < 8; i++)
      if (factor_words[decision_count][i] != UNITY_FACTOR)
        check_factor_window(i);
    check_power();
    check_register(ADDR_STATUS);
    if (!status_realign)
      error("the early strobe did not set REALIGN in the model");
    write_register(ADDR_STATUS, 32'h1);
    wait_frames(256 / step + 2);
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SQ_FACTOR + 12'(4 * i));
    write_register(ADDR_CTRL, CTRL_RESET);
    squelch_timed = 0;
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SQ_FACTOR + 12'(4 * i));
    data_source = DATA_RANDOM;
  endtask

  // Input 0 is always idle and sector 0 above target once it carries power, so every decision takes one step off
  // input 0 and each quiet sample shows how many decisions came before it. Strobe b is followed by strobe c
  // after the gap, and frame b is dropped, so sample b is read through the one-sample delay of sector 1.
  task automatic squelch_early_strobe(input int gap);
    int plan [$];
    string name;
    int step;
    int b;
    int c;
    int d;
    int e;
    name = $sformatf("realign: squelch with a strobe %0d cycles after the previous one", gap);
    $display("%s", name);
    step = 8;
    timed_setup();
    set_entry(0, route_word(1, 0, 0, 0), UNITY_GAIN);
    set_entry(4, route_word(1, 1, 0, 1), UNITY_GAIN);
    set_entry(8, route_word(1, 2, 1, 0), random_gain());
    set_entry(12, route_word(1, 3, 6, 2), random_gain());
    commit_table();
    write_register(ADDR_MUTE_THR, 32'hFFFF_FFFF);
    write_register(ADDR_UNMUTE_THR, 32'hFFFF_FFFF);
    write_register(ADDR_SEC_TARGET, 32'h0);
    write_register(ADDR_CTRL, {16'b0, 8'(step), 8'h01});

    // Quiet input 0, random data elsewhere
    for (int n = 0; n < 10; n++) begin
      case_in[n][263:256] = 8'hFF;
      for (int i = 1; i < 8; i++)
        case_in[n][32*i +: 32] = $urandom();
      case_in[n][31:0] = {QUIET, 16'(-256 * (1 + n % 5))};
    end

    // Six regular frames, then strobes b, c, d and e
    b = frames_pushed + 6;
    c = b + 1;
    d = b + 2;
    e = b + 3;
    plan = '{FRAME, FRAME, FRAME, FRAME, FRAME, FRAME, gap, FRAME, FRAME};
    strobe_plan(plan);

    // Sample c takes the factor of sample b, and d is one decision later, two after a strobe in cycle 8
    if (sample_factor[c][0] != sample_factor[b][0]
        || sample_factor[d][0] != sample_factor[c][0] - step * (gap == FRAME - 1 ? 2 : 1))
      error($sformatf("%s: the model scaled samples b, c and d by %0d, %0d and %0d", name, sample_factor[b][0],
                      sample_factor[c][0], sample_factor[d][0]));
    check_factor(name, c, 1, b, 0);
    check_factor(name, c, 0, c, 0);
    check_factor(name, d, 0, d, 0);
    check_factor(name, e, 0, e, 0);
    $display("realign: input 0 scaled by %0d, %0d, %0d and %0d at strobes b to e", sample_factor[b][0],
             sample_factor[c][0], sample_factor[d][0], sample_factor[e][0]);
    timed_finish(step);
  endtask

  // Inputs 0 and 4 decay through their thresholds between samples c and d, so they are active up to the strobe in
  // cycle 8 and idle after it. Sector 0 rises above target with frame a, whose output is the update that the
  // decision of frame c may miss, and sector 2 with frame c. Input 0 must then mute in frame d and input 4 in e.
  task automatic squelch_late_update();
    logic [31:0] threshold;
    int plan [$];
    string name;
    int step;
    int first;
    int a;
    int c;
    name = "realign: squelch with the sector update that a strobe in cycle 8 delays";
    $display("%s", name);
    step = 4;
    timed_setup();
    set_entry(0, route_word(1, 0, 0, 0), SMALL_GAIN);
    set_entry(4, route_word(1, 0, 2, 0), UNITY_GAIN);
    set_entry(8, route_word(1, 1, 0, 0), UNITY_GAIN);
    set_entry(12, route_word(1, 2, 4, 0), SMALL_GAIN);
    set_entry(16, route_word(1, 2, 3, 0), UNITY_GAIN);
    set_entry(20, route_word(1, 3, 4, 0), UNITY_GAIN);
    commit_table();

    // Loud then quiet on inputs 0 and 4, sector sources silent until frames a and c
    first = frames_pushed;
    a = 12;
    c = a + 2;
    threshold = 0;
    for (int n = 0; n < c + 5; n++) begin
      logic [31:0] sample;
      sample = n < 8 ? {LOUD, LOUD} : {QUIET, 16'(-256 * (1 + n % 5))};
      case_in[n][263:256] = 8'hFF;
      for (int i = 0; i < 8; i++)
        case_in[n][32*i +: 32] = $urandom();
      case_in[n][31:0] = sample;
      case_in[n][4*32 +: 32] = sample;
      case_in[n][2*32 +: 32] = n < a ? 32'h0 : {LOUD, LOUD};
      case_in[n][3*32 +: 32] = n < c ? 32'h0 : {LOUD, LOUD};
      if (n <= c)
        threshold = power_step(threshold, sample);
    end
    for (int i = 0; i < 8; i += 4) begin
      write_register(ADDR_MUTE_THR + 12'(4 * i), threshold);
      write_register(ADDR_UNMUTE_THR + 12'(4 * i), threshold);
    end
    write_register(ADDR_SEC_TARGET, 32'h0010_0000);
    write_register(ADDR_SEC_TARGET + 12'd8, 32'h0010_0000);
    write_register(ADDR_CTRL, {16'b0, 8'(step), 8'h01});

    // Strobe c comes eight cycles after b
    plan = '{};
    for (int n = 1; n < c + 5; n++)
      plan.push_back(n == c ? FRAME - 1 : FRAME);
    strobe_plan(plan);

    // Input 0 drops first at sample c + 2, input 4 at c + 3
    if (sample_factor[first + c + 1][0] != 256 || sample_factor[first + c + 2][0] != 256 - step
        || sample_factor[first + c + 2][4] != 256 || sample_factor[first + c + 3][4] != 256 - step)
      error($sformatf("%s: the model does not mute input 0 in frame d and input 4 in frame e", name));
    for (int n = c; n < c + 5; n++) begin
      check_factor(name, first + n, 1, first + n, 0);
      check_factor(name, first + n, 3, first + n, 4);
    end
    $display("realign: inputs 0 and 4 first scaled by %0d at strobes c + 2 and c + 3",
             sample_factor[first + c + 2][0]);
    timed_finish(step);
  endtask

  task automatic test_realign();
    longint strobe_edge;
    data_source = DATA_RANDOM;
    valid_percent = 100;
    random_table(100, 3);
    commit_table();
    start_strobes();
    wait_frames(10);
    check_register(ADDR_STATUS);

    // Early strobes at every offset, dropping the frame in progress
    for (int offset = 1; offset < FRAME; offset++) begin
      $display("realign: early strobe %0d cycles after the previous one", offset);
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + offset;
      wait_frames(4);
      clear_realign();
      pause_and_check();
    end

    // Late strobes, keeping the frame before
    for (int offset = 1; offset < FRAME; offset++) begin
      $display("realign: late strobe %0d cycles past its phase", offset);
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + FRAME + offset;
      wait_frames(4);
      clear_realign();
      pause_and_check();
    end

    // Missing strobes leave REALIGN clear
    for (int missing = 1; missing <= 3; missing++) begin
      $display("realign: %0d missing strobes", missing);
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + FRAME * (missing + 1);
      wait_frames(missing + 4);
      check_register(ADDR_STATUS);
      pause_and_check();
    end

    // Missing strobes followed by a late one, and early strobes in a row
    for (int offset = 1; offset < FRAME; offset += 3) begin
      $display("realign: missing strobe, then %0d cycles late", offset);
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + 2 * FRAME + offset;
      wait_frames(5);
      clear_realign();
      pause_and_check();
    end
    for (int offset = 2; offset < FRAME; offset += 3) begin
      $display("realign: two early strobes %0d cycles apart", offset);
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + offset;
      wait_strobe(strobe_edge);
      next_strobe = strobe_edge + offset;
      wait_frames(4);
      clear_realign();
      pause_and_check();
    end

    // Squelch decisions around early strobes, each from a fresh lock
    drain();
    for (int gap = FRAME - 1; gap > 0; gap--)
      squelch_early_strobe(gap);
    squelch_late_update();
    $display("realign: %0d realigns, %0d frames dropped", realign_count, dropped_count);
  endtask

  // ---------------------------------------------------------------------------
  // Run: tables (R2, R3, R4)

  // Enable a few shadow entries with new sectors and gains, inputs staying distinct within every slot
  task automatic change_table(input int count);
    for (int i = 0; i < count; i++) begin
      int entry;
      logic [31:0] route;
      entry = 4 * $urandom_range(7) + $urandom_range(lanes - 1);
      route = shadow_route[entry];
      route[13:12] = 2'($urandom());
      route[31] = 1'b1;
      set_entry(entry, route, random_gain());
    end
  endtask

  // Conflict-free table written word by word in random order, absent lanes included
  task automatic random_order_table();
    logic [31:0] routes [32];
    logic [31:0] gains [32];
    int inputs [8];
    int order [64];
    for (int slot = 0; slot < 8; slot++) begin
      for (int i = 0; i < 8; i++)
        inputs[i] = i;
      inputs.shuffle();
      for (int lane = 0; lane < 4; lane++) begin
        routes[4 * slot + lane] = route_word($urandom_range(9) > 0, $urandom_range(3), inputs[lane], $urandom_range(10));
        gains[4 * slot + lane] = random_gain();
      end
    end
    for (int i = 0; i < 64; i++)
      order[i] = i;
    order.shuffle();
    foreach (order[i])
      write_register(ADDR_SHADOW + 12'(4 * order[i]), order[i] % 2 ? gains[order[i] / 2] : routes[order[i] / 2]);
  endtask

  // Two enabled entries of one slot naming one input, in the lanes that exist
  task automatic make_conflict();
    int slot;
    int first;
    int second;
    logic [31:0] route;
    slot = $urandom_range(7);
    first = $urandom_range(lanes - 1);
    second = (first + 1 + $urandom_range(lanes - 2)) % lanes;
    route = shadow_route[4 * slot + first];
    route[31] = 1'b1;
    set_entry(4 * slot + first, route, shadow_gain[4 * slot + first]);
    route = shadow_route[4 * slot + second];
    route[31] = 1'b1;
    route[10:8] = shadow_route[4 * slot + first][10:8];
    set_entry(4 * slot + second, route, shadow_gain[4 * slot + second]);
  endtask

  // Commit, then at once a shadow write and STATUS reads until the commit is answered (R3)
  int pending_seen;

  task automatic commit_with_followers(input int offset, input bit refuse);
    int response;
    int follower_response;
    int count;
    int reads;
    int core_before;
    bit expect_refuse;
    bit refused_before;
    longint accepted;
    longint answered;
    longint follower_accepted;
    longint follower_answered;
    longint strobe_edge;
    logic [31:0] status [16];
    longint status_issued [16];
    longint status_answered [16];
    logic [31:0] route;
    int entry;
    int answers;
    int issues;

    // Prepare the shadow table and the follower's entry
    if (refuse)
      make_conflict();
    else
      change_table(3);
    expect_refuse = table_conflict();
    if (expect_refuse != refuse)
      error("shadow table conflict not as planned");
    entry = 4 * $urandom_range(7) + $urandom_range(lanes - 1);
    route = shadow_route[entry];
    route[7:0] = route[7:0] ^ 8'h1;
    refused_before = status_refused;

    // Issue the commit at the given offset after a strobe
    if (!expect_refuse)
      open_commit_window();
    wait_strobe(strobe_edge);
    wait_strobe(strobe_edge);
    wait_clk(offset);
    core_before = core_epoch;
    count = wr_accept_count;
    issues = wr_issue_count;
    answers = wr_answer_log.size();
    reads = 0;
    fork
      axi_write(ADDR_COMMIT, $urandom(), 4'hF, response, accepted, answered);
      begin
        wait (wr_accept_count != count);
        axi_write(ADDR_SHADOW + 12'(8 * entry), route, 4'hF, follower_response, follower_accepted,
                  follower_answered);
      end
      begin
        longint read_accepted;
        int read_response;
        wait (wr_issue_count != issues);
        while (reads < 16) begin
          axi_read(ADDR_STATUS, status[reads], read_response, read_accepted, status_answered[reads]);
          status_issued[reads] = rd_issue_edge;
          if (read_response != OKAY)
            error("STATUS read during a commit failed");
          reads++;
          if (wr_answer_log.size() > answers && status_issued[reads - 1] > wr_answer_log[answers])
            break;
        end
      end
    join
    finish_commit(expect_refuse, response, core_before, accepted, answered);
    if (follower_response != OKAY)
      error($sformatf("shadow write after the commit answered %0d", follower_response));
    else
      model_write(ADDR_SHADOW + 12'(8 * entry), route);
    if (follower_accepted <= answered)
      error("shadow write accepted while the commit was pending");

    // STATUS while pending and after
    for (int i = 0; i < reads; i++) begin
      if (status[i][9])
        pending_seen++;
      if (status_answered[i] + 4 < answered) begin
        if (!status[i][9])
          error($sformatf("STATUS read %0d cycles before the commit response shows no pending commit",
                          answered - status_answered[i]));
        if (status[i][1] != refused_before)
          error("COMMIT_REFUSED changed before the commit was answered");
      end
      if (status_issued[i] > answered) begin
        if (status[i][9])
          error("COMMIT_PENDING still set after the commit response");
        if (status[i][1] != status_refused)
          error($sformatf("COMMIT_REFUSED reads %0d after the commit response", status[i][1]));
      end
    end

    // The follower stays in the shadow table only
    wait_frames(3);
    check_register(ADDR_ACTIVE + 12'(8 * entry));
    check_register(ADDR_SHADOW + 12'(8 * entry));
    check_register(ADDR_STATUS);
    if (expect_refuse) begin
      write_register(ADDR_STATUS, 32'h2);
      check_register(ADDR_STATUS);

      // A refused commit leaves nothing pending, so a corrected shadow table waits for the next commit
      random_table(100, 8);
      wait_frames(3);
      check_active_table();
      check_register(ADDR_STATUS);
    end
  endtask

  // Commit presented at a given clk offset from a strobe, so that over the sweep the boundary meets both clk
  // cycles of the request's axi_aclk cycle (R4)
  task automatic commit_at_offset(input int offset, output int time_taken);
    int response;
    int core_before;
    longint accepted;
    longint answered;
    longint strobe_edge;
    int entry;
    change_table(2);
    open_commit_window();
    wait_strobe(strobe_edge);
    wait_strobe(strobe_edge);
    if ((strobe_edge + offset + 1) % 2 == 0)
      wait_strobe(strobe_edge);
    while (cycle < strobe_edge + offset)
      @(negedge clk);
    core_before = core_epoch;
    axi_write(ADDR_COMMIT, $urandom(), 4'hF, response, accepted, answered);
    if (wr_issue_edge != strobe_edge + offset + 1)
      error($sformatf("commit presented at %0d, planned %0d", wr_issue_edge, strobe_edge + offset + 1));
    time_taken = int'(answered - wr_issue_edge);
    finish_commit(0, response, core_before, accepted, answered);

    // Half-write the next table at once, which a second commit would copy
    entry = 4 * $urandom_range(7) + $urandom_range(lanes - 1);
    fork
      set_entry(entry, shadow_route[entry], random_gain());
      check_register(ADDR_STATUS);
    join
    wait_frames(3);
    check_register(ADDR_ACTIVE + 12'(8 * entry + 4));
    check_register(ADDR_STATUS);
  endtask

  task automatic test_tables();
    int unlocked_time;
    int fastest;
    int slowest;
    int time_taken;
    data_source = DATA_RANDOM;
    valid_percent = 100;

    // Commits before the first strobe are answered at once, refused ones too
    $display("tables: commits before the first strobe");
    random_table(100, 10);
    commit_table();
    unlocked_time = commit_time;
    check_active_table();
    make_conflict();
    commit_table();
    check_active_table();
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h2);
    random_table(100, 10);
    wait_frames(2);
    check_active_table();
    check_register(ADDR_STATUS);
    commit_table();
    if (commit_time > unlocked_time)
      unlocked_time = commit_time;
    check_active_table();
    check_register(ADDR_STATUS);

    // Shadow writes before the lock stay out of the active table
    change_table(4);
    start_strobes();
    wait_frames(12);
    check_active_table();

    // Tables with different inputs, gains and sectors, committed in traffic (R2)
    for (int round = 0; round < 6; round++) begin
      $display("tables: commit %0d in traffic", round);
      random_table(80 + 4 * round, 10);
      wait_clk($urandom_range(17));
      commit_table();
      wait_frames(4);
      check_active_table();
    end

    // Tables written in random word order, committed and used
    for (int round = 0; round < 3; round++) begin
      $display("tables: table written in random order, commit %0d", round);
      random_order_table();
      check_shadow_table();
      commit_table();
      wait_frames(4);
      check_active_table();
    end

    // Shadow write and STATUS read right after a commit (R3)
    pending_seen = 0;
    for (int offset = 0; offset < FRAME; offset++) begin
      $display("tables: shadow write and STATUS read after a commit at offset %0d", offset);
      commit_with_followers(offset, 0);
    end
    if (pending_seen == 0)
      error("no STATUS read saw COMMIT_PENDING");

    // Refused commits (R3)
    for (int offset = 0; offset < FRAME; offset += 4) begin
      $display("tables: refused commit at offset %0d", offset);
      commit_with_followers(offset, 1);
    end
    commit_table();

    // Boundary in either clk cycle of the commit's axi_aclk cycle (R4)
    fastest = 1 << 30;
    slowest = 0;
    for (int offset = 0; offset < 2 * FRAME; offset++) begin
      commit_at_offset(offset, time_taken);
      $display("tables: commit presented %0d cycles after a strobe, answered %0d cycles later", offset + 1,
               time_taken);
      if (time_taken < fastest)
        fastest = time_taken;
      if (time_taken > slowest)
        slowest = time_taken;
    end

    // Held for the boundary, response times span most of a frame, and an unlocked commit takes the shortest
    if (slowest - fastest < FRAME - 3)
      error($sformatf("locked commits answered after %0d to %0d cycles, not held for the frame boundary", fastest,
                      slowest));
    if (unlocked_time > fastest + 2)
      error($sformatf("unlocked commit answered after %0d cycles, locked ones after %0d or more", unlocked_time,
                      fastest));
    check_active_table();
    check_shadow_table();
  endtask

  // ---------------------------------------------------------------------------
  // Run: delays

  task automatic test_delays();
    int delays [4];
    delays = '{255, 0, 254, 128};

    // Delays 0 to 255, outputs zero until the buffers hold the sample
    $display("delays: 0 to 255 over 270 frames");
    for (int slot = 0; slot < 8; slot++)
      for (int lane = 0; lane < lanes; lane++)
        set_entry(4 * slot + lane, route_word(1, (slot + lane) % 4, (slot + 3 * lane) % 8,
                                              lane == 3 ? $urandom_range(255) : delays[lane] - slot * (lane == 2)),
                  lane == 1 ? (slot % 2 ? {4'b0, 12'h800, 4'b0, 12'h7FF} : {4'b0, 12'h7FF, 4'b0, 12'h800})
                            : random_gain());
    commit_table();
    data_source = DATA_RANDOM;
    valid_percent = 95;
    start_strobes(270);
    wait (!strobe_on);
    drain();

    // Saturation at both ends with gains -2048 and 2047
    $display("delays: saturation at both ends");
    for (int slot = 0; slot < 8; slot++)
      for (int lane = 0; lane < lanes; lane++)
        set_entry(4 * slot + lane, route_word(1, (slot + lane) % 4, (slot + lane) % 8, 0),
                  (slot + lane) % 2 ? {4'b0, 12'h800, 4'b0, 12'h800} : {4'b0, 12'h7FF, 4'b0, 12'h7FF});
    commit_table();
    data_source = DATA_FIXED;
    fixed_valid = 8'hFF;
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int i = 0; i < 8; i++)
        case (pattern)
          0: fixed_data[32*i +: 32] = 32'h8000_8000;
          1: fixed_data[32*i +: 32] = 32'h7FFF_7FFF;
          2: fixed_data[32*i +: 32] = 32'h8000_7FFF;
          3: fixed_data[32*i +: 32] = 32'h7FFF_8000;
          4: fixed_data[32*i +: 32] = i % 2 ? 32'h0400_FC00 : 32'hFC00_0400;
          default: fixed_data[32*i +: 32] = {16'(i * 4096 - 16384), 16'(16384 - i * 4096)};
        endcase
      start_strobes(4);
      wait (!strobe_on);
      drain();
    end

    // After rst_n the buffers count from zero again, whatever the SRAMs hold
    $display("delays: buffers refill after rst_n");
    @(negedge clk);
    pulse_reset(CORE, CORE_RESET_MIN);
    wait_clk(RELEASE_EDGES + 2);
    for (int slot = 0; slot < 8; slot++)
      for (int lane = 0; lane < lanes; lane++)
        set_entry(4 * slot + lane, route_word(1, lane, (slot + lane) % 8, 255 - 40 * lane - slot), random_gain());
    commit_table();
    data_source = DATA_RANDOM;
    start_strobes(262);
    wait (!strobe_on);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers

  task automatic check_every_register();
    for (int word = 0; word < 'h38; word++)
      check_register(12'(4 * word));
    check_shadow_table();
    check_active_table();
  endtask

  // Write a value to every mapped address, then read all back
  task automatic write_everywhere(input logic [31:0] value);
    for (int word = 0; word < 'h38; word++)
      if (word != 4 && !(word == 2 && value[0]))
        write_register(12'(4 * word), value);
    for (int word = 'h80; word < 'h100; word++)
      write_register(12'(4 * word), value);
    check_every_register();
  endtask

  // Read and write of one address accepted in the same axi_aclk cycle
  task automatic same_cycle(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    int write_response;
    int read_response;
    longint write_accepted;
    longint read_accepted;
    longint answered;
    old_value = expected_read(address);
    fork
      axi_write(address, value, 4'hF, write_response, write_accepted, answered);
      axi_read(address, data, read_response, read_accepted, answered);
    join
    if (write_accepted != read_accepted)
      error($sformatf("write and read to %h accepted at %0d and %0d, not together", address, write_accepted,
                      read_accepted));
    if (write_response != OKAY || read_response != OKAY)
      error("same-cycle access failed");
    model_write(address, value);
    if (data !== old_value)
      error($sformatf("read of %h in the cycle of a write returned %h, expected the old %h", address, data, old_value));
    check_register(address);
  endtask

  // Clear REALIGN at a sweep of clk offsets around the strobe that sets it, so that one clear meets the set in
  // the same cycle, where setting wins
  task automatic set_wins();
    longint strobe_edge;
    longint realign_edge;
    int result [int];
    int response;
    longint accepted;
    longint answered;
    logic [31:0] data;
    int last;
    bit seen_set;
    bit seen_clear;
    for (int offset = -8; offset <= 12; offset++) begin
      write_register(ADDR_STATUS, 32'h1);

      // Late strobe two frames on, with the clear presented at an axi_aclk edge exactly offset from it
      wait_strobe(strobe_edge);
      if ((strobe_edge + 2 * FRAME + 4 + offset) % 2 == 0)
        wait_strobe(strobe_edge);
      realign_edge = strobe_edge + 2 * FRAME + 4;
      next_strobe = realign_edge;
      while (cycle < realign_edge + offset - 1)
        @(negedge clk);
      axi_write(ADDR_STATUS, 32'h1, 4'hF, response, accepted, answered);
      if (response != OKAY)
        error("W1C write of STATUS failed");
      if (wr_issue_edge != realign_edge + offset)
        error($sformatf("STATUS clear presented at %0d, planned %0d", wr_issue_edge, realign_edge + offset));
      wait (last_strobe_edge >= realign_edge);
      wait_clk(4);
      axi_read(ADDR_STATUS, data, response, accepted, answered);
      result[offset + 100] = data[0];
      status_realign = data[0];
    end

    // One change, from set (cleared before) to clear (cleared after)
    foreach (result[key])
      $display("registers: REALIGN clear presented %0d cycles from the realigning strobe leaves %0d", key - 100,
               result[key]);
    last = 1;
    seen_set = 0;
    seen_clear = 0;
    foreach (result[offset]) begin
      if (result[offset] > last)
        error($sformatf("REALIGN set again by a clear presented %0d cycles after the strobe", offset - 100));
      last = result[offset];
      seen_set |= result[offset] == 1;
      seen_clear |= result[offset] == 0;
    end
    if (!seen_set || !seen_clear)
      error("the W1C sweep did not meet the realign both before and after");
    write_register(ADDR_STATUS, 32'h3);
  endtask

  task automatic test_registers();
    // Reset values
    $display("registers: reset values");
    check_every_register();

    // Access types, absent lanes read zero, address and data apart
    $display("registers: access types");
    skew_max = 3;
    write_everywhere(32'hFFFF_FFFE);
    write_everywhere(32'h0000_0000);
    write_everywhere(32'h5A5A_A5A4);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL);
    write_register(ADDR_CTRL, CTRL_RESET);
    for (int i = 0; i < 4; i++)
      write_register(ADDR_SEC_TARGET + 12'(4 * i), 32'hFFFF_FFFF);
    for (int e = 0; e < 64; e++)
      write_register(ADDR_SHADOW + 12'(4 * e), $urandom());
    check_shadow_table();

    // Every shadow word in random order, so that a write reaching the wrong word is not overwritten later
    for (int round = 0; round < 2; round++) begin
      int order [64];
      for (int i = 0; i < 64; i++)
        order[i] = i;
      order.shuffle();
      foreach (order[i])
        write_register(ADDR_SHADOW + 12'(4 * order[i]), $urandom());
      check_shadow_table();
    end

    // Unmapped addresses read zero and ignore writes
    $display("registers: unmapped addresses");
    for (int word = 7; word < 'h10; word++) begin
      write_register(12'(4 * word), $urandom());
      check_register(12'(4 * word));
    end
    for (int word = 'h38; word < 'h80; word += 3) begin
      write_register(12'(4 * word), $urandom());
      check_register(12'(4 * word));
    end
    for (int word = 'h100; word < 'h400; word += 29) begin
      write_register(12'(4 * word), $urandom());
      check_register(12'(4 * word));
    end
    check_every_register();

    skew_max = 0;

    // Address bits 1:0 are ignored
    for (int low = 1; low < 4; low++) begin
      write_register(ADDR_MUTE_THR + 12'(low), $urandom());
      check_register(ADDR_MUTE_THR);
      check_register(ADDR_ID + 12'(low));
    end

    // Partial strobes answered SLVERR, nothing written
    $display("registers: partial write strobes");
    for (int strobes = 0; strobes < 15; strobes++) begin
      write_register(ADDR_UNMUTE_THR + 12'(4 * (strobes % 8)), $urandom(), 4'(strobes));
      write_register(ADDR_SHADOW + 12'(4 * strobes), $urandom(), 4'(strobes));
      write_register(ADDR_COMMIT, $urandom(), 4'(strobes));
    end
    check_every_register();

    // Read and write to one address in one cycle
    $display("registers: read and write in one cycle");
    same_cycle(ADDR_CTRL, 32'h0000_2300);
    same_cycle(ADDR_MUTE_THR + 12'd12, $urandom());
    same_cycle(ADDR_SHADOW + 12'h010, $urandom());
    same_cycle(ADDR_SEC_TARGET + 12'd8, $urandom());

    // Commit and LOCKED in traffic, then W1C against hardware setting
    $display("registers: LOCKED, REALIGN and W1C with set-wins");
    random_table(100, 2);
    commit_table();
    data_source = DATA_RANDOM;
    valid_percent = 100;
    check_register(ADDR_STATUS);
    start_strobes();
    wait_frames(3);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS);
    set_wins();
    check_registers();
    write_register(ADDR_FASTRET, 32'hFF);
    check_register(ADDR_FASTRET);

    // Responses under backpressure, READY dropped after every handshake
    $display("registers: responses under backpressure");
    ready_idle = 0;
    for (int percent = 20; percent <= 100; percent += 40) begin
      ready_percent = percent;
      for (int i = 0; i < 20; i++) begin
        write_register(random_plain_address(), $urandom() & 32'hFFFF_FFFE);
        check_register(random_read_address());
      end
    end
    ready_percent = 100;
    ready_idle = 1;
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run: squelch

  task automatic set_all(input logic [11:0] base, input int count, input logic [31:0] value);
    for (int i = 0; i < count; i++)
      write_register(base + 12'(4 * i), value);
  endtask

  task automatic expect_factors(input logic [7:0] muted);
    for (int i = 0; i < 8; i++)
      axi_read_expect(ADDR_SQ_FACTOR + 12'(4 * i), muted[i] ? 32'h0001_0000 : UNITY_FACTOR, "SQ_FACTOR", i);
  endtask

  // Every output sample through ramps, with inputs that change between quiet and loud
  task automatic squelch_ramps(input int frames);
    int step;
    for (int i = 0; i < 8; i++) begin
      int mute_level;
      mute_level = $urandom_range(26, 12);
      write_register(ADDR_MUTE_THR + 12'(4 * i), 32'h1 << mute_level);
      write_register(ADDR_UNMUTE_THR + 12'(4 * i), 32'h1 << (mute_level + $urandom_range(4) - 1));
    end
    for (int k = 0; k < 4; k++)
      write_register(ADDR_SEC_TARGET + 12'(4 * k), 32'h1 << $urandom_range(26, 14));
    step = $urandom_range(3) == 0 ? $urandom_range(255, 1) : $urandom_range(40, 4);
    write_register(ADDR_CTRL, {16'b0, 8'(step), 8'h01});
    $display("squelch: ramps with RAMP_STEP %0d over %0d frames", step, frames);

    // Strobe in every frame, envelopes changing every 20 frames
    squelch_exact = 1;
    data_source = DATA_ENVELOPE;
    valid_percent = 97;
    start_strobes(frames);
    while (strobe_on) begin
      @(negedge clk);
      for (int i = 0; i < 8; i++)
        envelope[i] = $urandom_range(3) == 0 ? 16 : $urandom_range(13, 4);
      wait_frames(20);
    end
    drain();

    $display("squelch: %0d inputs muted and %0d unmuted so far", mute_events, unmute_events);

    // Decisions go on without strobes until every factor is 0 or 256
    wait_frames(256 / step + 30);
    for (int n = 0; n < 256 / step + 2; n++)
      squelch_decide(power_sector);
    squelch_known = 1;
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SQ_FACTOR + 12'(4 * i));
    check_power();
    $display("squelch: mute flags %b after the ramps", mute_flags);
    squelch_exact = 0;
    data_source = DATA_RANDOM;
  endtask

  // Place the thresholds so that sample n crosses MUTE_THR in the frame where P_sec crosses SEC_TARGET. Judged once
  // per frame the input is never muted, but judged between the two updates it would be idle and noisy.
  task automatic squelch_crossing(input bit rising);
    logic [31:0] estimate [100];
    logic [31:0] power;
    int n;
    reset_block();
    for (int e = 0; e < 32; e++)
      if (e % 4 < lanes)
        set_entry(e, e == 0 ? route_word(1, 0, 0, 0) : 32'h0, {4'b0, 12'd1024, 4'b0, 12'd0});
    commit_table();

    // Input 0 quiet then loud or the reverse, so that P_sec at decision n equals P_in after sample n - 2
    power = 0;
    for (int j = 0; j < 100; j++) begin
      case_in[j] = {8'h01, 224'b0, (rising ? j >= 20 : j < 60) ? 32'h4000_4000 : 32'h0};
      power = power_step(power, case_in[j][31:0]);
      estimate[j] = power;
    end
    n = rising ? 30 : 70;
    for (int i = 1; i < 8; i++)
      write_register(ADDR_MUTE_THR + 12'(4 * i), 32'h0);
    write_register(ADDR_MUTE_THR, rising ? estimate[n] : estimate[n - 1]);
    write_register(ADDR_UNMUTE_THR, 32'hFFFF_FFFF);
    write_register(ADDR_SEC_TARGET, rising ? estimate[n - 3] : estimate[n - 2]);
    write_register(ADDR_CTRL, 32'h0000_FF01);
    if (rising)
      $display("squelch: input rising through MUTE_THR as sector 0 rises through its target, frame %0d", n);
    else
      $display("squelch: input falling through MUTE_THR as sector 0 falls through its target, frame %0d", n);

    // Every output compared, then the settled factor
    squelch_exact = 1;
    case_sent = 0;
    data_source = DATA_CASE;
    start_strobes(100);
    wait (!strobe_on);
    drain();
    wait_frames(8);
    for (int k = 0; k < 4; k++)
      squelch_decide(power_sector);
    squelch_known = 1;
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SQ_FACTOR + 12'(4 * i));
    if (mute_flags != 0)
      error("the crossing muted input 0 in the model");
    squelch_exact = 0;
    data_source = DATA_RANDOM;
  endtask

  task automatic test_squelch();
    int steps [4];
    int entry;

    // Judged once per frame
    squelch_crossing(1);
    squelch_crossing(0);
    reset_block();
    steps = '{128, 255, 96, 200};

    // Exact ramps from a table committed while unlocked, then again from a new lock
    mute_events = 0;
    unmute_events = 0;
    random_table(100, 40);
    commit_table();
    squelch_ramps(600);
    reset_block();
    random_table(100, 40);
    commit_table();
    squelch_ramps(600);
    if (mute_events == 0 || unmute_events == 0)
      error("the ramps did not both mute and unmute an input");

    data_source = DATA_RANDOM;
    valid_percent = 100;

    // Settled states only from here, since factors move while registers change
    data_known = 0;
    set_all(ADDR_MUTE_THR, 8, 32'hFFFF_FFFF);
    start_strobes();

    // Only a route from an input to a sector above target mutes the input, tried in the first entry, the last
    // entry and spread over every entry
    for (int place = 0; place < 3; place++)
      for (int source = 0; source < 8; source++)
        for (int sector = 0; sector < 4; sector++) begin
          $display("squelch: route from input %0d to sector %0d, placement %0d", source, sector, place);
          write_register(ADDR_CTRL, {16'b0, 8'(steps[(source + sector) % 4]), 8'h01});

          // Unmute every input, active winning over idle
          set_all(ADDR_SEC_TARGET, 4, 32'hFFFF_FFFF);
          set_all(ADDR_UNMUTE_THR, 8, 32'h0);
          wait_frames(4);
          expect_factors(8'h00);
          set_all(ADDR_UNMUTE_THR, 8, 32'hFFFF_FFFF);

          // One route at unity gain, then its sector above target
          if (place == 0)
            entry = 0;
          else if (place == 1)
            entry = 28 + lanes - 1;
          else
            entry = 4 * ((4 * source + sector) % 8) + (4 * source + sector) / 8 % lanes;
          for (int e = 0; e < 32; e++)
            if (e % 4 < lanes)
              set_entry(e, e == entry ? route_word(1, sector, source, 0) : 32'h0, {4'b0, 12'd1024, 4'b0, 12'd0});
          commit_table();
          write_register(ADDR_SEC_TARGET + 12'(4 * sector), 32'h0);
          wait_frames(12);
          expect_factors(8'(1 << source));

          // Below target again, the idle input stays muted
          write_register(ADDR_SEC_TARGET + 12'(4 * sector), 32'hFFFF_FFFF);
          wait_frames(4);
          expect_factors(8'(1 << source));
        end

    // An input feeding all four sectors is muted when any one of them is above target
    for (int source = 0; source < 8; source++)
      for (int noisy = 0; noisy < 4; noisy++) begin
        logic [31:0] routes [32];
        $display("squelch: input %0d feeding every sector, sector %0d above target", source, noisy);
        write_register(ADDR_CTRL, {16'b0, 8'(steps[noisy]), 8'h01});
        set_all(ADDR_SEC_TARGET, 4, 32'hFFFF_FFFF);
        set_all(ADDR_UNMUTE_THR, 8, 32'h0);
        wait_frames(4);
        expect_factors(8'h00);
        set_all(ADDR_UNMUTE_THR, 8, 32'hFFFF_FFFF);
        for (int e = 0; e < 32; e++)
          routes[e] = 0;
        for (int sector = 0; sector < 4; sector++)
          routes[4 * ((2 * sector + source + noisy) % 8) + (source + sector) % lanes] = route_word(1, sector, source, 0);
        for (int e = 0; e < 32; e++)
          if (e % 4 < lanes)
            set_entry(e, routes[e], {4'b0, 12'd1024, 4'b0, 12'd0});
        commit_table();
        write_register(ADDR_SEC_TARGET + 12'(4 * noisy), 32'h0);
        wait_frames(12);
        expect_factors(8'(1 << source));
      end

    // Full tables mute every input that an entry routes to a sector above target
    for (int round = 0; round < 24; round++) begin
      logic [3:0] noisy;
      logic [7:0] muted;
      noisy = 4'($urandom_range(14, 1));
      $display("squelch: full table, sectors %b above target", noisy);
      write_register(ADDR_CTRL, {16'b0, 8'(steps[round % 4]), 8'h01});
      set_all(ADDR_SEC_TARGET, 4, 32'hFFFF_FFFF);
      set_all(ADDR_UNMUTE_THR, 8, 32'h0);
      wait_frames(4);
      expect_factors(8'h00);
      set_all(ADDR_UNMUTE_THR, 8, 32'hFFFF_FFFF);
      random_table(100, 0);
      for (int e = 0; e < 32; e++)
        if (e % 4 < lanes)
          set_entry(e, shadow_route[e], {4'b0, 12'd1024, 4'b0, 12'd0});
      commit_table();
      muted = 0;
      for (int e = 0; e < 32; e++)
        if (e % 4 < lanes && active_route[e][31] && noisy[active_route[e][13:12]])
          muted[active_route[e][10:8]] = 1'b1;
      for (int k = 0; k < 4; k++)
        if (noisy[k])
          write_register(ADDR_SEC_TARGET + 12'(4 * k), 32'h0);
      wait_frames(12);
      expect_factors(muted);
    end

    // Squelch disabled, every factor back to 256 and every flag clear
    write_register(ADDR_CTRL, CTRL_RESET);
    wait_frames(2);
    expect_factors(8'h00);
    data_known = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Run: strong-input flags

  localparam int STRONG_KINDS = 9;
  localparam logic [7:0] SWEEP_MASK = 8'h96;

  // Expected flags and raw powers of the last strong round
  logic [7:0] strong_expected;
  longint strong_power [8];

  // Strobe edges of the sweep and the pattern each one carried
  longint sweep_edge [$];
  bit sweep_pattern [$];
  bit sweep_done;
  logic [255:0] sweep_data [2];
  int burst_gap;
  bit burst_done;

  // Sample and UNMUTE_THR of one input with p just above, at or just below 4 * UNMUTE_THR
  task automatic strong_pick(input int kind, input int round, input int magnitude, input int smallest,
                             output bit valid, output logic [31:0] sample, output logic [31:0] threshold,
                             output bit is_strong, output longint power);
    longint i_part;
    longint q_part;
    i_part = longint'($urandom_range((1 << (magnitude - 1)) - 1, smallest));
    q_part = longint'($urandom_range((1 << (magnitude - 1)) - 1, 0));
    if ($urandom_range(1))
      i_part = -i_part;
    if ($urandom_range(1))
      q_part = -q_part;

    // Set the parities that give p modulo 4
    if (kind <= 2) begin
      i_part -= i_part & 1;
      q_part -= q_part & 1;
      if (i_part == 0 && q_part == 0)
        i_part = 2;
    end else if (kind <= 4) begin
      i_part |= 1;
      q_part -= q_part & 1;
    end else if (kind <= 6) begin
      i_part |= 1;
      q_part |= 1;
    end else if (kind == 8) begin
      i_part = -32768;
      q_part = -32768;
    end
    power = i_part * i_part + q_part * q_part;
    sample = {16'(i_part), 16'(q_part)};
    valid = 1;
    is_strong = 0;

    // Place the threshold against p
    case (kind)
      0: begin
        threshold = 32'(power / 4 - 1);
        is_strong = 1;
      end
      1: threshold = 32'(power / 4);
      2: threshold = 32'(power / 4 + 1);
      3: begin
        threshold = 32'((power - 1) / 4);
        is_strong = 1;
      end
      4: threshold = 32'((power + 3) / 4);
      5: begin
        threshold = 32'((power - 2) / 4);
        is_strong = 1;
      end
      6: threshold = 32'((power + 2) / 4);
      7: begin
        valid = 0;
        sample = $urandom();
        threshold = 0;
        power = 0;
      end
      default: begin
        // Full scale gives p = 2^31, where a 32-bit product of the threshold would wrap
        case (round % 4)
          0: begin
            threshold = 32'h1FFF_FFFF;
            is_strong = 1;
          end
          1: threshold = 32'h2000_0000;
          2: threshold = 32'h4000_0000;
          default: threshold = 32'h4000_0001;
        endcase
      end
    endcase
  endtask

  // Send one strobe with the given data and let its flags settle
  task automatic strobe_once(input logic [7:0] valid, input logic [255:0] data);
    fixed_valid = valid;
    fixed_data = data;
    data_source = DATA_FIXED;
    start_strobes(1);
    wait (!strobe_on);
    wait_clk(FRAME);
  endtask

  // One sample on every input with a known flag, kinds rotated over the inputs. A low magnitude of 12 keeps
  // |I| at 1024 or more, so that every threshold stays far above P_in.
  task automatic strong_round(input int round, input int kinds, input int low_magnitude);
    logic [7:0] valid;
    logic [255:0] data;
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      bit sample_valid;
      bit is_strong;
      logic [31:0] sample;
      logic [31:0] threshold;
      strong_pick((i + round) % kinds, round, $urandom_range(16, low_magnitude),
                  low_magnitude > 1 ? 1 << (low_magnitude - 2) : 0, sample_valid, sample, threshold, is_strong,
                  strong_power[i]);
      valid[i] = sample_valid;
      data[32*i +: 32] = sample;
      strong_expected[i] = is_strong;
      write_register(ADDR_UNMUTE_THR + 12'(4 * i), threshold);
    end
    strobe_once(valid, data);
    read_register(ADDR_STRONG, value);
    if (value !== {24'b0, strong_expected})
      error($sformatf("round %0d: STRONG_INPUT reads %h, expected %h", round, value, strong_expected));
  endtask

  // Read the flags in the axi_aclk cycle of an UNMUTE_THR write, then once more
  task automatic strong_same_cycle(input int index, input logic [31:0] threshold);
    logic [31:0] old_flags;
    logic [31:0] data;
    int write_response;
    int read_response;
    longint write_accepted;
    longint read_accepted;
    longint answered;
    read_register(ADDR_STRONG, old_flags);
    fork
      axi_write(ADDR_UNMUTE_THR + 12'(4 * index), threshold, 4'hF, write_response, write_accepted, answered);
      axi_read(ADDR_STRONG, data, read_response, read_accepted, answered);
    join
    if (write_accepted != read_accepted)
      error($sformatf("UNMUTE_THR write and STRONG_INPUT read accepted at %0d and %0d, not together",
                      write_accepted, read_accepted));
    if (write_response != OKAY || read_response != OKAY)
      error("same-cycle threshold write and flag read failed");
    model_write(ADDR_UNMUTE_THR + 12'(4 * index), threshold);
    if (data !== old_flags)
      error($sformatf("STRONG_INPUT read with a write of UNMUTE_THR[%0d] returned %h, expected the old %h", index,
                      data, old_flags));
    strong_expected[index] = {2'b00, 32'(strong_power[index])} > {threshold, 2'b00};
    read_register(ADDR_STRONG, data);
    if (data !== {24'b0, strong_expected})
      error($sformatf("STRONG_INPUT reads %h after UNMUTE_THR[%0d] became %h, expected %h", data, index, threshold,
                      strong_expected));
  endtask

  // Flip the sweep's pattern after each strobe
  task automatic sweep_flipper();
    longint strobe_edge;
    bit pattern;
    pattern = 0;
    while (!sweep_done) begin
      wait_strobe(strobe_edge);
      if (sweep_done)
        break;
      sweep_edge.push_back(strobe_edge);
      sweep_pattern.push_back(pattern);
      pattern = !pattern;
      fixed_data = sweep_data[pattern];
    end
  endtask

  // Reads at every offset from the strobe while the inputs change between strong and not strong in every frame
  task automatic strong_sweep();
    logic [7:0] pattern_mask [2];
    bit offset_seen [FRAME];
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;

    // Strong means 40004 against 40000, and not strong exactly 40000
    pattern_mask[0] = SWEEP_MASK;
    pattern_mask[1] = ~SWEEP_MASK;
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_UNMUTE_THR + 12'(4 * i), 32'd10000);
      for (int p = 0; p < 2; p++)
        sweep_data[p][32*i +: 32] = pattern_mask[p][i] ? {16'd200, 16'd2} : {16'd200, 16'd0};
    end
    $display("strong: reads swept over the frame, flags %h and %h in turn", pattern_mask[0], pattern_mask[1]);

    sweep_edge.delete();
    sweep_pattern.delete();
    sweep_done = 0;
    fixed_valid = 8'hFF;
    fixed_data = sweep_data[0];
    data_source = DATA_FIXED;
    start_strobes();
    fork
      sweep_flipper();
    join_none
    wait_frames(3);

    // Each pair of inputs reports the new sample from its edge E3+j on
    // Read at random cycles, and past the 48th read only until every edge of the frame has been read
    foreach (offset_seen[n])
      offset_seen[n] = 0;
    for (int n = 0; n < 48 || (n < 144 && offset_seen.sum() with (int'(item)) < FRAME); n++) begin
      logic [7:0] expected;
      int latest;
      wait_clk($urandom_range(FRAME - 1));
      axi_read(ADDR_STRONG, data, response, accepted, answered);
      latest = -1;
      foreach (sweep_edge[k])
        if (sweep_edge[k] <= accepted)
          latest = k;
      if (response != OKAY || latest < 1) begin
        error($sformatf("sweep read at %0d answered %0d", accepted, response));
        continue;
      end
      offset_seen[accepted - sweep_edge[latest]] = 1;
      for (int i = 0; i < 8; i++) begin
        int k;
        k = sweep_edge[latest] + 3 + i / 2 <= accepted ? latest : latest - 1;
        expected[i] = pattern_mask[sweep_pattern[k]][i];
      end
      if (data !== {24'b0, expected})
        error($sformatf("STRONG_INPUT read at E%0d reads %h, expected %h", accepted - sweep_edge[latest], data,
                        expected));
      if (data !== {24'b0, strong_accepted})
        error($sformatf("STRONG_INPUT read at E%0d reads %h, the bench model gives %h", accepted - sweep_edge[latest],
                        data, strong_accepted));
    end
    sweep_done = 1;
    drain();
    foreach (offset_seen[n])
      if (!offset_seen[n])
        error($sformatf("the sweep never read at E%0d", n));
  endtask

  // Hold the strobes burst_gap cycles apart until the burst is done
  task automatic burst_keeper();
    longint strobe_edge;
    while (!burst_done) begin
      wait_strobe(strobe_edge);
      if (burst_done)
        break;
      next_strobe = strobe_edge + burst_gap;
    end
  endtask

  // Strobes fewer than four cycles apart leave the later pairs out, so those keep the sample from before
  task automatic strong_burst();
    logic [7:0] expected;
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;
    for (burst_gap = 1; burst_gap <= 4; burst_gap++) begin
      $display("strong: strobes %0d cycles apart", burst_gap);
      strobe_once(8'hFF, sweep_data[0]);
      check_register(ADDR_STRONG);
      for (int i = 0; i < 8; i++)
        expected[i] = i / 2 < burst_gap ? ~SWEEP_MASK[i] : SWEEP_MASK[i];
      burst_done = 0;
      fixed_data = sweep_data[1];
      start_strobes();
      fork
        burst_keeper();
      join_none
      wait_clk(2 * FRAME);
      for (int n = 0; n < 6; n++) begin
        wait_clk($urandom_range(FRAME - 1));
        axi_read(ADDR_STRONG, data, response, accepted, answered);
        if (response != OKAY || data !== {24'b0, expected})
          error($sformatf("STRONG_INPUT reads %h in strobes %0d cycles apart, expected %h", data, burst_gap,
                          expected));
        if (data !== {24'b0, strong_accepted})
          error($sformatf("STRONG_INPUT reads %h in strobes %0d cycles apart, the bench model gives %h", data,
                          burst_gap, strong_accepted));
      end
      burst_done = 1;
      drain();

      // The last strobe of the burst reaches every pair
      axi_read_expect(ADDR_STRONG, {24'b0, ~SWEEP_MASK}, "STRONG_INPUT after the burst", burst_gap);
    end
  endtask

  task automatic test_strong();
    int muted_round;

    // Clear after reset, and clear without valid or power
    $display("strong: reset value");
    check_register(ADDR_STRONG);
    axi_read_expect(ADDR_STRONG, 32'h0, "STRONG_INPUT", 0);
    strobe_once(8'h0F, '0);
    axi_read_expect(ADDR_STRONG, 32'h0, "STRONG_INPUT", 0);

    // Every kind on every input, squelch enabled in every other round
    for (int round = 0; round < 2 * STRONG_KINDS; round++) begin
      write_register(ADDR_CTRL, round % 2 ? CTRL_RESET | 32'h1 : CTRL_RESET);
      if (round % 2)
        $display("strong: round %0d, squelch enabled", round);
      else
        $display("strong: round %0d, squelch disabled", round);
      strong_round(round, STRONG_KINDS, 1);
    end
    write_register(ADDR_CTRL, CTRL_RESET);

    // Held without strobes, following a new threshold from the next read
    $display("strong: threshold changes on held samples");
    for (int i = 0; i < 8; i++)
      if (strong_expected[i]) begin
        strong_same_cycle(i, 32'hFFFF_FFFF);
        break;
      end
    for (int i = 0; i < 8; i++)
      if (!strong_expected[i] && strong_power[i] > 0) begin
        strong_same_cycle(i, 32'(strong_power[i] / 4 - (strong_power[i] % 4 == 0)));
        break;
      end

    // Exact edge from which each pair of inputs reports a new sample
    strong_sweep();
    strong_burst();

    // axi_aresetn alone keeps the flags, rst_n alone clears them
    $display("strong: resets at their minimum length");
    strong_round(0, STRONG_KINDS, 1);
    @(negedge clk);
    pulse_reset(AXI, AXI_RESET_MIN);
    wait_clk(RELEASE_EDGES + 2);
    axi_read_expect(ADDR_STRONG, {24'b0, strong_expected}, "STRONG_INPUT after axi_aresetn", 0);
    @(negedge clk);
    pulse_reset(CORE, CORE_RESET_MIN);
    wait_clk(RELEASE_EDGES + 2);
    axi_read_expect(ADDR_STRONG, 32'h0, "STRONG_INPUT after rst_n", 0);
    check_register(ADDR_STRONG);
    strong_round(1, STRONG_KINDS, 1);

    // Flags of raw samples on inputs muted to factor 0
    for (muted_round = 0; muted_round < 2; muted_round++) begin
      $display("strong: every input muted, squelch enabled, round %0d", muted_round);
      reset_block();
      for (int e = 0; e < 32; e++)
        if (e % 4 < lanes)
          set_entry(e, e % 4 == 0 ? route_word(1, (e / 4) % 4, e / 4, 0) : 32'h0, {4'b0, 12'd1024, 4'b0, 12'd0});
      commit_table();
      set_all(ADDR_SEC_TARGET, 4, 32'h0);
      set_all(ADDR_MUTE_THR, 8, 32'hFFFF_FFFF);
      set_all(ADDR_UNMUTE_THR, 8, 32'hFFFF_FFFF);
      write_register(ADDR_CTRL, 32'h0000_FF01);
      data_known = 0;
      for (int i = 0; i < 8; i++)
        envelope[i] = 8;
      data_source = DATA_ENVELOPE;
      valid_percent = 100;
      start_strobes(6);
      wait (!strobe_on);
      wait_frames(2);

      // Thresholds far above P_in keep every input muted up to its sample
      for (int i = 0; i < 8; i++)
        write_register(ADDR_UNMUTE_THR + 12'(4 * i), 32'h0010_0000);
      wait_frames(2);
      expect_factors(8'hFF);
      strong_round(muted_round, 7, 12);
      write_register(ADDR_CTRL, CTRL_RESET);
      data_known = 1;
    end
    reset_block();
  endtask

`ifdef USX_ECO_B
  // ---------------------------------------------------------------------------
  // Run: fast_return

  // 4 * FAST_THRESHOLD is 10000^2, so a sample of I 10000 is exactly at the level
  localparam logic [31:0] FAST_THRESHOLD = 32'd25_000_000;
  localparam logic [31:0] FAST_QUIET = 32'h000A_0000;
  localparam logic [31:0] FAST_ABOVE = 32'h2710_0001;
  localparam logic [31:0] FAST_AT = 32'h2710_0000;
  localparam logic [31:0] FAST_LOUD = 32'h4E20_0000;
  localparam logic [31:0] RAMP_THRESHOLD = 32'd15_000;
  localparam logic [31:0] RAMP_RISE = 32'h0096_0096;
  localparam logic [31:0] RAMP_STRONG = 32'h00C8_00C8;
  localparam int FAST_STEP = 64;

  // Parity of the axi_aclk edges, and cycles from presenting a request to its handshake
  int axi_parity;
  int write_lag;
  int read_lag;

  task automatic fast_quiet();
    for (int i = 0; i < 8; i++)
      fixed_data[32*i +: 32] = FAST_QUIET;
  endtask

  // Send one frame of the given data, then quiet frames, and return its strobe edge. The strobe is the first one
  // whose edge has the given parity, or the next one for a parity of -1.
  task automatic fast_frame(input logic [255:0] data, input int parity, output longint strobe_edge);
    longint seen;
    wait_strobe(seen);
    while (parity >= 0 && (seen + FRAME) % 2 != parity)
      wait_strobe(seen);
    fixed_data = data;
    wait_strobe(strobe_edge);
    fast_quiet();
  endtask

  // Read SQ_FACTOR while it holds the decision of the given frame, before the next decision
  task automatic fast_factor(input int index, input longint strobe_edge, input logic [31:0] value);
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;
    while (cycle < strobe_edge + DECISION_PHASE - read_lag)
      @(negedge clk);
    axi_read(ADDR_SQ_FACTOR + 12'(4 * index), data, response, accepted, answered);
    if (accepted + 1 < strobe_edge + DECISION_PHASE + 1 || accepted + 1 >= strobe_edge + FRAME + DECISION_PHASE + 1)
      error($sformatf("SQ_FACTOR[%0d] read at edge %0d, outside the frame of strobe %0d", index, accepted,
                      strobe_edge));
    if (response != OKAY || data !== value)
      error($sformatf("SQ_FACTOR[%0d] reads %h after the strobe at %0d, expected %h", index, data, strobe_edge,
                      value));
  endtask

  // Mute every input by a noisy sector, with input 2 never idle and input 4 ready to ramp back
  task automatic fast_setup();
    reset_block();
    for (int e = 0; e < 32; e++)
      if (e % 4 < lanes)
        set_entry(e, e % 4 == 0 ? route_word(1, (e / 4) % 4, e / 4, 0) : 32'h0, UNITY_GAIN);
    commit_table();
    set_all(ADDR_SEC_TARGET, 4, 32'h0);
    set_all(ADDR_MUTE_THR, 8, 32'h4000_0000);
    set_all(ADDR_UNMUTE_THR, 8, FAST_THRESHOLD);
    write_register(ADDR_MUTE_THR + 12'd8, 32'h0);
    write_register(ADDR_UNMUTE_THR + 12'd16, RAMP_THRESHOLD);
    write_register(ADDR_UNMUTE_THR + 12'd24, FAST_THRESHOLD + 1);
    write_register(ADDR_CTRL, {16'b0, 8'(FAST_STEP), 8'h01});
    squelch_exact = 1;
    data_known = 1;
    data_source = DATA_FIXED;
    fixed_valid = 8'hFF;
    fast_quiet();
    start_strobes();
    wait_frames(8);
    for (int i = 0; i < 8; i++)
      if (i != 2 && !(mute_flags[i] && factor[i] == 0))
        error($sformatf("fast_return: input %0d is not muted at 0 after the setup", i));
    if (mute_flags[2] || factor[2] != 256)
      error("fast_return: input 2 left full scale in the setup");
  endtask

  // Strong samples on several inputs at once, from muted, ramping and full-scale states
  task automatic fast_several();
    logic [255:0] data;
    longint strobe_edge;
    logic [7:0] expected_flags;
    $display("fast_return: inputs above, at and below the level, muted, ramping and at full scale, in one frame");

    // Bring input 4 back up slowly, so that it ramps without being strong
    fixed_data[32*4 +: 32] = RAMP_RISE;
    for (int n = 0; n < 80 && (mute_flags[4] || factor[4] == 0); n++)
      wait_strobe(strobe_edge);
    if (mute_flags[4] || factor[4] == 0 || factor[4] > 256 - 2 * FAST_STEP)
      error($sformatf("fast_return: input 4 did not start its ramp (factor %0d)", factor[4]));

    // Inputs 0 and 7 loud, 1 just above, 3 at, 6 four below, 2 at full scale, 4 ramping, 5 quiet
    data = {FAST_LOUD, FAST_AT, FAST_QUIET, RAMP_STRONG, FAST_AT, FAST_LOUD, FAST_ABOVE, FAST_LOUD};
    fast_frame(data, -1, strobe_edge);
    expected_flags = 8'b1001_0011;
    if (fastret_flags != expected_flags)
      error($sformatf("fast_return: the model flagged %b, the case needs %b", fastret_flags, expected_flags));
    for (int i = 0; i < 8; i++)
      if ((factor[i] == 256) != (expected_flags[i] || i == 2))
        error($sformatf("fast_return: the model scales the next sample of input %0d by %0d", i, factor[i]));

    // Input 7, the last that the power unit reaches, reads full scale in the frame after its strong sample
    fast_factor(7, strobe_edge, UNITY_FACTOR);
    fast_factor(3, strobe_edge + 2 * FRAME, 32'h0001_0000);
    wait_frames(2);
    check_register(ADDR_FASTRET);

    // Write 1 clears, 0 keeps
    write_register(ADDR_FASTRET, 32'hFFFF_FF6C);
    check_register(ADDR_FASTRET);
    write_register(ADDR_FASTRET, 32'h0000_0093);
    check_register(ADDR_FASTRET);
  endtask

  // Once strobes stop, a held strong power returns nothing again
  task automatic fast_without_strobes();
    logic [255:0] data;
    longint strobe_edge;
    $display("fast_return: strong last samples, then no strobes");
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = i == 2 ? FAST_QUIET : FAST_LOUD;
    fast_frame(data, -1, strobe_edge);
    wait_frames(2);
    write_register(ADDR_FASTRET, 32'hFF);
    drain();
    wait_frames(256 / FAST_STEP + 8);
    for (int n = 0; n < 256 / FAST_STEP + 2; n++)
      squelch_decide(power_sector);
    squelch_known = 1;
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SQ_FACTOR + 12'(4 * i));
    check_register(ADDR_FASTRET);
  endtask

  // A clear of FASTRET_STATUS meets the return that sets the bit. A write whose handshake is at edge A acts at
  // A + 2, and a return in that cycle wins.
  task automatic fast_race();
    logic [255:0] data;
    longint strobe_edge;
    longint set_edge;
    longint target;
    int response;
    longint accepted;
    longint answered;
    int input_index;
    int muted_inputs [5];
    muted_inputs = '{0, 1, 7, 3, 5};
    $display("fast_return: clears presented around the return");
    for (int lead = 0; lead < 5; lead++) begin
      input_index = muted_inputs[lead];
      fast_quiet();
      wait_frames(2);
      if (!mute_flags[input_index])
        error($sformatf("fast_return: input %0d is not muted before the race", input_index));
      data = {8{FAST_QUIET}};
      data[32*input_index +: 32] = FAST_LOUD;

      // Present the clear while the strong frame is sent, since the earliest clears come before its strobe
      wait_strobe(strobe_edge);
      while ((strobe_edge + FRAME) % 2 != (axi_parity + lead) % 2)
        wait_strobe(strobe_edge);
      fixed_data = data;
      set_edge = strobe_edge + FRAME + DECISION_PHASE + 1;
      target = set_edge - lead - write_lag;
      fork
        begin
          while (cycle < target - 1)
            @(negedge clk);
          axi_write(ADDR_FASTRET, 32'(1 << input_index), 4'hF, response, accepted, answered);
        end
        begin
          wait_strobe(strobe_edge);
          fast_quiet();
        end
      join
      if (strobe_edge + DECISION_PHASE + 1 != set_edge)
        error($sformatf("fast_return: strong strobe at %0d, planned %0d", strobe_edge, set_edge - DECISION_PHASE - 1));
      if (response != OKAY || accepted != set_edge - lead)
        error($sformatf("fast_return: clear accepted at %0d (response %0d), planned %0d", accepted, response,
                        set_edge - lead));
      fastret_flags[input_index] = accepted + 2 <= set_edge;
      $display("fast_return: clear acting %0d cycles from the return of input %0d leaves %0d", accepted + 2 - set_edge,
               input_index, fastret_flags[input_index]);
      while (cycle < set_edge + 2)
        @(negedge clk);
      check_register(ADDR_FASTRET);
      write_register(ADDR_FASTRET, 32'hFF);
    end

    // A read accepted with the clear returns the flags from before it
    fast_frame({FAST_LOUD, {7{FAST_QUIET}}}, -1, strobe_edge);
    wait_frames(1);
    same_cycle(ADDR_FASTRET, 32'h80);
  endtask

  task automatic test_fast_return();
    logic [31:0] data;
    int response;
    longint accepted;
    longint answered;
    longint strobe_edge;
    data_source = DATA_FIXED;
    valid_percent = 100;
    check_register(ADDR_FASTRET);
    fast_setup();
    axi_write(ADDR_FASTRET, 32'h0, 4'hF, response, accepted, answered);
    axi_parity = int'(accepted % 2);
    write_lag = int'(accepted - wr_issue_edge);
    axi_read(ADDR_FASTRET, data, response, accepted, answered);
    read_lag = int'(accepted - rd_issue_edge);
    $display("fast_return: requests reach their handshake %0d (write) and %0d (read) cycles after they are presented",
             write_lag, read_lag);
    fast_several();
    fast_race();

    // Squelch disabled, strong samples return nothing. The outputs are not compared while the write lands.
    $display("fast_return: squelch disabled");
    data_known = 0;
    write_register(ADDR_CTRL, CTRL_RESET);
    wait_frames(2);
    data_known = 1;
    fast_frame({8{FAST_LOUD}}, -1, strobe_edge);
    wait_frames(2);
    check_register(ADDR_FASTRET);
    drain();
    fast_setup();
    fast_without_strobes();

    // axi_aresetn alone keeps the flags, rst_n clears them
    $display("fast_return: flags across each reset at its minimum length");
    fast_setup();
    fast_frame({FAST_LOUD, {7{FAST_QUIET}}}, -1, strobe_edge);
    wait_frames(2);
    check_register(ADDR_FASTRET);
    if (fastret_flags != 8'h80)
      error($sformatf("fast_return: the model flagged %b before the resets, expected input 7", fastret_flags));
    drain();
    @(negedge clk);
    pulse_reset(AXI, AXI_RESET_MIN);
    wait_clk(RELEASE_EDGES + 2);
    check_register(ADDR_FASTRET);
    pulse_reset(CORE, CORE_RESET_MIN);
    wait_clk(RELEASE_EDGES + 2);
    check_register(ADDR_FASTRET);
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SQ_FACTOR + 12'(4 * i));

    // And the loop returns inputs again after rst_n
    fast_setup();
    fast_frame({FAST_QUIET, FAST_LOUD, {6{FAST_QUIET}}}, -1, strobe_edge);
    wait_frames(2);
    check_register(ADDR_FASTRET);
    if (fastret_flags != 8'h40)
      error($sformatf("fast_return: the model flagged %b after rst_n, expected input 6", fastret_flags));
    drain();
    squelch_exact = 0;
    data_source = DATA_RANDOM;
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Run control

  task automatic finish_run();
    drain();
    wait_clk(8);
    check_power();
    if (!squelch_known)
      $display("%s: SQ_FACTOR not checked while squelch was enabled", test_name);
    else
      for (int i = 0; i < 8; i++)
        check_register(ADDR_SQ_FACTOR + 12'(4 * i));
    if (frames_pushed == 0 || max_latency < 0)
      error("no frame was output");
    $display("%s: %0d frames output, %0d dropped, %0d realigns", test_name, frames_output, dropped_count,
             realign_count);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload") begin
      real worst;
      worst = 0.0;
      for (int k = 0; k < 4; k++) begin
        real mean;
        if (output_count[k] < 2) begin
          error($sformatf("sector %0d output fewer than two samples", k));
          continue;
        end
        mean = real'(last_output_edge[k] - first_output_edge[k]) / real'(output_count[k] - 1);
        if (mean > worst)
          worst = mean;
      end
      $display("FIGURE cycles_per_sample %0.3f", worst);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    // Quiet inputs, both resets released until the synchronizers have settled
    errors = 0;
    max_latency = -1;
    for (int k = 0; k < 4; k++) begin
      output_count[k] = 0;
      first_output_edge[k] = 0;
      last_output_edge[k] = 0;
    end
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    core_fall = 1 << 40;
    core_rise = 1 << 40;
    axi_fall = 1 << 40;
    core_epoch = 0;
    axi_epoch = 0;
    checks_on = 0;
    ul_in_frame = 1'b0;
    ul_in_valid = 8'h00;
    ul_in_data = '0;
    dl_in = '0;
    next_frame = 1'b0;
    next_valid = 8'h00;
    next_data = '0;
    next_downlink = '0;
    next_scan = 8'h00;
    foreach (dl_sent[i])
      dl_sent[i] = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    strobe_on = 0;
    next_strobe = 0;
    strobes_left = 0;
    strobes_sent = 0;
    last_sent_edge = 0;
    data_source = DATA_RANDOM;
    valid_percent = 100;
    fixed_valid = '0;
    fixed_data = '0;
    lanes = 4;
    config_value = 0;
    anchor_edge = 0;
    last_strobe_edge = 0;
    realign_count = 0;
    dropped_count = 0;
    frames_pushed = 0;
    frames_output = 0;
    case_mode = 0;
    case_sent = 0;
    write_waiting_count = 0;
    write_accepted_count = 0;
    read_waiting_count = 0;
    read_accepted_count = 0;
    write_tickets = 0;
    read_tickets = 0;
    seen_awvalid = 0;
    seen_awready = 0;
    seen_wvalid = 0;
    seen_wready = 0;
    seen_bvalid = 0;
    seen_bready = 0;
    seen_bresp = 0;
    seen_arvalid = 0;
    seen_arready = 0;
    seen_rvalid = 0;
    seen_rready = 0;
    seen_rdata = 0;
    seen_rresp = 0;
    seen_ul_valid = 0;
    seen_ul_data = 0;
    seen_dl_out = 0;
    seen_scan_out = 0;
    wr_issue_count = 0;
    rd_issue_count = 0;
    wr_accept_count = 0;
    wr_issue_edge = 0;
    rd_issue_edge = 0;
    ready_percent = 100;
    ready_idle = 1;
    skew_max = 0;
    traffic_stop = 1;
    traffic_done = 1;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    write_requests = 0;
    read_requests = 0;
    pending_seen = 0;
    commit_cut_count = 0;
    commit_seen_new = 0;
    commit_window_count = 0;
    data_known = 1;
    squelch_exact = 0;
    squelch_timed = 0;
    decision_due = 0;
    anchor_irregular = 0;
    decision_count = 0;
    foreach (envelope[i])
      envelope[i] = 16;
    flush_core();
    checks_on = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("%s: clk period %0.4f ns", test_name, period_ns);

    // Assert both resets after two axi_aclk edges with the pins high. A random start may leave the synchronizers
    // low, and then no reset edge reaches the flops behind the gated clocks, which do not run during reset.
    wait_clk(4);
    pulse_reset(BOTH, 12);
    wait_clk(RELEASE_EDGES + 2);
    read_config();

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "resets": test_resets();
      "lock": test_lock();
      "realign": test_realign();
      "tables": test_tables();
      "delays": test_delays();
      "registers": test_registers();
      "squelch": test_squelch();
`ifdef USX_ECO_B
      "fast_return": test_fast_return();
`endif
      "strong": test_strong();
      "rounding": test_rounding();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
