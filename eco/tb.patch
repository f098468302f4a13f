diff -ruN a/tb/lse_tb.sv b/tb/lse_tb.sv
--- a/tb/lse_tb.sv
+++ b/tb/lse_tb.sv
@@ -21,9 +21,11 @@
   localparam bit [11:0] ADDR_LAYER_EN = 12'h008;
   localparam bit [11:0] ADDR_STATUS = 12'h00C;
   localparam bit [11:0] ADDR_SLICES_IN = 12'h010;
+  localparam bit [11:0] ADDR_CTRL = 12'h02C;
+  localparam bit [11:0] ADDR_FIRST_FREE = 12'h030;
 
   typedef enum int {RATE_ALWAYS, RATE_RANDOM, RATE_DRAINED} rate_mode_t;
-  typedef enum int {BUDGET_UNLIMITED, BUDGET_RANDOM} budget_style_t;
+  typedef enum int {BUDGET_UNLIMITED, BUDGET_RANDOM, BUDGET_SOME_EMPTY} budget_style_t;
   typedef enum int {READY_HIGH, READY_RANDOM, READY_AFTER_BASE} ready_mode_t;
 
   // CLOCKS AND RESETS
@@ -177,6 +179,13 @@
   int    last_beat_cycle[4];
   int    dr1_precincts;
 
