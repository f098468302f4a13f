diff -ruN a/model/lse_model_pkg.sv b/model/lse_model_pkg.sv
--- a/model/lse_model_pkg.sv
+++ b/model/lse_model_pkg.sv
@@ -8,6 +8,7 @@
   localparam int BASE_SIZE_MAX = 48;
   localparam bit [3:0] LAYER_EN_RESET = 4'hE;
   localparam int BASE_SIZE_RESET = 32;
+  localparam bit DROP_EMPTY_RESET = 0;
 
   typedef bit [15:0] coef_t;
   typedef coef_t precinct_t[COEFS];
@@ -17,6 +18,7 @@
   typedef struct {
     int base_size;
     bit [3:0] layer_en;
+    bit drop_empty;                         // CTRL bit 0
   } config_t;
 
   typedef struct {
@@ -121,7 +123,11 @@
       for (int j = next; j <= sizes.largest && j < next + PLANE_CAP; j++) begin
         if (cumulative(sizes, j) - cumulative(sizes, next - 1) <= room) last = j;
       end
-      if (last < 0) continue;
+      // no plane fits: a header-only packet, or none at all under DROP_EMPTY
+      if (last < 0) begin
+        cut.sends[layer] = !cfg.drop_empty;
+        continue;
+      end
 
       cut.planes[layer] = last - next + 1;
       cut.bits[layer] = cumulative(sizes, last) - cumulative(sizes, next - 1);
@@ -228,6 +234,10 @@
     return {28'd0, layer_en[3:1], 1'b1};
   endfunction
 
+  function automatic bit [31:0] ctrl_read(bit drop_empty);
+    return {31'd0, drop_empty};
+  endfunction
+
   // DEBUG TEXT
 
   function automatic string header_text(beat_t header);
