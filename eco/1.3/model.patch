diff -ruN a/model/lse_model_pkg.sv b/model/lse_model_pkg.sv
--- a/model/lse_model_pkg.sv
+++ b/model/lse_model_pkg.sv
@@ -1,6 +1,7 @@
 package lse_model_pkg;
 
   localparam int COEFS = 512;
+  localparam int SLICE_BEATS = 1024;
   localparam int GROUPS = 128;
   localparam int PLANES = 16;
   localparam int PLANE_CAP = 5;             // coding planes per layer
@@ -230,6 +231,17 @@
     return int'(value);
   endfunction
 
+  // Only the addressed byte lanes form the value, and without lane 0 the register keeps its value.
+  function automatic int base_size_write(int stored, bit [3:0] lanes, bit [31:0] data);
+    bit [31:0] value;
+    if (!lanes[0]) return stored;
+    value = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lanes[lane]) value[8*lane +: 8] = data[8*lane +: 8];
+    end
+    return clamp_base_size(value);
+  endfunction
+
   function automatic bit [31:0] layer_en_read(bit [3:0] layer_en);
     return {28'd0, layer_en[3:1], 1'b1};
   endfunction
@@ -238,6 +250,20 @@
     return {31'd0, drop_empty};
   endfunction
 
+  // INPUT FRAMING
+
+  // Whether an accepted beat adds to FRAME_ERRORS. A TLAST on beat 0 directly after a slice that
+  // ended without one is the late end of that slice, which was counted at its beat 1,023.
+  function automatic bit framing_error(int beat, bit last, bit tlast_missing);
+    if (beat == SLICE_BEATS - 1) return !last;
+    return last && !(beat == 0 && tlast_missing);
+  endfunction
+
+  // The flag that the next accepted beat sees, kept however long the input stalls
+  function automatic bit tlast_missing_after(int beat, bit last);
+    return beat == SLICE_BEATS - 1 && !last;
+  endfunction
+
   // DEBUG TEXT
 
   function automatic string header_text(beat_t header);
