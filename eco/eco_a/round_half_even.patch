--- a/rtl/usx_sector_sum.sv
+++ b/rtl/usx_sector_sum.sv
@@ -44,6 +44,16 @@
     end
   endfunction
 
+  // Clear the LSB of an exact tie that is not clamped, so that ties go to even
+  function automatic logic [15:0] round_saturate(input logic signed [35:0] value);
+    logic [15:0] result;
+    result = saturate(26'(value >>> 10));
+    if (value[9:0] == 10'd0 && value[35:25] == {11{value[35]}}) begin
+      result[0] = 1'b0;
+    end
+    return result;
+  endfunction
+
   // Add the products routed to this sector
   always_comb begin
     tree_sum_i = '0;
@@ -68,9 +78,8 @@
     end
   end
 
-  // Keep the clear value a signal of its own, so that round half to even
-  // can load 512 here in place of zero
-  assign clear_value = '0;
+  // Load half an output LSB at the clear, so that the E18 shift rounds to nearest
+  assign clear_value = 36'sd512;
 
   // Accumulate, or clear in the write-slot bubble
   always_ff @(posedge clk or negedge core_rst_n) begin
@@ -85,15 +94,15 @@
     end
   end
 
-  // Truncate and saturate
+  // Round half to even and saturate
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       saturated_i     <= '0;
       saturated_q     <= '0;
       saturated_valid <= 1'b0;
     end else begin
-      saturated_i     <= saturate(26'(accumulator_i >>> 10));
-      saturated_q     <= saturate(26'(accumulator_q >>> 10));
+      saturated_i     <= round_saturate(accumulator_i);
+      saturated_q     <= round_saturate(accumulator_q);
       saturated_valid <= accumulator_last;
     end
   end
