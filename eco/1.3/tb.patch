diff -ruN a/tb/lse_tb.sv b/tb/lse_tb.sv
--- a/tb/lse_tb.sv
+++ b/tb/lse_tb.sv
@@ -6,7 +6,6 @@
   import lse_tb_pkg::*;
 
   localparam bit [31:0] ID_VALUE = 32'h4C53_4531;
-  localparam int SLICE_BEATS = 1024;
   localparam int THROUGHPUT_LIMIT = 1024;
   localparam int CORE_RESET_MIN = 16;
   localparam int FABRIC_RESET_MIN = 4;
@@ -21,6 +20,7 @@
   localparam bit [11:0] ADDR_LAYER_EN = 12'h008;
   localparam bit [11:0] ADDR_STATUS = 12'h00C;
   localparam bit [11:0] ADDR_SLICES_IN = 12'h010;
+  localparam bit [11:0] ADDR_FRAME_ERRORS = 12'h014;
   localparam bit [11:0] ADDR_CTRL = 12'h02C;
   localparam bit [11:0] ADDR_FIRST_FREE = 12'h030;
 
@@ -148,6 +148,7 @@
   // input side model
   int in_beat;
   int in_slice;
+  bit tlast_missing;                        // the slice before ended without TLAST
   precinct_record precincts[$];
   slice_record slices[$];
   bit [47:0] rate_log[$];
@@ -310,6 +311,7 @@
     input_stall_run = 0;
     in_beat = 0;
     in_slice = 0;
+    tlast_missing = 0;
     foreach (core_counts[i]) core_counts[i] = 0;
     for (int layer = 0; layer < 4; layer++) begin
       collected[layer] = new();
@@ -509,14 +511,14 @@
     offset = 8 * (in_beat % 64);
     for (int k = 0; k < 8; k++) record.coefs[offset+k] = data[16*k +: 16];
     if (in_beat % 64 == 63) record.finish();
+    if (framing_error(in_beat, last, tlast_missing)) count_event(1);
+    tlast_missing = tlast_missing_after(in_beat, last);
 
     if (last && in_beat < SLICE_BEATS - 1) begin
-      count_event(1);
       if (!record.complete) record.finish();
       for (int p = in_beat/64 + 1; p < 16; p++) precincts[16*in_slice + p].finish();
       end_slice();
     end else if (in_beat == SLICE_BEATS - 1) begin
-      if (!last) count_event(1);
       end_slice();
     end else begin
       in_beat++;
@@ -927,6 +929,7 @@
     rate_log.delete();
     in_beat = 0;
     in_slice = 0;
+    tlast_missing = 0;
     clear_counts();
     for (int layer = 0; layer < 4; layer++) begin
       collected[layer].beats.delete();
@@ -1153,22 +1156,20 @@
     for (int lane = 0; lane < 4; lane++) begin
       if (lanes[lane]) value[8*lane +: 8] = request.wdata[8*lane +: 8];
     end
+
+    // A write to any of the three registers sends the configuration, whatever lanes it addresses.
     case (request.addr[11:2])
       10'd1: begin
-        reg_base = clamp_base_size(value);
+        reg_base = base_size_write(reg_base, lanes, request.wdata);
         log_config(1);
       end
       10'd2: begin
