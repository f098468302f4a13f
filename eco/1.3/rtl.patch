diff -ruN a/rtl/lse_ahb_regs.sv b/rtl/lse_ahb_regs.sv
--- a/rtl/lse_ahb_regs.sv
+++ b/rtl/lse_ahb_regs.sv
@@ -127,7 +127,7 @@
 
   lse_clock_gate u_base_gate (
     .clk         (clk),
-    .enable      (base_write | rst),
+    .enable      ((base_write & phase_lanes[0]) | rst),
     .test_enable (scan_en),
     .gated_clk   (base_clk)
   );
diff -ruN a/rtl/lse_coef_in.sv b/rtl/lse_coef_in.sv
--- a/rtl/lse_coef_in.sv
+++ b/rtl/lse_coef_in.sv
@@ -126,13 +126,27 @@
     beat_bank  <= bank;
   end
 
+  // FRAMING
+  // A slice that ended without TLAST leaves tlast_missing set until the next
+  // accepted beat, which is beat 0 of the next slice. A TLAST on that beat is
+  // the late end of the slice before and was counted already.
+  logic tlast_missing;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tlast_missing <= 1'b0;
+    end else if (accept) begin
+      tlast_missing <= last_beat & ~s_coef_tlast;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       beat_valid  <= 1'b0;
       frame_error <= 1'b0;
     end else begin
       beat_valid  <= entry;
-      frame_error <= accept & (s_coef_tlast ^ last_beat);
+      frame_error <= accept & (s_coef_tlast ^ last_beat) & ~(tlast_missing & s_coef_tlast);
     end
   end
 
diff -ruN a/rtl/lse_stat_cdc.sv b/rtl/lse_stat_cdc.sv
--- a/rtl/lse_stat_cdc.sv
+++ b/rtl/lse_stat_cdc.sv
@@ -123,11 +123,23 @@
     end
   end
 
+  // A request that waited through a fabric reset carries a snapshot from before
+  // the release, so the first capture after it is acknowledged but not loaded.
+  logic stale_request;
+
+  always_ff @(posedge fabric_clk) begin
+    if (fabric_rst) begin
+      stale_request <= 1'b1;
+    end else if (capture) begin
+      stale_request <= 1'b0;
+    end
+  end
+
   logic copy_clk;
 
   lse_clock_gate u_copy_gate (
     .clk         (fabric_clk),
-    .enable      (capture | fabric_rst),
+    .enable      ((capture & ~stale_request) | fabric_rst),
     .test_enable (scan_en),
     .gated_clk   (copy_clk)
   );
