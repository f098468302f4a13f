diff -ruN a/tb/lse_tb.sv b/tb/lse_tb.sv
--- a/tb/lse_tb.sv
+++ b/tb/lse_tb.sv
@@ -6,12 +6,14 @@
   import lse_tb_pkg::*;
 
   localparam bit [31:0] ID_VALUE = 32'h4C53_4531;
-  localparam int SLICE_BEATS = 1024;
   localparam int THROUGHPUT_LIMIT = 1024;
   localparam int CORE_RESET_MIN = 16;
   localparam int FABRIC_RESET_MIN = 4;
   localparam int CONFIG_WINDOW = 32;        // fabric cycles before beat 0
   localparam int SNAPSHOT_AGE = 64;         // fabric cycles
+  localparam int RESET_READS = 72;          // fabric cycles of reads after a fabric reset
+  localparam int SHORT_RESET_READS = 20;    // the same after a short fabric reset
+  localparam int SHORT_RESET_SWEEP = 20;    // assertion edges stepped through per reset length
   localparam int STATUS_LIMIT = 64;         // fabric cycles for CONFIG_PENDING to fall
   localparam int PACKET_LIMIT = 64;         // cycles from a rate word to its packet's end, plus owed beats
   localparam int HELD_CAPACITY = 21;        // beats a refinement layer can hold: FIFO 16 plus 5 in flight
@@ -21,6 +23,9 @@
   localparam bit [11:0] ADDR_LAYER_EN = 12'h008;
   localparam bit [11:0] ADDR_STATUS = 12'h00C;
   localparam bit [11:0] ADDR_SLICES_IN = 12'h010;
+  localparam bit [11:0] ADDR_FRAME_ERRORS = 12'h014;
+  localparam bit [11:0] ADDR_RATE_WORDS = 12'h018;
+  localparam bit [11:0] ADDR_PACKETS_L0 = 12'h01C;
   localparam bit [11:0] ADDR_CTRL = 12'h02C;
   localparam bit [11:0] ADDR_FIRST_FREE = 12'h030;
 
@@ -148,6 +153,7 @@
   // input side model
   int in_beat;
   int in_slice;
+  bit tlast_missing;                        // the slice before ended without TLAST
   precinct_record precincts[$];
   slice_record slices[$];
   bit [47:0] rate_log[$];
@@ -278,6 +284,7 @@
   bit [31:0]    ahb_result_data[int];
   bit           ahb_result_error[int];
   int           ahb_taken_cycle[int];
+  real          ahb_taken_time[int];
   int           ahb_next_id;
   int           ahb_other_wait;
   bit           ahb_noise;
@@ -310,6 +317,7 @@
     input_stall_run = 0;
     in_beat = 0;
     in_slice = 0;
+    tlast_missing = 0;
     foreach (core_counts[i]) core_counts[i] = 0;
     for (int layer = 0; layer < 4; layer++) begin
       collected[layer] = new();
@@ -463,6 +471,11 @@
     end
   endfunction
 
+  // The snapshot may lag its events by a few core cycles, and SLICES_IN by a whole zero fill.
+  function automatic real counter_lag(int which);
+    return (which == 0) ? (8 + SLICE_BEATS) * core_period : 8 * core_period;
+  endfunction
+
   // A snapshot read may return any value the counter held in the window.
   function automatic bit counter_value_possible(int which, int value, real from, real till);
     int held;
@@ -475,6 +488,20 @@
     return held == value;
   endfunction
 
+  // Latest time up to till at which the counter held the value, or -1 if it never did.
+  function automatic real counter_last_held(int which, int value, real till);
+    real last;
+    bit  holding;
+    last = -1.0;
+    holding = (value == 0);
+    foreach (counter_history[i]) begin
+      if (counter_history[i].which != which || counter_history[i].when > till) continue;
+      if (holding && counter_history[i].value != value) last = counter_history[i].when;
+      holding = (counter_history[i].value == value);
+    end
+    return holding ? till : last;
+  endfunction
+
   // INPUT MODEL
 
   function automatic void start_slice();