-        if (lanes[0]) begin
-          reg_en = {value[3:1], 1'b0};
-          log_config(1);
-        end
+        if (lanes[0]) reg_en = {value[3:1], 1'b0};
+        log_config(1);
       end
       10'd11: begin
-        if (lanes[0]) begin
-          reg_drop = value[0];
-          log_config(1);
-        end
+        if (lanes[0]) reg_drop = value[0];
+        log_config(1);
       end
       default: ;
     endcase
@@ -1752,7 +1753,7 @@
     ahb_write(ADDR_BASE_SIZE, 5);
     check_register(ADDR_BASE_SIZE, 17);
     ahb_write(ADDR_BASE_SIZE + 1, 1, 3'd0);
-    check_register(ADDR_BASE_SIZE, 48);
+    check_register(ADDR_BASE_SIZE, 17);
     ahb_write(ADDR_BASE_SIZE, 5, 3'd0);
     check_register(ADDR_BASE_SIZE, 17);
     settle_config();
@@ -1761,7 +1762,7 @@
     wait_source_empty();
 
     ahb_write(ADDR_BASE_SIZE + 2, 1, 3'd1);
-    check_register(ADDR_BASE_SIZE, 48);
+    check_register(ADDR_BASE_SIZE, 17);
     settle_config();
     queue_frame({KIND_DENSE, KIND_SINGLE}, SLICE_BEATS, 1);
   endtask
@@ -1942,17 +1943,19 @@
     end
     check_register(ADDR_ID, ID_VALUE);
 
-    // BASE_SIZE lanes and clamping
+    // BASE_SIZE lanes and clamping, nothing stored without lane 0
     ahb_write(ADDR_BASE_SIZE, 40, 3'd0);
     check_register(ADDR_BASE_SIZE, 40);
     ahb_write(ADDR_BASE_SIZE + 1, 1, 3'd0);
-    check_register(ADDR_BASE_SIZE, 48);
+    check_register(ADDR_BASE_SIZE, 40);
     ahb_write(ADDR_BASE_SIZE + 3, 0, 3'd0);
-    check_register(ADDR_BASE_SIZE, 17);
+    check_register(ADDR_BASE_SIZE, 40);
     ahb_write(ADDR_BASE_SIZE, 26, 3'd1);
     check_register(ADDR_BASE_SIZE, 26);
     ahb_write(ADDR_BASE_SIZE + 2, 0, 3'd1);
-    check_register(ADDR_BASE_SIZE, 17);
+    check_register(ADDR_BASE_SIZE, 26);
+    ahb_write(ADDR_BASE_SIZE, 32'h0100, 3'd1);
+    check_register(ADDR_BASE_SIZE, 48);
     ahb_write(ADDR_BASE_SIZE, 32'hFFFF_FFFF);
     check_register(ADDR_BASE_SIZE, 48);
     ahb_write(ADDR_BASE_SIZE, 32'h0000_0121);
@@ -2276,10 +2279,12 @@
 
   task automatic random_register_traffic(int rounds);
     bit [31:0] data;
+    bit [2:0] size;
     repeat (rounds) begin
       wait_fabric($urandom_range(300, 30));
+      size = 3'($urandom_range(2));
       case ($urandom_range(6))
-        0: ahb_write(ADDR_BASE_SIZE, $urandom_range(70), 3'($urandom_range(2)));
+        0: ahb_write(ADDR_BASE_SIZE + 12'($urandom_range(3) >> size << size), $urandom_range(70), size);
         1: ahb_write(ADDR_LAYER_EN, $urandom);
         2: ahb_read(12'(4 * $urandom_range(11)), data);
         3: ahb_expect(0, 12'(4 * $urandom_range(20, 12)), 3'd2, 1);
@@ -2289,7 +2294,13 @@
     end
   endtask
 
+  typedef enum int {FRAME_WHOLE, FRAME_EARLY, FRAME_MISSING, FRAME_LATE_ONE, FRAME_LATE} frame_fault_t;
+
+  // Every fault comes at least once in a random place among ten frames.
   task automatic test_random();
+    frame_fault_t frames[$] = '{FRAME_EARLY, FRAME_MISSING, FRAME_LATE_ONE, FRAME_LATE};
+    bit [31:0] errors_read;
+    string plan;
     bit drop;
 
     budget_style = BUDGET_RANDOM;
@@ -2301,6 +2312,9 @@
       ready_percent[layer] = $urandom_range(100, 30);
     end
     ahb_noise = 1;
+    while (frames.size() < 10)
+      frames.push_back(($urandom_range(3) == 0) ? frame_fault_t'($urandom_range(FRAME_LATE, FRAME_EARLY)) : FRAME_WHOLE);
+    frames.shuffle();
     drop = 1'($urandom_range(1));
     write_drop_empty(drop);
     fork
@@ -2319,12 +2333,14 @@
         ready_hold[layer] = 0;
       end
       begin
-        for (int s = 0; s < 10; s++) begin
+        foreach (frames[s]) begin
           kind_t kinds[$];
           repeat (16) kinds.push_back(kind_t'($urandom_range(KIND_LOW)));
-          case ($urandom_range(9))
-            0: queue_frame(kinds, $urandom_range(SLICE_BEATS - 1, 1), 1);
-            1: queue_frame(kinds, SLICE_BEATS, 0);
+          case (frames[s])
+            FRAME_EARLY: queue_frame(kinds, $urandom_range(SLICE_BEATS - 1, 1), 1);
+            FRAME_MISSING: queue_frame(kinds, SLICE_BEATS, 0);
+            FRAME_LATE_ONE: queue_frame(kinds, SLICE_BEATS + 1, 1);
+            FRAME_LATE: queue_frame(kinds, SLICE_BEATS + $urandom_range(40, 2), 1);
             default: queue_frame(kinds, SLICE_BEATS, 1);
           endcase
           wait_source_below(256);
@@ -2338,6 +2354,16 @@
         if ($urandom_range(1)) fabric_reset_pulse(FABRIC_RESET_MIN + $urandom_range(4));
       end
     join
+
+    // FRAME_ERRORS against the bench's count since the last core reset
+    wait_source_empty();
+    wait_caught_up();
+    ahb_read(ADDR_FRAME_ERRORS, errors_read);
+    plan = "";
+    foreach (frames[s]) plan = {plan, " ", frames[s].name()};
+    $display("random: frames%s, FRAME_ERRORS %0d, bench %0d", plan, errors_read, core_counts[1]);
+    if (errors_read != 32'(core_counts[1]))
+      fail($sformatf("random: FRAME_ERRORS reads %0d, the bench counted %0d", errors_read, core_counts[1]));
   endtask
 
   // DROP_EMPTY
@@ -2952,6 +2978,181 @@
       fail("ctrl_error: the slice did not use DROP_EMPTY 1");
   endtask
 
+  // LATE TLAST
+
+  int frame_errors_at;                      // bench counts when a framing case starts
+  int slices_in_at;
+
+  function automatic void framing_mark();
+    frame_errors_at = core_counts[1];
+    slices_in_at = core_counts[0];
+  endfunction
+
+  // Compares the counts since the mark with those worked out by hand, then the two counters with
+  // the bench's counts once the ports are idle.
+  task automatic framing_expect(string name, int errors, int slices);
+    bit [31:0] errors_read;
+    bit [31:0] slices_read;
+
+    wait_source_empty();
+    wait_caught_up();
+    if (core_counts[1] - frame_errors_at != errors || core_counts[0] - slices_in_at != slices)
+      fail($sformatf("late_tlast, %s: bench counted %0d framing errors and %0d slices, the rule gives %0d and %0d",
+                     name, core_counts[1] - frame_errors_at, core_counts[0] - slices_in_at, errors,
+                     slices));
+    ahb_read(ADDR_FRAME_ERRORS, errors_read);
+    ahb_read(ADDR_SLICES_IN, slices_read);
+    if (errors_read != 32'(core_counts[1]) || slices_read != 32'(core_counts[0]))
+      fail($sformatf("late_tlast, %s: FRAME_ERRORS reads %0d and SLICES_IN %0d, expected %0d and %0d",
+                     name, errors_read, slices_read, core_counts[1], core_counts[0]));
+    $display("late_tlast, %s: FRAME_ERRORS up by %0d, SLICES_IN by %0d", name,
+             core_counts[1] - frame_errors_at, core_counts[0] - slices_in_at);
+    framing_mark();
+  endtask
+
+  // Every case ends with a whole slice, whose packets show that the input realigned.
+  task automatic test_late_tlast();
+    int stop;
+
+    start_test();
+    budget_style = BUDGET_RANDOM;
+    framing_mark();
+
+    queue_frame({KIND_RANDOM}, SLICE_BEATS + 1, 1);
+    queue_slice(KIND_RANDOM);
+    framing_expect("one beat late", 1, 3);
+
+    queue_frame({KIND_RANDOM}, SLICE_BEATS + 2, 1);
+    queue_slice(KIND_RANDOM);
+    framing_expect("two beats late", 2, 3);
+
+    queue_frame({KIND_SPARSE}, SLICE_BEATS + 1, 1);
+    queue_frame({KIND_DENSE}, 1, 1);
+    queue_slice(KIND_RANDOM);
+    framing_expect("one beat late, then TLAST on beat 0 again", 2, 4);
+
+    queue_frame({KIND_RANDOM}, SLICE_BEATS, 0);
+    queue_frame({KIND_LOW}, SLICE_BEATS + 1, 1);
+    queue_slice(KIND_RANDOM);
+    framing_expect("two slices without TLAST, then TLAST on beat 0", 2, 4);
+
+    queue_slice(KIND_RANDOM);
+    queue_frame({KIND_DENSE}, 1, 1);
+    queue_slice(KIND_RANDOM);
+    framing_expect("TLAST on beat 0 after a slice that ended with TLAST", 1, 3);
+
+    // source idle between beat 1,023 and beat 0
+    queue_frame({KIND_RANDOM}, SLICE_BEATS, 0);
+    wait_source_empty();
+    wait_core(1500);
+    queue_frame({KIND_DENSE}, 1, 1);
+    queue_slice(KIND_RANDOM);
+    framing_expect("one beat late, source idle before beat 0", 1, 3);
+
+    // With every layer held, the input stops at beat 0 of the third slice.
+    budget_style = BUDGET_UNLIMITED;
+    foreach (ready_hold[layer]) ready_hold[layer] = 1;
+    queue_slice(KIND_DENSE);
+    queue_frame({KIND_DENSE}, SLICE_BEATS + 1, 1);
+    queue_slice(KIND_DENSE);
+    stop = core_cycle + 8000;
+    while (input_stall_run < 64 && core_cycle < stop) @(core_tick);
+    if (input_stall_run < 64 || in_beat != 0 || !tlast_missing)
+      fail($sformatf("late_tlast: the input did not stop at beat 0 after a missing TLAST (beat %0d, %0d cycles stalled)",
+                     in_beat, input_stall_run));
+    wait_core(1000);
+    foreach (ready_hold[layer]) ready_hold[layer] = 0;
+    framing_expect("one beat late, s_coef_tready low at beat 0", 1, 4);
+
+    // a core reset between the missing TLAST and beat 0 forgets it
+    budget_style = BUDGET_RANDOM;
+    queue_frame({KIND_RANDOM}, SLICE_BEATS, 0);
+    framing_expect("missing TLAST before a core reset", 1, 1);
+    core_reset_pulse(CORE_RESET_MIN);
+    framing_mark();
+    queue_frame({KIND_DENSE}, 1, 1);
+    queue_slice(KIND_RANDOM);
+    framing_expect("TLAST on beat 0 after a core reset", 1, 2);
+  endtask
+
+  // BASE_SIZE LANES
+
+  // A write, STATUS and BASE_SIZE read straight after it, then a slice under the value stored.
+  // The other byte lanes carry noise.
+  task automatic base_size_case(bit [11:0] addr, bit [2:0] size, bit [31:0] value, int expected);
+    int ids[$];
+    bit [31:0] status;
+    bit [31:0] stored;
+    bit [31:0] data;
+    bit error;
+    int first;
+    string name;
+
+    name = $sformatf("size %0d write of 0x%h at 0x%h", size, value, addr);
+    ids.push_back(ahb_submit(1, addr, size, lane_data(addr, size, value)));
+    ids.push_back(ahb_submit(0, ADDR_STATUS, 3'd2, 0));
+    ids.push_back(ahb_submit(0, ADDR_BASE_SIZE, 3'd2, 0));
+    ahb_wait(ids[0], data, error);
+    ahb_wait(ids[1], status, error);
+    ahb_wait(ids[2], stored, error);
+    if (!status[0]) fail($sformatf("base_lanes: CONFIG_PENDING low in the cycle after a %s", name));
+    if (stored != 32'(expected))
+      fail($sformatf("base_lanes: BASE_SIZE reads %0d after a %s, expected %0d", stored, name, expected));
+
+    settle_config();
+    first = slices.size();
+    queue_frame({KIND_SINGLE, KIND_DENSE}, SLICE_BEATS, 1);
+    wait_source_empty();
+    wait_settled();
+    if (slices[first].candidates.size() != 1 || slices[first].candidates[0].base_size != expected)
+      fail($sformatf("base_lanes: the slice after a %s was not judged under BASE_SIZE %0d", name,
+                     expected));
+  endtask
+
+  task automatic test_base_lanes();
+    bit [31:0] nonzero[4] = '{32'h00, 32'h01, 32'h80, 32'hFF};
+    int ids[$];
+    bit [31:0] data;
+    bit error;
+
+    start_test();
+    budget_style = BUDGET_UNLIMITED;
+    base_size_case(ADDR_BASE_SIZE, 3'd2, 30, 30);
+
+    // without lane 0 nothing is stored, zero or not
+    for (int lane = 1; lane < 4; lane++) begin
+      base_size_case(ADDR_BASE_SIZE + 12'(lane), 3'd0, 32'h00, 30);
+      base_size_case(ADDR_BASE_SIZE + 12'(lane), 3'd0, nonzero[lane], 30);
+    end
+    base_size_case(ADDR_BASE_SIZE + 2, 3'd1, 32'h0000, 30);
+    base_size_case(ADDR_BASE_SIZE + 2, 3'd1, 32'h1234, 30);
+
+    // with lane 0 the addressed lanes are clamped together
+    base_size_case(ADDR_BASE_SIZE, 3'd0, 32'h00, 17);
+    base_size_case(ADDR_BASE_SIZE, 3'd0, 32'h2A, 42);
+    base_size_case(ADDR_BASE_SIZE, 3'd1, 32'h0000, 17);
+    base_size_case(ADDR_BASE_SIZE, 3'd1, 32'h0100, 48);
+    base_size_case(ADDR_BASE_SIZE, 3'd1, 32'h0016, 22);
+    base_size_case(ADDR_BASE_SIZE, 3'd2, 32'h0000_0025, 37);
+
+    // LAYER_EN and CTRL without lane 0 send the configuration too
+    ids.push_back(ahb_submit(1, ADDR_LAYER_EN + 1, 3'd0, 32'h0000_00FF));
+    ids.push_back(ahb_submit(0, ADDR_STATUS, 3'd2, 0));
+    ahb_wait(ids[0], data, error);
+    ahb_wait(ids[1], data, error);
+    if (!data[0]) fail("base_lanes: CONFIG_PENDING low in the cycle after a byte write at 0x009");
+    wait_config_applied();
+    ids.delete();
+    ids.push_back(ahb_submit(1, ADDR_CTRL + 2, 3'd1, 32'hFFFF_FFFF));
+    ids.push_back(ahb_submit(0, ADDR_STATUS, 3'd2, 0));
+    ahb_wait(ids[0], data, error);
+    ahb_wait(ids[1], data, error);
+    if (!data[0]) fail("base_lanes: CONFIG_PENDING low in the cycle after a halfword write at 0x02E");
+    wait_config_applied();
+    check_register(ADDR_LAYER_EN, layer_en_read(reg_en));
+    check_register(ADDR_CTRL, ctrl_read(reg_drop));
+  endtask
+
   // RUN SELECTION
 
   task automatic run_test(string name);
@@ -2976,6 +3177,8 @@
       "drop_resets": test_drop_resets();
       "ctrl_lanes": test_ctrl_lanes();
       "ctrl_error": test_ctrl_error();
+      "late_tlast": test_late_tlast();
+      "base_lanes": test_base_lanes();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/lse_tb_pkg.sv b/tb/lse_tb_pkg.sv
--- a/tb/lse_tb_pkg.sv
+++ b/tb/lse_tb_pkg.sv
@@ -282,6 +282,21 @@
     failures += (clamp_base_size(200) != 48) + (clamp_base_size(256) != 48);
     failures += (clamp_base_size(33) != 33);
 
+    // BASE_SIZE writes: the addressed lanes clamped together, nothing stored without lane 0
+    failures += (base_size_write(30, 4'b0001, 32'hFFFF_FF2A) != 42);
+    failures += (base_size_write(30, 4'b0011, 32'hFFFF_0100) != 48);
+    failures += (base_size_write(30, 4'b0011, 32'hFFFF_0000) != 17);
+    failures += (base_size_write(30, 4'b0010, 32'h0000_0000) != 30);
+    failures += (base_size_write(30, 4'b0010, 32'h0000_0100) != 30);
+    failures += (base_size_write(30, 4'b1100, 32'h1234_00FF) != 30);
+
+    // framing: one beat late counts once, a TLAST on a later beat or after a TLAST counts again
+    failures += (framing_error(SLICE_BEATS - 1, 0, 0) != 1) + (framing_error(SLICE_BEATS - 1, 1, 0) != 0);
+    failures += (framing_error(0, 1, 1) != 0) + (framing_error(0, 1, 0) != 1);
+    failures += (framing_error(1, 1, 1) != 1) + (framing_error(0, 0, 1) != 0);
+    failures += (tlast_missing_after(SLICE_BEATS - 1, 0) != 1) + (tlast_missing_after(SLICE_BEATS - 1, 1) != 0);
+    failures += (tlast_missing_after(0, 0) != 0) + (tlast_missing_after(0, 1) != 0);
+
     return failures;
   endfunction
 
