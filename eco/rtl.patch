diff -ruN a/rtl/lse.sv b/rtl/lse.sv
--- a/rtl/lse.sv
+++ b/rtl/lse.sv
@@ -76,11 +76,13 @@
   // CONFIGURATION AND COUNTERS
   logic [5:0]       fabric_base_size;
   logic [2:0]       fabric_layer_enable;
+  logic             fabric_drop_empty;
   logic             config_write;
   logic             config_pending;
   logic             config_present;
   logic [5:0]       core_base_size;
   logic [2:0]       core_layer_enable;
+  logic             core_drop_empty;
   logic [6:0][31:0] counter_copy;
   logic             slice_written;
   logic             frame_error;
@@ -103,6 +105,7 @@
     .ahb_hrdata     (ahb_hrdata),
     .base_size      (fabric_base_size),
     .layer_enable   (fabric_layer_enable),
+    .drop_empty     (fabric_drop_empty),
     .config_write   (config_write),
     .config_pending (config_pending),
     .counter_copy   (counter_copy)
@@ -114,13 +117,15 @@
     .fabric_rst          (fabric_rst),
     .fabric_base_size    (fabric_base_size),
     .fabric_layer_enable (fabric_layer_enable),
+    .fabric_drop_empty   (fabric_drop_empty),
     .config_write        (config_write),
     .config_pending      (config_pending),
     .core_clk            (core_clk),
     .core_rst            (core_rst),
     .config_present      (config_present),
     .core_base_size      (core_base_size),