@@ -509,14 +536,14 @@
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
@@ -927,6 +954,7 @@
     rate_log.delete();
     in_beat = 0;
     in_slice = 0;
+    tlast_missing = 0;
     clear_counts();
     for (int layer = 0; layer < 4; layer++) begin
       collected[layer].beats.delete();
@@ -1153,22 +1181,20 @@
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
@@ -1190,6 +1216,7 @@
     bit [31:0] expected;
     bit [31:0] before_reset;
     int which;
+    real lag;
     real from;
 
     case (request.addr[11:2])
@@ -1218,13 +1245,15 @@
       default: begin
         which = request.addr[11:2] - 4;
         if (!counter_window_check || in_reset) return;
-        // The snapshot may lag its events by a few core cycles, and SLICES_IN by a whole zero fill.
-        from = ahb_address_time - SNAPSHOT_AGE * fabric_period - 8 * core_period;
-        if (which == 0) from -= SLICE_BEATS * core_period;
+        lag = counter_lag(which);
+        from = ahb_address_time - SNAPSHOT_AGE * fabric_period - lag;
         if (core_reset_time >= from - 64 * fabric_period) return;
         if (fabric_release_time >= from && data == 0) return;
+
+        // A count from before edge 2 of a fabric release is never returned after it.
+        if (fabric_release_time - lag > from) from = fabric_release_time - lag;
         if (!counter_value_possible(which, int'(data), from, $realtime))
-          fail($sformatf("counter at 0x%h reads %0d, not held in the last %0d fabric cycles (now %0d)",
+          fail($sformatf("counter at 0x%h reads %0d, not held in the last %0d fabric cycles or since edge 2 of the fabric release (now %0d)",
                          request.addr, data, SNAPSHOT_AGE, core_counts[which]));
         return;
       end
@@ -1362,6 +1391,7 @@
           ahb_error_second = 0;
           ahb_address_time = $realtime - fabric_period;
           ahb_taken_cycle[ahb_address.id] = fabric_cycle;
+          ahb_taken_time[ahb_address.id] = $realtime;
           ahb_presenting = 0;
         end else begin
           ahb_other_wait = ahb_noise ? $urandom_range(2) : 0;
@@ -1752,7 +1782,7 @@
     ahb_write(ADDR_BASE_SIZE, 5);
     check_register(ADDR_BASE_SIZE, 17);
     ahb_write(ADDR_BASE_SIZE + 1, 1, 3'd0);
-    check_register(ADDR_BASE_SIZE, 48);
+    check_register(ADDR_BASE_SIZE, 17);
     ahb_write(ADDR_BASE_SIZE, 5, 3'd0);
     check_register(ADDR_BASE_SIZE, 17);
     settle_config();
@@ -1761,7 +1791,7 @@
     wait_source_empty();
 
     ahb_write(ADDR_BASE_SIZE + 2, 1, 3'd1);
-    check_register(ADDR_BASE_SIZE, 48);
+    check_register(ADDR_BASE_SIZE, 17);
     settle_config();
     queue_frame({KIND_DENSE, KIND_SINGLE}, SLICE_BEATS, 1);
   endtask
@@ -1942,17 +1972,19 @@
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
@@ -2164,6 +2196,170 @@
     check_throughput("fabric_reset", 2, 7, 0);
   endtask
 
+  // COUNTER READS AFTER A FABRIC RESET
+
+  // Reads back to back from edge 3 of the release while the core keeps counting. A read returns
+  // zero until a fresh snapshot arrives, and after that only a count held no earlier than edge 2
+  // of the release, within the snapshot age. Long resets read PACKETS_L0 and SLICES_IN, short
+  // ones the five counters that move with every precinct.
+  task automatic reset_counter_reads(int length, int reads, bit fast_counters, output int edge_one,
+                                     output int counts_read, output int stale_reads,
+                                     output int first_count_edge);
+    int ids[$];
+    bit [11:0] addrs[$];
+    int packets_at_assertion;
+    int packets_at_release;
+    int late_reads;
+    bit seen_count[7];
+    bit [11:0] addr;
+    bit [31:0] data;
+    bit error;
+    int which;
+    int edge_number;
+    real address_time;
+    real lag;
+    real age_from;
+    real from;
+    real last_held;
+
+    while (source_q.size() < 2 * SLICE_BEATS) queue_slice(KIND_DENSE);
+    foreach (seen_count[k]) seen_count[k] = 0;
+    counts_read = 0;
+    stale_reads = 0;
+    first_count_edge = 0;
+    late_reads = 0;
+
+    @(fabric_tick);
+    #(fabric_period * 0.5);
+    fabric_rst_n = 0;
+    packets_at_assertion = core_counts[3];
+    #(fabric_period * length);
+    fabric_rst_n = 1;
+    packets_at_release = core_counts[3];
+    if (!fast_counters && packets_at_release == packets_at_assertion)
+      fail($sformatf("reset_counters: no base packet sent during a fabric reset of %0d cycles", length));
+
+    edge_one = fabric_cycle + 1;
+    for (int i = 0; i < reads; i++) begin
+      if (fast_counters) addr = ADDR_RATE_WORDS + 12'(4 * (i % 5));
+      else addr = (i % 4 == 3) ? ADDR_SLICES_IN : ADDR_PACKETS_L0;
+      addrs.push_back(addr);
+      ids.push_back(ahb_submit(0, addr, 3'd2, 0, edge_one + 1));
+    end
+
+    foreach (ids[i]) begin
+      addr = addrs[i];
+      which = addr[11:2] - 4;
+      ahb_wait(ids[i], data, error);
+      edge_number = ahb_taken_cycle[ids[i]] - edge_one + 1;
+      if (edge_number != 3 + i) late_reads++;
+      if (error) begin
+        fail($sformatf("reset_counters: read of 0x%h at edge %0d of the release answered ERROR", addr,
+                       edge_number));
+        continue;
+      end
+
+      // window of counts the read may return
+      address_time = ahb_taken_time[ids[i]] - fabric_period;
+      lag = counter_lag(which);
+      age_from = address_time - SNAPSHOT_AGE * fabric_period - lag;
+      from = age_from;
+      if (fabric_release_time - lag > from) from = fabric_release_time - lag;
+
+      if (data == 0) begin
+        if (seen_count[which]) begin
+          fail($sformatf("reset_counters: 0x%h reads zero at edge %0d of the release after a count",
+                         addr, edge_number));
+          continue;
+        end
+        if (fabric_release_time >= age_from) continue;
+      end else begin
+        if (first_count_edge == 0) first_count_edge = edge_number;
+        seen_count[which] = 1;
+        counts_read++;
+      end
+      if (counter_value_possible(which, int'(data), from, ahb_taken_time[ids[i]] + fabric_period))
+        continue;
+
+      stale_reads++;
+      last_held = counter_last_held(which, int'(data), ahb_taken_time[ids[i]] + fabric_period);
+      if (last_held < 0)
+        fail($sformatf("reset_counters: read of 0x%h at edge %0d of a %0d-cycle reset returns %0d, never held (now %0d)",
+                       addr, edge_number, length, data, core_counts[which]));
+      else if (last_held <= fabric_release_time - lag)
+        fail($sformatf("reset_counters: read of 0x%h at edge %0d of a %0d-cycle reset returns %0d, last held %0.2f fabric cycles before edge 2 of the release (now %0d)",
+                       addr, edge_number, length, data,
+                       (fabric_release_time - last_held) / fabric_period, core_counts[which]));
+      else
+        fail($sformatf("reset_counters: read of 0x%h at edge %0d of a %0d-cycle reset returns %0d, last held %0.1f fabric cycles before the address phase, limit %0.1f (now %0d)",
+                       addr, edge_number, length, data, (address_time - last_held) / fabric_period,
+                       (address_time - from) / fabric_period, core_counts[which]));
+    end
+
+    if (!fast_counters)
+      $display("reset_counters: fabric reset of %0d cycles, PACKETS_L0 %0d at the assertion and %0d at the release, first count read at edge %0d, %0d stale reads",
+               length, packets_at_assertion, packets_at_release, first_count_edge, stale_reads);
+    if (late_reads != 0)
+      fail($sformatf("reset_counters: %0d reads not taken back to back from edge 3 of the release",
+                     late_reads));
+    if (!fast_counters && !seen_count[3])
+      fail($sformatf("reset_counters: PACKETS_L0 read zero for %0d fabric cycles after the release",
+                     reads));
+  endtask
+
+  task automatic test_reset_counters();
+    int lengths[$] = '{100, 60, 64, 72, 80, 90, 128};
+    int short_lengths[$] = '{4, 6, 8, 12};
+    int packets;
+    int edge_one;
+    int counts_read;
+    int stale_reads;
+    int first_count_edge;
+    int rounds;
+    int reads_total;
+    int counts_total;
+    int stale_total;
+    int first_earliest;
+    int first_latest;
+
+    start_test();
+    rate_when_due = 0;
+    packets = core_counts[3];
+    repeat (2) queue_slice(KIND_DENSE);
+    while (core_counts[3] < packets + 2) @(core_tick);
+
+    foreach (lengths[i]) begin
+      reset_counter_reads(lengths[i], RESET_READS, 0, edge_one, counts_read, stale_reads,
+                          first_count_edge);
+      wait_fabric(10);
+    end
+
+    // Each release restarts the snapshot transfer at edge 3, so stepping the next assertion one
+    // edge later per round moves it through every phase of the transfer.
+    rounds = 0;
+    reads_total = 0;
+    counts_total = 0;
+    stale_total = 0;
+    first_earliest = SHORT_RESET_READS + 3;
+    first_latest = 0;
+    foreach (short_lengths[l]) begin
+      for (int offset = 0; offset < SHORT_RESET_SWEEP; offset++) begin
+        while (fabric_cycle < edge_one + 40 + offset) @(fabric_tick);
+        reset_counter_reads(short_lengths[l], SHORT_RESET_READS, 1, edge_one, counts_read,
+                            stale_reads, first_count_edge);
+        rounds++;
+        reads_total += SHORT_RESET_READS;
+        counts_total += counts_read;
+        stale_total += stale_reads;
+        if (first_count_edge != 0 && first_count_edge < first_earliest) first_earliest = first_count_edge;
+        if (first_count_edge > first_latest) first_latest = first_count_edge;
+      end
+    end
+    if (counts_total == 0) first_earliest = 0;
+    $display("reset_counters: %0d short fabric resets of 4 to 12 cycles, %0d reads, %0d non-zero, first count read at edges %0d to %0d, %0d stale reads",
+             rounds, reads_total, counts_total, first_earliest, first_latest, stale_total);
+  endtask
+
   task automatic test_resets();
     bit [31:0] data;
 
@@ -2276,10 +2472,12 @@
 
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
@@ -2289,7 +2487,13 @@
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
@@ -2301,6 +2505,9 @@
       ready_percent[layer] = $urandom_range(100, 30);
     end
     ahb_noise = 1;
+    while (frames.size() < 10)
+      frames.push_back(($urandom_range(3) == 0) ? frame_fault_t'($urandom_range(FRAME_LATE, FRAME_EARLY)) : FRAME_WHOLE);
+    frames.shuffle();
     drop = 1'($urandom_range(1));
     write_drop_empty(drop);
     fork
@@ -2319,12 +2526,14 @@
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
@@ -2338,6 +2547,16 @@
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
@@ -2952,6 +3171,181 @@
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
@@ -2966,6 +3360,7 @@
       "ahb": test_ahb();
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
+      "reset_counters": test_reset_counters();
       "resets": test_resets();
       "random": test_random();
       "drop_budgets": test_drop_budgets();
@@ -2976,6 +3371,8 @@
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
 