+  // refinement layers with no plane that fits, by layer and budget in bytes (16 for 16 and over)
+  int    dropped_seen[4][17];               // left out under DROP_EMPTY
+  int    header_only_seen[4][17];           // sent with plane count 0
+  int    dropped_above[4];                  // left out, starting above the last plane
+  int    header_only_above[4];
+  int    dropped_whole;                     // precincts with all three layers left out
+
   // rate-to-header bound
   typedef struct {
     int rate_cycle;
@@ -215,6 +224,7 @@
   budget_style_t budget_style;
   bit [47:0]     rate_plan[$];
   bit            rate_restart;
+  bit            rate_when_due;               // offer only for a precinct already written
   ready_mode_t   ready_mode[4];
   int            ready_percent[4];
   bit            ready_hold[4];
@@ -236,6 +246,8 @@
   bit [3:0] reg_en;
   int       reg_base_before_reset;
   bit [3:0] reg_en_before_reset;
+  bit       reg_drop;
+  bit       reg_drop_before_reset;
 
   typedef struct {
     real when;
@@ -317,6 +329,15 @@
       layer_ready[layer] = 1;
     end
     dr1_precincts = 0;
+    foreach (dropped_seen[layer, budget]) begin
+      dropped_seen[layer][budget] = 0;
+      header_only_seen[layer][budget] = 0;
+    end
+    foreach (dropped_above[layer]) begin
+      dropped_above[layer] = 0;
+      header_only_above[layer] = 0;
+    end
+    dropped_whole = 0;
     bound_checks_done = 0;
     last_rate_cycle = 0;
     foreach (completions_met[layer]) completions_met[layer] = 0;
@@ -329,6 +350,7 @@
     rate_percent = 100;
     budget_style = BUDGET_UNLIMITED;
     rate_restart = 0;
+    rate_when_due = 0;
     s_coef_tvalid = 0;
     s_coef_tdata = '0;
     s_coef_tlast = 0;
@@ -347,9 +369,12 @@
     reg_en = LAYER_EN_RESET;
     reg_base_before_reset = BASE_SIZE_RESET;
     reg_en_before_reset = LAYER_EN_RESET;
+    reg_drop = DROP_EMPTY_RESET;
+    reg_drop_before_reset = DROP_EMPTY_RESET;
     entry.when = 0.0;
     entry.cfg.base_size = BASE_SIZE_RESET;
     entry.cfg.layer_en = LAYER_EN_RESET;
+    entry.cfg.drop_empty = DROP_EMPTY_RESET;
     config_log.push_back(entry);
     reg_history.push_back(entry);
 
@@ -690,6 +715,33 @@
       fail($sformatf("m_layer%0d: %0d-beat packet over its %0d-byte budget", layer, got.size(), budget));
   endfunction
 
+  // Tallies a refinement layer with no plane to take once its outcome is settled under one
+  // setting, sent as a header-only packet or left out.
+  function automatic void note_empty(int layer, int index, config_t cfg, bit sent);
+    precinct_record record;
+    cut_t cut;
+    int budget;
+    bit above;
+
+    if (layer == 0) return;
+    record = precincts[index];
+    budget = budget_of(rate_log[index], layer);
+    if (!cfg.layer_en[layer] || budget < 8) return;
+    cut = cut_precinct(record.sizes, cfg, rate_log[index]);
+    if (cut.planes[layer] != 0) return;
+    above = cut.first[layer] > record.sizes.largest;
+    if (budget > 16) budget = 16;
+    if (sent) begin
+      header_only_seen[layer][budget]++;
+      header_only_above[layer] += above;
+    end else begin
+      dropped_seen[layer][budget]++;
+      dropped_above[layer] += above;
+      record.dropped[layer] = 1;
+      if (record.dropped[3:1] == 3'b111) dropped_whole++;
+    end
+  endfunction
+
   // Finds the precinct that this packet belongs to. Precincts that send nothing on the layer
   // under some remaining setting of their slice are passed over, and the settings that
   // disagree with what was seen are dropped for the whole slice.
@@ -729,6 +781,7 @@
       if (matching.size() != 0) begin
         slice.candidates = matching;
         check_packet_rules(layer, index, got);
+        if (matching.size() == 1) note_empty(layer, index, matching[0], 1);
         if (got[0][22:20] != 0)
           record.planes_seen |= ((1 << got[0][22:20]) - 1) << got[0][19:16];
         if (layer == 0 && record.sizes.largest >= 2 && record.sizes.largest <= 8 &&
@@ -738,6 +791,7 @@
       end
       if (silent.size() != 0) begin
         slice.candidates = silent;
+        if (silent.size() == 1) note_empty(layer, index, silent[0], 0);
         continue;
       end
       report_mismatch(layer, index, first_expected, got, slice);
@@ -786,6 +840,31 @@
     if (!ready) last_ready_low[layer] = core_cycle;
   endfunction
 
+  // Once every packet due has arrived, passes over the precincts left on a layer, which must
+  // send nothing under some remaining setting of their slice.
+  function automatic bit pass_silent(int layer);
+    for (int index = cursor[layer]; index < rate_log.size(); index++) begin
+      slice_record slice;
+      config_t silent[$];
+      slice = slices[precincts[index].slice];
+      foreach (slice.candidates[c]) begin
+        bit sends;
+        beats_t expected;
+        expected = expected_packet(index, slice.candidates[c], layer, sends);
+        if (!sends) silent.push_back(slice.candidates[c]);
+      end
+      if (silent.size() == 0) begin
+        fail($sformatf("m_layer%0d: packet of slice %0d precinct %0d never sent", layer,
+                       precincts[index].slice, precincts[index].index));
+        return 0;
+      end
+      slice.candidates = silent;
+      if (silent.size() == 1) note_empty(layer, index, silent[0], 0);
+      cursor[layer] = index + 1;
+    end
+    return 1;
+  endfunction
+
   // Every precinct due must have had its packets by the end.
   function automatic void check_complete();
     int all_budget;
@@ -793,24 +872,7 @@
     for (int layer = 0; layer < 4; layer++) begin
       if (collected[layer].beats.size() != 0)
         fail($sformatf("m_layer%0d: packet left without TLAST", layer));
-      for (int index = cursor[layer]; index < rate_log.size(); index++) begin
-        slice_record slice;
-        config_t silent[$];
-        slice = slices[precincts[index].slice];
-        foreach (slice.candidates[c]) begin
-          bit sends;
-          beats_t expected;
-          expected = expected_packet(index, slice.candidates[c], layer, sends);
-          if (!sends) silent.push_back(slice.candidates[c]);
-        end
-        if (silent.size() == 0) begin
-          fail($sformatf("m_layer%0d: packet of slice %0d precinct %0d never sent", layer,
-                         precincts[index].slice, precincts[index].index));
-          return;
-        end
-        slice.candidates = silent;
-      end
-      cursor[layer] = rate_log.size();
+      if (!pass_silent(layer)) return;
     end
 
     for (int index = rate_log.size(); index < precincts.size(); index++) begin
@@ -942,6 +1004,12 @@
   function automatic bit [47:0] next_rate_word();
     if (rate_plan.size() != 0) return rate_plan[0];
     if (budget_style == BUDGET_UNLIMITED) return {3{16'hFFFF}};
+    if (budget_style == BUDGET_SOME_EMPTY) begin
+      bit [47:0] word;
+      word = {random_budget(), random_budget(), random_budget()};
+      word[16*$urandom_range(2) +: 16] = 16'($urandom_range(15, 8));
+      return word;
+    end
     return {random_budget(), random_budget(), random_budget()};
   endfunction
 
@@ -974,6 +1042,8 @@
       RATE_DRAINED: offer = outputs_drained();
       default: offer = 1;
     endcase
+    if (rate_when_due && !(rate_log.size() < precincts.size() && precincts[rate_log.size()].complete))
+      offer = 0;
     rate_valid <= offer;
     rate_data <= next_rate_word();
   endfunction
@@ -1046,7 +1116,7 @@
   // AHB MODEL
 
   function automatic bit register_mapped(bit [11:0] addr);
-    return addr[11:2] <= 10'd10;
+    return addr[11:2] <= ADDR_CTRL[11:2];
   endfunction
 
   function automatic bit [3:0] byte_lanes(bit [11:0] addr, bit [2:0] size);
@@ -1069,6 +1139,7 @@
     entry.when = $realtime;
     entry.cfg.base_size = reg_base;
     entry.cfg.layer_en = reg_en;
+    entry.cfg.drop_empty = reg_drop;
     reg_history.push_back(entry);
     if (to_core) config_log.push_back(entry);
   endfunction
@@ -1093,6 +1164,12 @@
           log_config(1);
         end
       end
+      10'd11: begin
+        if (lanes[0]) begin
+          reg_drop = value[0];
+          log_config(1);
+        end
+      end
       default: ;
     endcase
   endfunction
@@ -1125,6 +1202,10 @@
         expected = layer_en_read(reg_en);
         before_reset = layer_en_read(reg_en_before_reset);
       end
+      10'd11: begin
+        expected = ctrl_read(reg_drop);
+        before_reset = ctrl_read(reg_drop_before_reset);
+      end
       10'd3: begin
         if (data[31:1] != 0) fail($sformatf("STATUS reads %h", data));
         if (!in_reset && sent_during_core_reset()) begin
@@ -1202,8 +1283,10 @@
       fabric_reset_time = $realtime;
       reg_base_before_reset = reg_base;
       reg_en_before_reset = reg_en;
+      reg_drop_before_reset = reg_drop;
       reg_base = BASE_SIZE_RESET;
       reg_en = LAYER_EN_RESET;
+      reg_drop = DROP_EMPTY_RESET;
       log_config(0);
     end
     if (!fabric_sync2 && fabric_sync1) begin
@@ -1397,7 +1480,7 @@
     precinct_t coefs;
     source_beat_t beat;
     for (int b = 0; b < length; b++) begin
-      if (b % 64 == 0) coefs = make_precinct(kinds[(b / 64) % kinds.size()]);
+      if (b % 64 == 0) coefs = precinct_maker::make(kinds[(b / 64) % kinds.size()]);
       for (int k = 0; k < 8; k++) beat.data[16*k +: 16] = coefs[8*(b % 64) + k];
       beat.first = (b == 0);
       beat.last = with_last && (b == length - 1);
@@ -1470,19 +1553,37 @@
 
   // Waits until every packet due has arrived and the ports have been quiet for 64 fabric cycles.
   task automatic wait_caught_up(int limit = 30000);
+    catch_up_limit = limit;
+    catch_up_settle = 0;
+    -> catch_up_request;
+    @(catch_up_done);
+  endtask
+
+  // The waits for the outputs all run in this one process. Verilator inlines a task at every
+  // call, and the model's packet functions made the bench too large to compile.
+  event catch_up_request;
+  event catch_up_done;
+  int   catch_up_limit;
+  bit   catch_up_settle;
+
+  initial forever begin
     int stop;
     int quiet;
+    @(catch_up_request);
     quiet = $rtoi(70 * fabric_period / core_period) + 20;
-    stop = core_cycle + limit;
+    stop = core_cycle + catch_up_limit;
     forever begin
       @(core_tick);
-      if (core_cycle - last_activity_cycle >= quiet && outputs_caught_up()) return;
+      if (core_cycle - last_activity_cycle >= quiet && outputs_caught_up()) break;
       if (core_cycle > stop) begin
-        fail($sformatf("outputs not complete %0d cycles after the input ended", limit));
-        return;
+        fail($sformatf("outputs not complete %0d cycles after the input ended", catch_up_limit));
+        break;
       end
     end
-  endtask
+    if (catch_up_settle)
+      for (int layer = 0; layer < 4; layer++) void'(pass_silent(layer));
+    -> catch_up_done;
+  end
 
   // Pins change between edges, so edge 1 is never in doubt.
   task automatic core_reset_pulse(int cycles);
@@ -1534,6 +1635,14 @@
 
   // END OF RUN
 
+  function automatic int empty_total(int layer, bit sent);
+    int total;
+    total = 0;
+    for (int budget = 8; budget <= 16; budget++)
+      total += sent ? header_only_seen[layer][budget] : dropped_seen[layer][budget];
+    return total;
+  endfunction
+
   task automatic finish_run();
     set_ready(READY_HIGH);
     foreach (ready_hold[layer]) ready_hold[layer] = 0;
@@ -1546,6 +1655,7 @@
     wait_config_applied();
     check_register(ADDR_BASE_SIZE, 32'(reg_base));
     check_register(ADDR_LAYER_EN, layer_en_read(reg_en));
+    check_register(ADDR_CTRL, ctrl_read(reg_drop));
 
     $display("%s: %0d slices, %0d rate words, packets %0d %0d %0d %0d, %0d header bounds, %0d input openings",
              test_name, core_counts[0], core_counts[2], core_counts[3], core_counts[4],
@@ -1553,6 +1663,9 @@
     $display("%s: packets ended within the completion bound %0d %0d %0d %0d, closest %0d cycles before it",
              test_name, completions_met[0], completions_met[1], completions_met[2], completions_met[3],
              completion_margin);
+    $display("%s: empty refinement layers left out %0d %0d %0d, sent header-only %0d %0d %0d, precincts with all three left out %0d",
+             test_name, empty_total(1, 0), empty_total(2, 0), empty_total(3, 0), empty_total(1, 1),
+             empty_total(2, 1), empty_total(3, 1), dropped_whole);
     $display("FIGURE cycles %0d", core_cycle);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -1789,7 +1902,7 @@
     queue_random_slice();
 
     // every register at every size
-    for (int word = 0; word <= 10; word++) begin
+    for (int word = 0; word <= 11; word++) begin
       bit [11:0] base;
       base = 12'(4 * word);
       ahb_expect(0, base, 3'd2, 0);
@@ -1802,7 +1915,7 @@
     check_register(ADDR_ID + 2, ID_VALUE, 3'd1);
 
     // misaligned, too wide, unmapped
-    for (int word = 0; word <= 10; word++) begin
+    for (int word = 0; word <= 11; word++) begin
       bit [11:0] base;
       base = 12'(4 * word);
       ahb_expect(0, base + 1, 3'd1, 1);
@@ -1812,9 +1925,9 @@
       ahb_expect(0, base, 3'd3, 1);
       ahb_expect(1, base, 3'd4 + 3'($urandom_range(3)), 1);
     end
-    ahb_expect(0, 12'h02C, 3'd2, 1);
-    ahb_expect(1, 12'h030, 3'd2, 1);
-    ahb_expect(0, 12'h02D, 3'd0, 1);
+    ahb_expect(0, 12'h030, 3'd2, 1);
+    ahb_expect(1, 12'h034, 3'd2, 1);
+    ahb_expect(0, 12'h031, 3'd0, 1);
     ahb_expect(0, 12'h100, 3'd2, 1);
     ahb_expect(1, 12'h804, 3'd2, 1);
     ahb_expect(0, 12'hFFC, 3'd2, 1);
@@ -1890,7 +2003,7 @@
     for (int i = 0; i < 40; i++) begin
       bit [11:0] addr;
       int start;
-      addr = 12'(4 * $urandom_range(11));
+      addr = 12'(4 * $urandom_range(12));
       start = fabric_cycle + $urandom_range(3);
       if ($urandom_range(3) == 0) ids.push_back(ahb_submit(1, addr, 3'd2, $urandom, start));
       else ids.push_back(ahb_submit(0, addr, 3'($urandom_range(2)), 0, start));
@@ -2165,17 +2278,20 @@
     bit [31:0] data;
     repeat (rounds) begin
       wait_fabric($urandom_range(300, 30));
-      case ($urandom_range(5))
+      case ($urandom_range(6))
         0: ahb_write(ADDR_BASE_SIZE, $urandom_range(70), 3'($urandom_range(2)));
         1: ahb_write(ADDR_LAYER_EN, $urandom);
-        2: ahb_read(12'(4 * $urandom_range(10)), data);
-        3: ahb_expect(0, 12'(4 * $urandom_range(20, 11)), 3'd2, 1);
+        2: ahb_read(12'(4 * $urandom_range(11)), data);
+        3: ahb_expect(0, 12'(4 * $urandom_range(20, 12)), 3'd2, 1);
+        4: ahb_write(ADDR_CTRL, $urandom, 3'($urandom_range(2)));
         default: for (int which = 0; which < 7; which++) ahb_read(ADDR_SLICES_IN + 12'(4 * which), data);
       endcase
     end
   endtask
 
   task automatic test_random();
+    bit drop;
+
     budget_style = BUDGET_RANDOM;
     rate_mode = RATE_RANDOM;
     rate_percent = $urandom_range(100, 40);
@@ -2185,9 +2301,16 @@
       ready_percent[layer] = $urandom_range(100, 30);
     end
     ahb_noise = 1;
+    drop = 1'($urandom_range(1));
+    write_drop_empty(drop);
     fork
       random_register_traffic(30);
       repeat (4) begin
+        wait_core($urandom_range(6000, 1000));
+        drop = !drop;
+        write_drop_empty(drop);
+      end
+      repeat (4) begin
         int layer;
         wait_core($urandom_range(2500, 500));
         layer = $urandom_range(3);
@@ -2217,22 +2340,622 @@
     join
   endtask
 
-  // RUN SELECTION
+  // DROP_EMPTY
 
-  initial begin
-    int seed;
-    int failures;
+  // A test that follows another in the same run starts from drained ports and the default
+  // stimulus.
+  task automatic start_test();
+    set_ready(READY_HIGH);
+    foreach (ready_hold[layer]) ready_hold[layer] = 0;
+    rate_mode = RATE_ALWAYS;
+    rate_when_due = 1;
+    budget_style = BUDGET_UNLIMITED;
+    source_percent = 100;
+    ahb_noise = 0;
+    wait_source_empty();
+    wait_settled();
+    rate_plan.delete();
+    watchdog_ns = $realtime + 200_000.0;
+
+    // A rate word still offered from before would go to the first precinct ahead of any plan, so
+    // a short frame takes it.
+    if (rate_valid) begin
+      queue_frame({KIND_ZERO}, 64, 1);
+      wait_source_empty();
+      wait_settled();
+    end
 
-    bench_init();
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    // Slices of uncertain setting stop the header bound for the rest of a run. With the ports
+    // drained the totals are known again.
+    for (int layer = 0; layer < 4; layer++) expected_total[layer] = ended[layer];
+    totals_known = 1;
+  endtask
 
-    failures = model_self_test();
-    if (failures != 0)
-      fail($sformatf("reference model disagrees with %0d hand-worked results", failures));
+  // Waits for every packet due and settles the precincts that send nothing.
+  task automatic wait_settled();
+    catch_up_limit = 30000;
+    catch_up_settle = 1;
+    -> catch_up_request;
+    @(catch_up_done);
+  endtask
 
-    power_up();
-    case (test_name)
+  task automatic write_drop_empty(bit value);
+    ahb_write(ADDR_CTRL, {31'd0, value});
+  endtask
+
+  function automatic int dropped_count();
+    return empty_total(1, 0) + empty_total(2, 0) + empty_total(3, 0);
+  endfunction
+
+  function automatic int header_only_count();
+    return empty_total(1, 1) + empty_total(2, 1) + empty_total(3, 1);
+  endfunction
+
+  // The setting that a slice was found to use, or -1 while its candidates still differ in it.
+  function automatic int slice_drop_empty(int slice);
+    int value;
+    value = slices[slice].candidates[0].drop_empty;
+    foreach (slices[slice].candidates[c])
+      if (slices[slice].candidates[c].drop_empty != value) return -1;
+    return value;
+  endfunction
+
+  task automatic test_drop_budgets();
+    kind_t kinds[$] = '{KIND_DENSE, KIND_RANDOM, KIND_TOP_9, KIND_FIT, KIND_SPARSE, KIND_FIT_OVER,
+                        KIND_LOW, KIND_ZERO};
+    bit [15:0] others[$] = '{16'd16, 16'd24, 16'd72, 16'hFFFF, 16'd40, 16'd7};
+    int dropped_before[4][17];
+    int header_only_before[4][17];
+    int bounds_before;
+
+    start_test();
+    write_config(32, 4'hE);
+    dropped_before = dropped_seen;
+    header_only_before = header_only_seen;
+    bounds_before = bound_checks_done;
+
+    // each layer in turn gets a budget of 8 to 15 bytes, the others take planes around it
+    for (int drop = 0; drop < 2; drop++) begin
+      write_drop_empty(drop);
+      settle_config();
+      rate_mode = RATE_DRAINED;
+      for (int p = 0; p < 32; p++) begin
+        bit [47:0] word;
+        for (int layer = 1; layer < 4; layer++)
+          word[16*(layer-1) +: 16] = others[(p + 2 * layer) % others.size()];
+        word[16*(p % 3) +: 16] = 16'(8 + (p / 3) % 8);
+        rate_plan.push_back(word);
+      end
+      repeat (2) queue_frame(kinds, SLICE_BEATS, 1);
+      wait_source_empty();
+      wait_settled();
+    end
+
+    for (int layer = 1; layer < 4; layer++) begin
+      for (int budget = 8; budget < 16; budget++) begin
+        if (dropped_seen[layer][budget] == dropped_before[layer][budget])
+          fail($sformatf("drop_budgets: no layer %0d packet with a %0d-byte budget was left out", layer,
+                         budget));
+        if (header_only_seen[layer][budget] == header_only_before[layer][budget])
+          fail($sformatf("drop_budgets: no header-only layer %0d packet with a %0d-byte budget", layer,
+                         budget));
+      end
+    end
+    if (bound_checks_done - bounds_before < 48)
+      fail($sformatf("drop_budgets: only %0d rate words met the conditions of the header bound",
+                     bound_checks_done - bounds_before));
+  endtask
+
+  task automatic test_drop_above_last();
+    kind_t kinds[$] = '{KIND_TOP_4, KIND_TOP_9, KIND_TOP_14, KIND_SINGLE, KIND_TOP_9, KIND_ZERO,
+                        KIND_TOP_14, KIND_SPARSE};
+    bit [47:0] words[$] = '{{3{16'hFFFF}}, {16'hFFFF, 16'd40, 16'd24}, {16'hFFFF, 16'hFFFF, 16'd48},
+                            {16'd16, 16'd16, 16'd16}, {16'd48, 16'hFFFF, 16'd8}};
+    bit [3:0] enables[$] = '{4'hE, 4'hA, 4'hC, 4'h6};
+    int dropped_before[4];
+    int header_only_before[4];
+
+    start_test();
+    dropped_before = dropped_above;
+    header_only_before = header_only_above;
+    for (int drop = 0; drop < 2; drop++) begin
+      foreach (enables[e]) begin
+        write_config(32, enables[e]);
+        write_drop_empty(drop);
+        settle_config();
+        for (int p = 0; p < 16; p++) rate_plan.push_back(words[(p + e) % words.size()]);
+        queue_frame(kinds, SLICE_BEATS, 1);
+        wait_source_empty();
+      end
+    end
+    wait_settled();
+
+    for (int layer = 1; layer < 4; layer++) begin
+      if (dropped_above[layer] == dropped_before[layer])
+        fail($sformatf("drop_above_last: no layer %0d packet starting above the last plane was left out",
+                       layer));
+      if (header_only_above[layer] == header_only_before[layer])
+        fail($sformatf("drop_above_last: no header-only layer %0d packet starting above the last plane",
+                       layer));
+    end
+    $display("drop_above_last: layers starting above the last plane left out %0d %0d %0d, sent header-only %0d %0d %0d",
+             dropped_above[1] - dropped_before[1], dropped_above[2] - dropped_before[2],
+             dropped_above[3] - dropped_before[3], header_only_above[1] - header_only_before[1],
+             header_only_above[2] - header_only_before[2], header_only_above[3] - header_only_before[3]);
+  endtask
+
+  task automatic test_drop_all_empty();
+    int whole_before;
+    int bounds_before;
+    int first;
+
+    start_test();
+    write_config(32, 4'hE);
+    write_drop_empty(1);
+    settle_config();
+    whole_before = dropped_whole;
+    bounds_before = bound_checks_done;
+
+    // precincts with all three layers empty (small budgets, above the last plane or both) between
+    // full ones, each rate word offered once the outputs have drained
+    rate_mode = RATE_DRAINED;
+    for (int p = 0; p < 32; p++) begin
+      case (p % 4)
+        0: rate_plan.push_back({16'd15, 16'd8, 16'd12});
+        1: rate_plan.push_back({3{16'hFFFF}});
+        2: rate_plan.push_back({16'hFFFF, 16'd9, 16'hFFFF});
+        default: rate_plan.push_back({16'd40, 16'd16, 16'd24});
+      endcase
+    end
+    queue_frame({KIND_DENSE, KIND_DENSE, KIND_TOP_4, KIND_RANDOM}, SLICE_BEATS, 1);
+    queue_frame({KIND_RANDOM, KIND_ZERO, KIND_SINGLE, KIND_TOP_9}, SLICE_BEATS, 1);
+    wait_source_empty();
+    wait_settled();
+    if (dropped_whole - whole_before < 20)
+      fail($sformatf("drop_all_empty: %0d precincts with every refinement layer left out, 20 planned",
+                     dropped_whole - whole_before));
+    if (bound_checks_done - bounds_before < 24)
+      fail($sformatf("drop_all_empty: only %0d rate words met the conditions of the header bound",
+                     bound_checks_done - bounds_before));
+
+    // throughput with only base packets, then alternating with dense precincts
+    rate_mode = RATE_ALWAYS;
+    first = slices.size();
+    repeat (4) queue_slice(KIND_ZERO);
+    repeat (3) queue_frame({KIND_ZERO, KIND_DENSE}, SLICE_BEATS, 1);
+    wait_slices_started(first + 7);
+    check_throughput("drop_all_empty", first + 1, first + 6, 0);
+    wait_source_empty();
+    wait_settled();
+    $display("drop_all_empty: %0d precincts with every refinement layer left out",
+             dropped_whole - whole_before);
+  endtask
+
+  // Each slice gets budgets of 8 to 15 bytes on some layer of every precinct, so every slice
+  // shows which setting it used.
+  task automatic test_drop_config_edges();
+    int gaps[$] = '{40, 33, 32, 31, 30, 24, 16, 8, 4, 2, 1, 0};
+    int delays[$] = '{0, 1, 2, 8};
+    int offsets[$] = '{-40, -33, -31, -16, -4, -1, 1, 4};
+    int edge_slice[$];
+    real edge_write[$];
+    bit edge_value[$];
+    bit value;
+    int first;
+
+    start_test();
+    write_config(32, 4'hE);
+    write_drop_empty(0);
+    settle_config();
+    budget_style = BUDGET_SOME_EMPTY;
+    value = 0;
+
+    // writes ahead of beat 0, the slice offered only after the gap
+    foreach (gaps[g]) begin
+      value = !value;
+      write_drop_empty(value);
+      edge_write.push_back(config_log[$].when);
+      edge_value.push_back(value);
+      wait_fabric(gaps[g]);
+      edge_slice.push_back(slices.size());
+      queue_random_slice();
+      wait_source_empty();
+    end
+
+    // writes just after beat 0
+    foreach (delays[d]) begin
+      value = !value;
+      edge_slice.push_back(slices.size());
+      queue_random_slice();
+      wait_slices_started(edge_slice[$] + 1);
+      wait_fabric(delays[d]);
+      write_drop_empty(value);
+      edge_write.push_back(config_log[$].when);
+      edge_value.push_back(value);
+      wait_source_empty();
+    end
+
+    // writes around beat 0 while slices stream back to back, the data phase three fabric edges
+    // after the request
+    first = slices.size();
+    repeat (offsets.size() + 1) queue_random_slice();
+    foreach (offsets[o]) begin
+      real target;
+      wait_slices_started(first + o + 1);
+      target = slices[first + o].start_time + SLICE_BEATS * core_period + offsets[o] * fabric_period;
+      while ($realtime < target - 3.5 * fabric_period) @(fabric_tick);
+      value = !value;
+      write_drop_empty(value);
+      edge_write.push_back(config_log[$].when);
+      edge_value.push_back(value);
+      edge_slice.push_back(first + o + 1);
+    end
+    wait_source_empty();
+    wait_settled();
+
+    // the slice whose beat 0 is nearest to each write, and the gap from the write's data phase
+    foreach (edge_slice[i]) begin
+      real gap;
+      int slice;
+      bit after;
+      slice = edge_slice[i];
+      gap = (slices[slice].start_time - edge_write[i]) / fabric_period;
+      $display("drop_config_edges: DROP_EMPTY %0d written %0.1f fabric cycles before beat 0 of slice %0d, which used %0d",
+               edge_value[i], gap, slice, slice_drop_empty(slice));
+      if (slice_drop_empty(slice) < 0)
+        fail($sformatf("drop_config_edges: slice %0d did not show its setting", slice));
+      if (i < gaps.size()) after = 0;
+      else if (i < gaps.size() + delays.size()) after = 1;
+      else after = offsets[i - gaps.size() - delays.size()] > 0;
+      if ((gap < 0.0) != after)
+        fail($sformatf("drop_config_edges: write %0d landed on the wrong side of beat 0", i));
+    end
+  endtask
+
+  task automatic test_drop_stall();
+    int stop;
+    int started_at_write;
+    int rates_at_write;
+    int first;
+
+    start_test();
+    write_config(32, 4'hE);
+    write_drop_empty(0);
+    settle_config();
+    budget_style = BUDGET_SOME_EMPTY;
+
+    // every layer stalled until the input stops, DROP_EMPTY set during the stall
+    foreach (ready_hold[layer]) ready_hold[layer] = 1;
+    repeat (6) queue_random_slice();
+    stop = core_cycle + 8000;
+    while (input_stall_run < 64) begin
+      if (core_cycle > stop) begin
+        fail("drop_stall: s_coef_tready never fell with every layer stalled");
+        break;
+      end
+      @(core_tick);
+    end
+    started_at_write = slices.size();
+    rates_at_write = rate_log.size();
+    write_drop_empty(1);
+    wait_core(3000);
+    if (input_stall_run < 3000) fail("drop_stall: input resumed while every layer was stalled");
+    foreach (ready_hold[layer]) ready_hold[layer] = 0;
+    wait_source_empty();
+    wait_settled();
+    if (rates_at_write >= 16 * started_at_write)
+      fail("drop_stall: every precinct of the slices started before the write was cut before it");
+    if (started_at_write >= slices.size())
+      fail("drop_stall: no slice started after the write");
+    $display("drop_stall: %0d slices started and %0d precincts cut before the write",
+             started_at_write, rates_at_write);
+
+    // refinement layers stalled while the base goes on, DROP_EMPTY cleared during the stall
+    for (int layer = 1; layer < 4; layer++) ready_hold[layer] = 1;
+    first = slices.size();
+    repeat (3) queue_random_slice();
+    wait_core(3000);
+    write_drop_empty(0);
+    wait_core(1500);
+    for (int layer = 1; layer < 4; layer++) ready_hold[layer] = 0;
+    wait_source_empty();
+    wait_settled();
+
+    // slow draining with writes while slice s+2 starts and slice s is still cut
+    first = slices.size();
+    set_ready(READY_RANDOM, 20);
+    repeat (4) queue_random_slice();
+    wait_slices_started(first + 2);
+    write_drop_empty(1);
+    wait_slices_started(first + 3);
+    write_drop_empty(0);
+    if (slices[first + 2].base_cursor_at_start >= 16 * (first + 1))
+      fail("drop_stall: slice s was already packed when slice s+2 started");
+    set_ready(READY_HIGH);
+    wait_source_empty();
+    wait_settled();
+  endtask
+
+  task automatic test_drop_resets();
+    bit [31:0] data;
+    int count_before;
+
+    start_test();
+    write_config(32, 4'hE);
+    write_drop_empty(1);
+    settle_config();
+    budget_style = BUDGET_SOME_EMPTY;
+
+    // core reset alone in traffic: the fabric keeps the bit and sends it again
+    set_ready(READY_RANDOM, 70);
+    repeat (2) queue_random_slice();
+    wait_core(1500);
+    core_reset_pulse(CORE_RESET_MIN);
+    check_register(ADDR_CTRL, 1);
+    count_before = dropped_count();
+    set_ready(READY_HIGH);
+    queue_random_slice();
+    wait_source_empty();
+    wait_settled();
+    if (slice_drop_empty(0) != 1 || dropped_count() == count_before)
+      fail("drop_resets: DROP_EMPTY not in use after a core reset");
+
+    // core reset at idle, then a slice as soon as the input opens
+    core_reset_pulse(CORE_RESET_MIN);
+    queue_random_slice();
+    wait_source_empty();
+    wait_settled();
+    if (slice_drop_empty(0) != 1) fail("drop_resets: DROP_EMPTY not in use after a core reset at idle");
+
+    // a long core reset with the bit cleared and set again inside it
+    fork
+      core_reset_pulse(6 * CORE_RESET_MIN);
+      begin
+        wait (core_rst_n == 0);
+        wait_core(4);
+        write_drop_empty(0);
+        write_drop_empty(1);
+        wait_fabric(2);
+        ahb_read(ADDR_STATUS, data);
+      end
+    join
+    wait_config_applied();
+    queue_random_slice();
+    wait_source_empty();
+    wait_settled();
+    if (slice_drop_empty(0) != 1) fail("drop_resets: DROP_EMPTY written during a core reset not in use");
+
+    // fabric reset alone in traffic: the bit returns to 0 and the core follows
+    count_before = header_only_count();
+    repeat (3) queue_random_slice();
+    wait_slices_started(2);
+    fabric_reset_pulse(FABRIC_RESET_MIN);
+    wait_fabric(3);
+    check_register(ADDR_CTRL, 0);
+    check_register(ADDR_LAYER_EN, 32'hF);
+    wait_config_applied();
+    wait_source_empty();
+    settle_config();
+    queue_random_slice();
+    wait_source_empty();
+    wait_settled();
+    if (slice_drop_empty(slices.size() - 1) != 0 || header_only_count() == count_before)
+      fail("drop_resets: DROP_EMPTY still in use after a fabric reset");
+
+    // a core reset in each cycle of the transfer after a write, the value alternating
+    for (int offset = -4; offset <= 41; offset += 5) begin
+      int id;
+      int written;
+      bit error;
+      bit value;
+      value = ((offset + 4) / 5) % 2 == 0;
+      written = fabric_cycle + 3;
+      id = ahb_submit(1, ADDR_CTRL, 3'd2, {31'($urandom), value}, fabric_cycle + 1);
+      fork
+        begin
+          while (fabric_cycle < written - 1) @(fabric_tick);
+          wait_core(offset + 4);
+          core_reset_pulse(CORE_RESET_MIN);
+        end
+        ahb_wait(id, data, error);
+      join
+      check_register(ADDR_CTRL, {31'd0, value});
+      queue_frame({KIND_RANDOM}, 64, 1);
+      wait_source_empty();
+      wait_settled();
+      if (slice_drop_empty(0) != value)
+        fail($sformatf("drop_resets: core reset %0d core cycles after a CTRL write left DROP_EMPTY %0d",
+                       offset + 4, slice_drop_empty(0)));
+    end
+
+    // a fabric reset around a write of 1: either way the bit ends at 0
+    for (int offset = -3; offset <= 10; offset++) begin
+      int id;
+      int a;
+      bit error;
+      a = fabric_cycle + 2;
+      id = ahb_submit(1, ADDR_CTRL, 3'd0, 32'h1, a);
+      fork
+        begin
+          while (fabric_cycle < a + 2 + offset) @(fabric_tick);
+          fabric_reset_pulse(FABRIC_RESET_MIN);
+        end
+        ahb_wait(id, data, error);
+      join
+      wait_fabric(3);
+      check_register(ADDR_CTRL, 0);
+      settle_config();
+      queue_frame({KIND_RANDOM}, 64, 1);
+      wait_source_empty();
+      wait_settled();
+      if (slice_drop_empty(slices.size() - 1) != 0)
+        fail($sformatf("drop_resets: DROP_EMPTY still in use after a fabric reset at offset %0d",
+                       offset));
+    end
+  endtask
+
+  task automatic test_ctrl_lanes();
+    int ids[$];
+    bit [31:0] data;
+    bit error;
+
+    start_test();
+    budget_style = BUDGET_SOME_EMPTY;
+    write_config(32, 4'hE);
+
+    // word writes: bit 0 only
+    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    check_register(ADDR_CTRL, 1);
+    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
+    check_register(ADDR_CTRL, 0);
+    ahb_write(ADDR_CTRL, 32'h0000_0001);
+    check_register(ADDR_CTRL, 1);
+
+    // byte writes: lanes 1 to 3 change nothing
+    for (int lane = 1; lane < 4; lane++) begin
+      ahb_write(ADDR_CTRL + 12'(lane), 32'h0, 3'd0);
+      check_register(ADDR_CTRL, 1);
+    end
+    ahb_write(ADDR_CTRL, 32'hFE, 3'd0);
+    check_register(ADDR_CTRL, 0);
+    for (int lane = 1; lane < 4; lane++) begin
+      ahb_write(ADDR_CTRL + 12'(lane), 32'hFF, 3'd0);
+      check_register(ADDR_CTRL, 0);
+    end
+    ahb_write(ADDR_CTRL, 32'h01, 3'd0);
+    check_register(ADDR_CTRL, 1);
+
+    // halfword writes: only the lower half reaches bit 0
+    ahb_write(ADDR_CTRL + 2, 32'h0, 3'd1);
+    check_register(ADDR_CTRL, 1);
+    ahb_write(ADDR_CTRL, 32'hFFFE, 3'd1);
+    check_register(ADDR_CTRL, 0);
+    ahb_write(ADDR_CTRL + 2, 32'hFFFF, 3'd1);
+    check_register(ADDR_CTRL, 0);
+    ahb_write(ADDR_CTRL, 32'h0001, 3'd1);
+
+    // reads at every size and offset return the whole word
+    check_register(ADDR_CTRL, 1);
+    check_register(ADDR_CTRL, 1, 3'd1);
+    check_register(ADDR_CTRL + 2, 1, 3'd1);
+    for (int b = 0; b < 4; b++) check_register(ADDR_CTRL + 12'(b), 1, 3'd0);
+
+    // the other configuration registers are separate
+    check_register(ADDR_BASE_SIZE, 32);
+    check_register(ADDR_LAYER_EN, 32'hF);
+    ahb_write(ADDR_LAYER_EN, 32'h0);
+    ahb_write(ADDR_BASE_SIZE, 32'h0);
+    check_register(ADDR_CTRL, 1);
+    write_config(32, 4'hE);
+
+    // set by a halfword write, used by a slice
+    settle_config();
+    queue_random_slice();
+    wait_source_empty();
+
+    // read after write, and CONFIG_PENDING in the cycle after a CTRL write of each size
+    for (int size = 0; size < 3; size++) begin
+      ids.push_back(ahb_submit(1, ADDR_CTRL, 3'(size), size == 0 ? 32'h0 : 32'h1));
+      ids.push_back(ahb_submit(0, ADDR_STATUS, 3'd2, 0));
+      ids.push_back(ahb_submit(0, ADDR_CTRL, 3'd2, 0));
+      ahb_wait(ids[0], data, error);
+      ahb_wait(ids[1], data, error);
+      if (!data[0])
+        fail($sformatf("STATUS.CONFIG_PENDING low in the cycle after a size %0d write to CTRL", size));
+      ahb_wait(ids[2], data, error);
+      ids.delete();
+      wait_config_applied();
+    end
+
+    // cleared by a byte write after the other lanes were written with zeros, used by a slice
+    for (int lane = 1; lane < 4; lane++) ahb_write(ADDR_CTRL + 12'(lane), 32'h0, 3'd0);
+    check_register(ADDR_CTRL, 1);
+    ahb_write(ADDR_CTRL, 32'hFE, 3'd0);
+    check_register(ADDR_CTRL, 0);
+    settle_config();
+    queue_random_slice();
+    wait_source_empty();
+    wait_settled();
+    if (slice_drop_empty(slices.size() - 2) != 1 || slice_drop_empty(slices.size() - 1) != 0)
+      fail("ctrl_lanes: the slices did not use the written DROP_EMPTY");
+  endtask
+
+  task automatic test_ctrl_error();
+    bit [11:0] aliases[$] = '{12'h06C, 12'h0AC, 12'h42C, 12'h82C, 12'hFEC};
+    int ids[$];
+    bit [31:0] data;
+    bit error;
+
+    start_test();
+    write_drop_empty(1);
+
+    // the last register answers at every size, the next word does not
+    ahb_expect(0, ADDR_CTRL, 3'd2, 0);
+    ahb_expect(0, ADDR_CTRL, 3'd1, 0);
+    ahb_expect(0, ADDR_CTRL + 2, 3'd1, 0);
+    for (int b = 0; b < 4; b++) ahb_expect(0, ADDR_CTRL + 12'(b), 3'd0, 0);
+    ahb_write(ADDR_CTRL + 3, 32'hFF, 3'd0);
+    ahb_write(ADDR_CTRL + 2, 32'hFFFF, 3'd1);
+    check_register(ADDR_CTRL, 1);
+    for (int b = 0; b < 4; b++) begin
+      ahb_expect(0, ADDR_FIRST_FREE + 12'(b), 3'd0, 1);
+      ahb_expect(1, ADDR_FIRST_FREE + 12'(b), 3'd0, 1);
+    end
+    ahb_expect(0, ADDR_FIRST_FREE, 3'd1, 1);
+    ahb_expect(1, ADDR_FIRST_FREE + 2, 3'd1, 1);
+    ahb_expect(0, ADDR_FIRST_FREE, 3'd2, 1);
+    ahb_expect(1, ADDR_FIRST_FREE, 3'd2, 1);
+    for (int word = 13; word < 16; word++) ahb_expect(word % 2, 12'(4 * word), 3'd2, 1);
+
+    // CTRL is not mirrored above the register block
+    foreach (aliases[i]) begin
+      ahb_expect(1, aliases[i], 3'd2, 1);
+      ahb_expect(0, aliases[i], 3'd2, 1);
+    end
+    check_register(ADDR_CTRL, 1);
+    check_register(ADDR_BASE_SIZE, 32'(reg_base));
+    check_register(ADDR_LAYER_EN, layer_en_read(reg_en));
+
+    // misaligned and too wide at CTRL
+    ahb_expect(0, ADDR_CTRL + 1, 3'd1, 1);
+    ahb_expect(1, ADDR_CTRL + 3, 3'd1, 1);
+    ahb_expect(1, ADDR_CTRL + 2, 3'd2, 1);
+    ahb_expect(0, ADDR_CTRL + 1, 3'd2, 1);
+    ahb_expect(1, ADDR_CTRL, 3'd3, 1);
+    ahb_expect(0, ADDR_CTRL, 3'd4 + 3'($urandom_range(3)), 1);
+    check_register(ADDR_CTRL, 1);
+
+    // ERROR and OKAY back to back around the boundary
+    ids.push_back(ahb_submit(1, ADDR_CTRL, 3'd2, 32'h0));
+    ids.push_back(ahb_submit(0, ADDR_FIRST_FREE, 3'd2, 0));
+    ids.push_back(ahb_submit(0, ADDR_CTRL, 3'd2, 0));
+    ids.push_back(ahb_submit(1, ADDR_FIRST_FREE, 3'd2, 32'hFFFF_FFFF));
+    ids.push_back(ahb_submit(0, ADDR_CTRL, 3'd0, 0));
+    ids.push_back(ahb_submit(1, ADDR_CTRL, 3'd0, 32'h1));
+    ids.push_back(ahb_submit(0, ADDR_FIRST_FREE + 1, 3'd0, 0));
+    ids.push_back(ahb_submit(0, ADDR_CTRL + 3, 3'd0, 0));
+    ids.push_back(ahb_submit(0, 12'h028, 3'd2, 0, 0, 2'b11));
+    foreach (ids[i]) begin
+      ahb_wait(ids[i], data, error);
+      if (error != (i == 1 || i == 3 || i == 6))
+        fail($sformatf("ctrl_error: transfer %0d of the burst answered %s", i, error ? "ERROR" : "OKAY"));
+    end
+    check_register(ADDR_CTRL, 1);
+
+    // a slice under the setting left by the writes above
+    settle_config();
+    budget_style = BUDGET_SOME_EMPTY;
+    queue_random_slice();
+    wait_source_empty();
+    wait_settled();
+    if (slice_drop_empty(slices.size() - 1) != 1)
+      fail("ctrl_error: the slice did not use DROP_EMPTY 1");
+  endtask
+
+  // RUN SELECTION
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "sparse": test_sparse();
       "budgets": test_budgets();
@@ -2245,8 +2968,41 @@
       "fabric_reset": test_fabric_reset();
       "resets": test_resets();
       "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "drop_budgets": test_drop_budgets();
+      "drop_above_last": test_drop_above_last();
+      "drop_all_empty": test_drop_all_empty();
+      "drop_config_edges": test_drop_config_edges();
+      "drop_stall": test_drop_stall();
+      "drop_resets": test_drop_resets();
+      "ctrl_lanes": test_ctrl_lanes();
+      "ctrl_error": test_ctrl_error();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Several tests joined by + run one after the other in one run, for example
+  // +test=budgets+drop_budgets.
+  initial begin
+    int seed;
+    int failures;
+    int from;
+
+    bench_init();
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+
+    failures = model_self_test();
+    if (failures != 0)
+      fail($sformatf("reference model disagrees with %0d hand-worked results", failures));
+
+    power_up();
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == "+") begin
+        run_test(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
     finish_run();
   end
 
diff -ruN a/tb/lse_tb_pkg.sv b/tb/lse_tb_pkg.sv
--- a/tb/lse_tb_pkg.sv
+++ b/tb/lse_tb_pkg.sv
@@ -11,7 +11,10 @@
     KIND_PATTERN,
     KIND_FIT,
     KIND_FIT_OVER,
-    KIND_LOW
+    KIND_LOW,
+    KIND_TOP_4,
+    KIND_TOP_9,
+    KIND_TOP_14
   } kind_t;
 
   // PRECINCT DATA
@@ -80,11 +83,24 @@
         negative_zeros = 1;
         foreach (counts[g]) counts[g] = $urandom_range(3);
       end
+      // 16 groups at the largest count, so every coding plane up to M is one beat
+      KIND_TOP_4, KIND_TOP_9, KIND_TOP_14: begin
+        largest = (kind == KIND_TOP_4) ? 4 : (kind == KIND_TOP_9) ? 9 : 14;
+        for (int k = 0; k < 16; k++) counts[8*k] = largest;
+      end
       default: negative_zeros = ($urandom_range(1) == 1);
     endcase
     return precinct_from_counts(counts, negative_zeros);
   endfunction
 
+  // Called through a class so that Verilator builds the generator once instead of inlining it at
+  // every call.
+  class precinct_maker;
+    static function precinct_t make(kind_t kind);
+      return make_precinct(kind);
+    endfunction
+  endclass
+
   // SCOREBOARD RECORDS
 
   class precinct_record;
@@ -94,12 +110,14 @@
     int index;                              // within the slice
     bit complete;
     int planes_seen;                        // bit j set once coding plane j was sent
+    bit [3:0] dropped;                      // refinement layers left out under DROP_EMPTY
 
     function new(int slice_number, int precinct_index);
       slice = slice_number;
       index = precinct_index;
       complete = 0;
       planes_seen = 0;
+      dropped = 0;
       foreach (coefs[i]) coefs[i] = '0;
     endfunction
 
@@ -117,11 +135,13 @@
   endclass
 
   function automatic bit same_config(config_t a, config_t b);
-    return a.base_size == b.base_size && a.layer_en[3:1] == b.layer_en[3:1];
+    return a.base_size == b.base_size && a.layer_en[3:1] == b.layer_en[3:1] &&
+           a.drop_empty == b.drop_empty;
   endfunction
 
   function automatic string config_text(config_t cfg);
-    return $sformatf("BASE_SIZE %0d LAYER_EN 0x%h", cfg.base_size, cfg.layer_en);
+    return $sformatf("BASE_SIZE %0d LAYER_EN 0x%h DROP_EMPTY %0d", cfg.base_size, cfg.layer_en,
+                     cfg.drop_empty);
   endfunction
 
   // MODEL SELF-TEST
@@ -159,6 +179,7 @@
     failures = 0;
     cfg.base_size = 32;
     cfg.layer_en = 4'hE;
+    cfg.drop_empty = 0;
 
     // all zero, budgets 16, 7 and 8 bytes
     foreach (coefs[i]) coefs[i] = '0;
@@ -233,6 +254,29 @@
     failures += sends[2];
     failures += (packets[3].size() != 4 || packets[3][0] != 64'h0000_0088_0025_0003);
 
+    // DROP_EMPTY: the empty layer 1 is left out and layer 2 still starts at plane 5
+    cfg.layer_en = 4'hE;
+    cfg.drop_empty = 1;
+    precinct_packets(coefs, cfg, {16'hFFFF, 16'd24, 16'd23}, 0, 0, packets, sends);
+    failures += sends[1] || packets[1].size() != 0;
+    failures += (packets[2].size() != 3 || packets[2][0] != 64'h0000_0044_0015_0002);
+    failures += (packets[3].size() != 3 || packets[3][0] != 64'h0000_0044_0016_0003);
+
+    // DROP_EMPTY with every refinement layer empty, above the last plane or under 16 bytes
+    foreach (coefs[i]) coefs[i] = '0;
+    precinct_packets(coefs, cfg, {16'd8, 16'd7, 16'd16}, 5, 3, packets, sends);
+    expected = zero_beats(32);
+    expected[0] = 64'h0000_0000_0010_0350;
+    failures += expect_beats("zero base, DROP_EMPTY", packets[0], expected);
+    failures += sends[1] + sends[2] + sends[3];
+    coefs[0] = 16'h0005;
+    precinct_packets(coefs, cfg, {16'd15, 16'd15, 16'd15}, 0, 0, packets, sends);
+    failures += sends[1] + sends[2] + sends[3];
+    failures += (packets[0].size() != 32 || packets[0][0] != 64'h0000_0010_0040_0000);
+    cfg.drop_empty = 0;
+    precinct_packets(coefs, cfg, {16'd15, 16'd15, 16'd15}, 0, 0, packets, sends);
+    failures += expect_beats("under 16 bytes layer 2", packets[2], {64'h0000_0000_0004_0002});
+
     // BASE_SIZE clamping
     failures += (clamp_base_size(0) != 17) + (clamp_base_size(5) != 17);
     failures += (clamp_base_size(200) != 48) + (clamp_base_size(256) != 48);
