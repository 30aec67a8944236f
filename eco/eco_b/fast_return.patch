--- a/rtl/aldabra_usx.sv
+++ b/rtl/aldabra_usx.sv
@@ -98,6 +98,7 @@
   logic [71:0]  squelch_factor;
   logic [7:0]   squelch_muted;
   logic [7:0]   input_strong;
+  logic [7:0]   fast_return;
   logic [255:0] input_power;
   logic [255:0] instant_power;
   logic [127:0] sector_power;
@@ -218,6 +219,7 @@
     .squelch_factor    (squelch_factor),
     .squelch_muted     (squelch_muted),
     .input_strong      (input_strong),
+    .fast_return       (fast_return),
     .input_power       (input_power),
     .sector_power      (sector_power)
   );
@@ -371,6 +373,7 @@
     .clk              (clk),
     .core_rst_n       (core_rst_n),
     .decide           (decide),
+    .frame_sampled    (frame_sampled),
     .squelch_enable   (squelch_enable),
     .ramp_step        (ramp_step),
     .input_power      (input_power),
@@ -382,7 +385,8 @@
     .input_sector_map (input_sector_map),
     .squelch_factor   (squelch_factor),
     .squelch_muted    (squelch_muted),
-    .input_strong     (input_strong)
+    .input_strong     (input_strong),
+    .fast_return      (fast_return)
   );
 
   // Downlink pass-through
--- a/rtl/usx_regs.sv
+++ b/rtl/usx_regs.sv
@@ -47,6 +47,7 @@
   input  logic [71:0]  squelch_factor,
   input  logic [7:0]   squelch_muted,
   input  logic [7:0]   input_strong,
+  input  logic [7:0]   fast_return,
   input  logic [255:0] input_power,
   input  logic [127:0] sector_power
 );
@@ -74,6 +75,7 @@
   logic       write_low_page;
   logic       write_ctrl;
   logic       write_status;
+  logic       write_fastret;
   logic       write_commit;
   logic       write_mute;
   logic       write_unmute;
@@ -85,6 +87,7 @@
   logic realign_seen;
   logic commit_refused_seen;
   logic commit_wait;
+  logic [7:0] fastret_seen;
 
   // Read decode
   logic        read_from_table;
@@ -138,6 +141,7 @@
   assign write_ctrl     = write_low_page && write_addr_q[7:2] == 6'h02;
   assign write_status   = write_low_page && write_addr_q[7:2] == 6'h03;
   assign write_commit   = write_low_page && write_addr_q[7:2] == 6'h04;
+  assign write_fastret  = write_low_page && write_addr_q[7:2] == 6'h05;
   assign write_mute     = write_low_page && write_addr_q[7:5] == 3'b100;
   assign write_unmute   = write_low_page && write_addr_q[7:5] == 3'b101;
   assign write_target   = write_low_page && write_addr_q[7:4] == 4'b1101;
@@ -192,6 +196,21 @@
     end
   end
 
+  // Fast-return flags, where a return wins over a clear in the same cycle
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      fastret_seen <= '0;
+    end else begin
+      for (int i = 0; i < 8; i++) begin
+        if (fast_return[i]) begin
+          fastret_seen[i] <= 1'b1;
+        end else if (write_enable && write_fastret && write_data_q[i]) begin
+          fastret_seen[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Shadow table port. The fields come straight from the request registers,
   // which still hold them for the table write a cycle later because the next
   // write cannot arrive before this one is answered.
@@ -250,6 +269,7 @@
             3'd1:    local_word = CONFIG_VALUE;
             3'd2:    local_word = {16'd0, ramp_step, 7'd0, squelch_enable};
             3'd3:    local_word = {22'd0, commit_pending, frame_locked, 6'd0, commit_refused_seen, realign_seen};
+            3'd5:    local_word = {24'd0, fastret_seen};
             3'd6:    local_word = {24'd0, input_strong};
             default: local_word = '0;
           endcase
--- a/rtl/usx_squelch.sv
+++ b/rtl/usx_squelch.sv
@@ -4,6 +4,7 @@
   input  logic         clk,
   input  logic         core_rst_n,
   input  logic         decide,
+  input  logic         frame_sampled,
   input  logic         squelch_enable,
   input  logic [7:0]   ramp_step,
   input  logic [255:0] input_power,
@@ -15,7 +16,8 @@
   input  logic [31:0]  input_sector_map,
   output logic [71:0]  squelch_factor,
   output logic [7:0]   squelch_muted,
-  output logic [7:0]   input_strong
+  output logic [7:0]   input_strong,
+  output logic [7:0]   fast_return
 );
 
   localparam logic [8:0] FULL_SCALE = 9'd256;
@@ -27,12 +29,18 @@
   logic [7:0]  muted_next;
   logic [71:0] factor_next;
   logic [7:0]  strong_next;
+  logic        fast_window;
+  logic [7:0]  fast;
 
   // Judge the sectors
   for (genvar k = 0; k < 4; k++) begin : g_sector
     assign sector_noisy[k] = sector_power[32*k +: 32] > sector_target[32*k +: 32];
   end
 
+  // A strong sample counts only in a frame whose strobe arrived, so that a held power value
+  // cannot return an input again once strobes stop
+  assign fast_window = decide && frame_sampled;
+
   // Judge each input and ramp its factor
   for (genvar i = 0; i < 8; i++) begin : g_input
     logic [8:0] factor;
@@ -46,7 +54,15 @@
     // Compare the latest sample's power with four times the unmute threshold
     assign strong_next[i] = {2'b00, instant_power[32*i +: 32]} > {unmute_threshold[32*i +: 32], 2'b00};
 
-    assign muted_next[i] = input_active[i] ? 1'b0
+    // Return a strong input at full scale, over the decision of the same frame
+    assign fast[i] = fast_window && input_strong[i];
+
+    // Flag a return from a muted or ramped state. The factor never exceeds 256, so bit 8
+    // alone marks full scale.
+    assign fast_return[i] = squelch_enable && fast[i] && (squelch_muted[i] || !squelch_factor[9*i + 8]);
+
+    assign muted_next[i] = fast[i] ? 1'b0
+                         : input_active[i] ? 1'b0
                          : (input_idle[i] && input_noisy[i]) ? 1'b1
                          : squelch_muted[i];
 
@@ -54,7 +70,8 @@
     assign raised  = {1'b0, factor} + {2'b00, ramp_step};
     assign lowered = (factor > {1'b0, ramp_step}) ? factor - {1'b0, ramp_step} : 9'd0;
 
-    assign factor_next[9*i +: 9] = muted_next[i] ? lowered
+    assign factor_next[9*i +: 9] = fast[i] ? FULL_SCALE
+                                 : muted_next[i] ? lowered
                                  : (raised >= {1'b0, FULL_SCALE}) ? FULL_SCALE
                                  : raised[8:0];
   end