-    .core_layer_enable   (core_layer_enable)
+    .core_layer_enable   (core_layer_enable),
+    .core_drop_empty     (core_drop_empty)
   );
 
   lse_stat_cdc u_stat_cdc (
@@ -229,6 +234,7 @@
   logic             precinct_written;
   logic [1:0][5:0]  bank_base_size;
   logic [1:0][2:0]  bank_layer_enable;
+  logic [1:0]       bank_drop_empty;
   logic             precinct_released;
   logic             plane_read_request;
   logic [7:0]       plane_read_address;
@@ -261,8 +267,10 @@
     .slice_entry_bank    (slice_entry_bank),
     .config_base_size    (core_base_size),
     .config_layer_enable (core_layer_enable),
+    .config_drop_empty   (core_drop_empty),
     .bank_base_size      (bank_base_size),
     .bank_layer_enable   (bank_layer_enable),
+    .bank_drop_empty     (bank_drop_empty),
     .size_write          (size_write),
     .size_row_address    (size_row_address),
     .precinct_written    (precinct_written),
@@ -351,6 +359,7 @@
     .size_write         (size_write),
     .bank_base_size     (bank_base_size),
     .bank_layer_enable  (bank_layer_enable),
+    .bank_drop_empty    (bank_drop_empty),
     .plane_read_data    (plane_read_data),
     .count_read_data    (count_read_data),
     .size_read_data     (size_read_data),
diff -ruN a/rtl/lse_ahb_regs.sv b/rtl/lse_ahb_regs.sv
--- a/rtl/lse_ahb_regs.sv
+++ b/rtl/lse_ahb_regs.sv
@@ -21,6 +21,7 @@
   // CONFIGURATION AND STATUS
   output logic [5:0]       base_size,
   output logic [2:0]       layer_enable,   // refinement layers 3 to 1
+  output logic             drop_empty,
   output logic             config_write,
   input  logic             config_pending,
   input  logic [6:0][31:0] counter_copy
@@ -32,7 +33,8 @@
   localparam logic [3:0] BASE_SIZE    = 4'd1;
   localparam logic [3:0] LAYER_EN     = 4'd2;
   localparam logic [3:0] STATUS       = 4'd3;
-  localparam logic [3:0] LAST_COUNTER = 4'd10;   // PACKETS_L3
+  localparam logic [3:0] CTRL         = 4'd11;
+  localparam logic [3:0] LAST_REGISTER = CTRL;
 
   // ADDRESS PHASE
   logic       taken;
@@ -43,7 +45,7 @@
   logic [3:0] byte_lanes;
 
   assign taken      = ahb_hsel & ahb_hready & ahb_htrans[1];
-  assign unmapped   = (ahb_haddr[11:6] != 6'd0) | (ahb_haddr[5:2] > LAST_COUNTER);
+  assign unmapped   = (ahb_haddr[11:6] != 6'd0) | (ahb_haddr[5:2] > LAST_REGISTER);
   assign too_wide   = ahb_hsize[2] | (ahb_hsize[1] & ahb_hsize[0]);
   assign misaligned = (ahb_hsize[0] & ahb_haddr[0]) | (ahb_hsize[1] & (ahb_haddr[1:0] != 2'd0));
   assign refused    = unmapped | too_wide | misaligned | rst;
@@ -159,7 +161,21 @@
     end
   end
 
-  assign config_write = base_write | layer_write;
+  // CTRL
+  // A single bit takes an enable on the ungated clock rather than a gate of its own.
+  logic ctrl_write;
+
+  assign ctrl_write = write_phase & (phase_register == CTRL);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_empty <= 1'b0;
+    end else if (ctrl_write & phase_lanes[0]) begin
+      drop_empty <= ahb_hwdata[0];
+    end
+  end
+
+  assign config_write = base_write | layer_write | ctrl_write;
 
   // READ DATA
   logic [31:0] register_value;
@@ -177,6 +193,7 @@
       4'd8:      register_value = counter_copy[4];
       4'd9:      register_value = counter_copy[5];
       4'd10:     register_value = counter_copy[6];
+      CTRL:      register_value = {31'd0, drop_empty};
       default:   register_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/lse_bank_ctrl.sv b/rtl/lse_bank_ctrl.sv
--- a/rtl/lse_bank_ctrl.sv
+++ b/rtl/lse_bank_ctrl.sv
@@ -17,8 +17,10 @@
   input  logic                  slice_entry_bank,
   input  logic [5:0]            config_base_size,
   input  logic [2:0]            config_layer_enable,
+  input  logic                  config_drop_empty,
   output logic [1:0][5:0]       bank_base_size,
   output logic [1:0][2:0]       bank_layer_enable,
+  output logic [1:0]            bank_drop_empty,
 
   // SIZE TABLE WRITE
   input  logic                  size_write,
@@ -99,6 +101,7 @@
     logic       copy_clk;
     logic [5:0] base_size;
     logic [2:0] layer_enable;
+    logic       drop_empty;
 
     lse_clock_gate u_copy_gate (
       .clk         (clk),
@@ -111,15 +114,18 @@
       if (rst) begin
         base_size    <= 6'd32;
         layer_enable <= 3'b111;
+        drop_empty   <= 1'b0;
       end else begin
         base_size    <= config_base_size;
         layer_enable <= config_layer_enable;
+        drop_empty   <= config_drop_empty;
       end
     end
   end
 
   assign bank_base_size    = {g_copy[1].base_size, g_copy[0].base_size};
   assign bank_layer_enable = {g_copy[1].layer_enable, g_copy[0].layer_enable};
+  assign bank_drop_empty   = {g_copy[1].drop_empty, g_copy[0].drop_empty};
 
   // The size row is the last write of a precinct, after its eight word slots.
   assign precinct_written = size_write;
diff -ruN a/rtl/lse_cfg_cdc.sv b/rtl/lse_cfg_cdc.sv
--- a/rtl/lse_cfg_cdc.sv
+++ b/rtl/lse_cfg_cdc.sv
@@ -7,7 +7,8 @@
   input  logic       fabric_rst,
   input  logic [5:0] fabric_base_size,
   input  logic [2:0] fabric_layer_enable,
-  input  logic       config_write,        // either register is written in this cycle
+  input  logic       fabric_drop_empty,
+  input  logic       config_write,        // a configuration register is written in this cycle
   output logic       config_pending,
 
   // CORE SIDE
@@ -15,13 +16,14 @@
   input  logic       core_rst,
   output logic       config_present,
   output logic [5:0] core_base_size,
-  output logic [2:0] core_layer_enable
+  output logic [2:0] core_layer_enable,
+  output logic       core_drop_empty
 );
 
   logic       request;                    // fabric, held until acknowledged
   logic       acknowledge;                // core
   logic       config_needed;              // core, from reset until a configuration arrives
-  logic [8:0] held_config;                // fabric, stable while request is high
+  logic [9:0] held_config;                // fabric, stable while request is high
   logic       send_pending;               // fabric, set by reset and send
   logic       acknowledged;               // fabric, the cycle after done
 
@@ -98,7 +100,7 @@
   );
 
   always_ff @(posedge held_clk) begin
-    held_config <= {fabric_layer_enable, fabric_base_size};
+    held_config <= {fabric_drop_empty, fabric_layer_enable, fabric_base_size};
   end
 
   // CORE: SYNCHRONIZERS
@@ -157,9 +159,11 @@
     if (core_rst) begin
       core_base_size    <= 6'd32;
       core_layer_enable <= 3'b111;
+      core_drop_empty   <= 1'b0;
     end else begin
       core_base_size    <= held_config[5:0];
       core_layer_enable <= held_config[8:6];
+      core_drop_empty   <= held_config[9];
     end
   end
 
diff -ruN a/rtl/lse_cutter.sv b/rtl/lse_cutter.sv
--- a/rtl/lse_cutter.sv
+++ b/rtl/lse_cutter.sv
@@ -13,6 +13,7 @@
   // CONFIGURATION COPIES
   input  logic [1:0][5:0]      bank_base_size,
   input  logic [1:0][2:0]      bank_layer_enable,
+  input  logic [1:0]           bank_drop_empty,
 
   // SIZE TABLE
   output logic                 size_read_request,
@@ -63,6 +64,7 @@
   logic [3:0]            precinct;
   logic [5:0]            base_room;        // BASE_SIZE - 9, in beats
   logic [2:0]            layer_enable;
+  logic                  drop_empty;
   logic [15:0][11:0]     cumulative;       // C(j) in nibbles
   logic [3:0]            max_count;
   logic [15:0]           in_range;         // j <= M
@@ -140,9 +142,11 @@
     if (rst) begin
       base_room <= 6'd23;
       layer_enable <= 3'b111;
+      drop_empty <= 1'b0;
     end else if (start & (precinct == 4'd0)) begin
       base_room <= bank_base_size[slice[0]] - 6'd9;
       layer_enable <= bank_layer_enable[slice[0]];
+      drop_empty <= bank_drop_empty[slice[0]];
     end
   end
 
@@ -385,7 +389,11 @@
   end
 
   assign descriptor_valid = {state == FINISH_3, state == FINISH_2, state == FINISH_1, state == FINISH_1};
-  assign descriptor_send = {send, send, send, 1'b1};
+  // A refinement layer in which no plane fits is left out like a disabled one when DROP_EMPTY is set.
+  logic refinement_send;
+
+  assign refinement_send = send & (cut_any | ~drop_empty);
+  assign descriptor_send = {refinement_send, refinement_send, refinement_send, 1'b1};
   assign descriptor_first = {cut_first, cut_first, cut_first, 4'd0};
   assign descriptor_planes = {cut_planes, cut_planes, cut_planes, base_planes};
   assign descriptor_payload_bits = {{2'd0, cut_nibbles, 2'd0}, {2'd0, cut_nibbles, 2'd0},
diff -ruN a/rtl/lse_read.sv b/rtl/lse_read.sv
--- a/rtl/lse_read.sv
+++ b/rtl/lse_read.sv
@@ -35,6 +35,7 @@
   input  logic                  size_write,
   input  logic [1:0][5:0]       bank_base_size,
   input  logic [1:0][2:0]       bank_layer_enable,
+  input  logic [1:0]            bank_drop_empty,
   input  logic [15:0][63:0]     plane_read_data,
   input  logic [63:0]           count_read_data,
   input  logic [255:0]          size_read_data,
@@ -95,6 +96,7 @@
     .rate_taken              (rate_taken),
     .bank_base_size          (bank_base_size),
     .bank_layer_enable       (bank_layer_enable),
+    .bank_drop_empty         (bank_drop_empty),
     .size_read_request       (size_read_request),
     .size_read_address       (size_read_address),
     .size_write              (size_write),
