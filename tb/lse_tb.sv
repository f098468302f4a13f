`timescale 1ns/1ps

module lse_tb;

  import lse_model_pkg::*;
  import lse_tb_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h4C53_4531;
  localparam int SLICE_BEATS = 1024;
  localparam int THROUGHPUT_LIMIT = 1024;
  localparam int CORE_RESET_MIN = 16;
  localparam int FABRIC_RESET_MIN = 4;
  localparam int CONFIG_WINDOW = 32;        // fabric cycles before beat 0
  localparam int SNAPSHOT_AGE = 64;         // fabric cycles
  localparam int STATUS_LIMIT = 64;         // fabric cycles for CONFIG_PENDING to fall
  localparam int PACKET_LIMIT = 64;         // cycles from a rate word to its packet's end, plus owed beats
  localparam int HELD_CAPACITY = 21;        // beats a refinement layer can hold: FIFO 16 plus 5 in flight

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_BASE_SIZE = 12'h004;
  localparam bit [11:0] ADDR_LAYER_EN = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_SLICES_IN = 12'h010;

  typedef enum int {RATE_ALWAYS, RATE_RANDOM, RATE_DRAINED} rate_mode_t;
  typedef enum int {BUDGET_UNLIMITED, BUDGET_RANDOM} budget_style_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_AFTER_BASE} ready_mode_t;

  // CLOCKS AND RESETS

  real  core_period;
  real  fabric_period = 4.014;              // 0.35% off 4 ns, so the phase to core_clk drifts
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 0;
    #1.3;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // DUT

  logic [127:0] s_coef_tdata;
  logic         s_coef_tvalid;
  logic         s_coef_tlast;
  logic         s_coef_tready;
  logic [63:0]  m_layer0_tdata;
  logic         m_layer0_tvalid;
  logic         m_layer0_tlast;
  logic         m_layer0_tready;
  logic [63:0]  m_layer1_tdata;
  logic         m_layer1_tvalid;
  logic         m_layer1_tlast;
  logic         m_layer1_tready;
  logic [63:0]  m_layer2_tdata;
  logic         m_layer2_tvalid;
  logic         m_layer2_tlast;
  logic         m_layer2_tready;
  logic [63:0]  m_layer3_tdata;
  logic         m_layer3_tvalid;
  logic         m_layer3_tlast;
  logic         m_layer3_tready;
  logic [47:0]  rate_data;
  logic         rate_valid;
  logic         rate_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lse dut (.*);

  logic [63:0] layer_data [4];
  logic        layer_valid [4];
  logic        layer_last [4];
  logic        layer_ready [4];

  assign layer_data[0] = m_layer0_tdata;
  assign layer_data[1] = m_layer1_tdata;
  assign layer_data[2] = m_layer2_tdata;
  assign layer_data[3] = m_layer3_tdata;
  assign layer_valid[0] = m_layer0_tvalid;
  assign layer_valid[1] = m_layer1_tvalid;
  assign layer_valid[2] = m_layer2_tvalid;
  assign layer_valid[3] = m_layer3_tvalid;
  assign layer_last[0] = m_layer0_tlast;
  assign layer_last[1] = m_layer1_tlast;
  assign layer_last[2] = m_layer2_tlast;
  assign layer_last[3] = m_layer3_tlast;
  assign m_layer0_tready = layer_ready[0];
  assign m_layer1_tready = layer_ready[1];
  assign m_layer2_tready = layer_ready[2];
  assign m_layer3_tready = layer_ready[3];

  // Another slave on the bus can hold HREADY low while this one is idle.
  logic other_slave_ready;
  assign ahb_hready = ahb_hreadyout & other_slave_ready;

  // FAILURES

  int  error_count;
  real watchdog_ns;
  string test_name;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // CORE DOMAIN STATE

  event core_tick;
  int   core_cycle;
  bit   core_sync1;                         // the block's reset synchronizer, as seen from the pin
  bit   core_sync2;
  bit   core_armed;                         // a core reset has acted
  real  core_reset_time;                    // edge 2 of the latest assertion
  real  core_release_time;                  // edge 2 of the latest release
  bit   first_slice_after_reset;
  bit   tready_deadline_active;
  real  tready_deadline;
  int   tready_deadlines_met;
  int   last_activity_cycle;
  int   input_stall_run;                    // cycles with s_coef_tvalid high and s_coef_tready low

  // input side model
  int in_beat;
  int in_slice;
  precinct_record precincts[$];
  slice_record slices[$];
  bit [47:0] rate_log[$];

  // counters since the core reset: SLICES_IN, FRAME_ERRORS, RATE_WORDS, PACKETS_L0 to L3
  int core_counts[7];
  typedef struct {
    real when;
    int which;
    int value;
  } history_t;
  history_t counter_history[$];

  // output checkers
  // An arrayed queue loses entries when a function pushes to it in Verilator, so each layer's
  // beats sit in an object of their own.
  class packet_beats;
    beats_t beats;
  endclass
  packet_beats collected[4];
  int    cursor[4];                         // next precinct that may send on the layer
  int    started[4];
  int    ended[4];
  bit    prev_valid[4];
  bit    prev_ready[4];
  bit    prev_last[4];
  beat_t prev_data[4];
  int    last_ready_low[4];
  int    last_beat_cycle[4];
  int    dr1_precincts;

  // rate-to-header bound
  typedef struct {
    int rate_cycle;
    int index;
    int started_at[4];
    bit expects[4];
  } bound_t;
  bound_t bound_checks[$];
  int     bound_checks_done;
  int     last_rate_cycle;

  // packet completion under a stall elsewhere
  typedef struct {
    int index;
    int layer;
    int rate_cycle;
    int deadline;
  } completion_t;
  completion_t completions[$];
  int          completions_met[4];
  int          completion_margin;             // fewest cycles left at a packet's end
  int     expected_total[4];
  bit     totals_known;

  // stimulus
  typedef struct {
    bit [127:0] data;
    bit last;
    bit first;
  } source_beat_t;
  source_beat_t  source_q[$];
  int            source_percent;
  bit            source_restart;
  rate_mode_t    rate_mode;
  int            rate_percent;
  budget_style_t budget_style;
  bit [47:0]     rate_plan[$];
  bit            rate_restart;
  ready_mode_t   ready_mode[4];
  int            ready_percent[4];
  bit            ready_hold[4];

  // FABRIC DOMAIN STATE

  event fabric_tick;
  int   fabric_cycle;
  bit   fabric_sync1;
  bit   fabric_sync2;
  bit   fabric_armed;
  int   fabric_judged_from;                 // response flops have no reset, so they settle first
  real  fabric_release_time;
  real  fabric_last_reset_time;             // latest fabric edge spent in reset
  real  fabric_reset_time;                  // edge 2 of the latest assertion

  // register model
  int       reg_base;
  bit [3:0] reg_en;
  int       reg_base_before_reset;
  bit [3:0] reg_en_before_reset;

  typedef struct {
    real when;
    config_t cfg;
  } config_entry_t;
  config_entry_t config_log[$];             // what the fabric sends, for the write rule
  config_entry_t reg_history[$];            // register contents over time

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [31:0] wdata;
    int id;
    int not_before;
  } ahb_request_t;

  ahb_request_t ahb_pending[$];
  bit           ahb_presenting;
  ahb_request_t ahb_address;
  bit           ahb_data_active;
  ahb_request_t ahb_data;
  bit           ahb_data_error;
  bit           ahb_error_second;
  real          ahb_address_time;
  bit [31:0]    ahb_result_data[int];
  bit           ahb_result_error[int];
  int           ahb_taken_cycle[int];
  int           ahb_next_id;
  int           ahb_other_wait;
  bit           ahb_noise;
  bit           counter_window_check;
  int           pending_reads_in_reset;     // STATUS reads held to the core reset rule

  // INITIAL STATE

  function automatic void bench_init();
    config_entry_t entry;

    error_count = 0;
    watchdog_ns = 200_000.0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    scan_en = 0;
    scan_in = '0;

    core_cycle = 0;
    core_sync1 = 1;
    core_sync2 = 1;
    core_armed = 0;
    core_reset_time = 0.0;
    core_release_time = 0.0;
    first_slice_after_reset = 1;
    tready_deadline_active = 0;
    tready_deadline = 0.0;
    tready_deadlines_met = 0;
    last_activity_cycle = 0;
    input_stall_run = 0;
    in_beat = 0;
    in_slice = 0;
    foreach (core_counts[i]) core_counts[i] = 0;
    for (int layer = 0; layer < 4; layer++) begin
      collected[layer] = new();
      cursor[layer] = 0;
      started[layer] = 0;
      ended[layer] = 0;
      prev_valid[layer] = 0;
      prev_ready[layer] = 0;
      prev_last[layer] = 0;
      prev_data[layer] = '0;
      last_ready_low[layer] = 0;
      last_beat_cycle[layer] = 0;
      expected_total[layer] = 0;
      ready_mode[layer] = READY_HIGH;
      ready_percent[layer] = 100;
      ready_hold[layer] = 0;
      layer_ready[layer] = 1;
    end
    dr1_precincts = 0;
    bound_checks_done = 0;
    last_rate_cycle = 0;
    foreach (completions_met[layer]) completions_met[layer] = 0;
    completion_margin = PACKET_LIMIT;
    totals_known = 1;

    source_percent = 100;
    source_restart = 0;
    rate_mode = RATE_ALWAYS;
    rate_percent = 100;
    budget_style = BUDGET_UNLIMITED;
    rate_restart = 0;
    s_coef_tvalid = 0;
    s_coef_tdata = '0;
    s_coef_tlast = 0;
    rate_valid = 0;
    rate_data = '0;

    fabric_cycle = 0;
    fabric_sync1 = 1;
    fabric_sync2 = 1;
    fabric_armed = 0;
    fabric_judged_from = 0;
    fabric_release_time = 0.0;
    fabric_last_reset_time = 0.0;
    fabric_reset_time = 0.0;
    reg_base = BASE_SIZE_RESET;
    reg_en = LAYER_EN_RESET;
    reg_base_before_reset = BASE_SIZE_RESET;
    reg_en_before_reset = LAYER_EN_RESET;
    entry.when = 0.0;
    entry.cfg.base_size = BASE_SIZE_RESET;
    entry.cfg.layer_en = LAYER_EN_RESET;
    config_log.push_back(entry);
    reg_history.push_back(entry);

    ahb_presenting = 0;
    ahb_data_active = 0;
    ahb_data_error = 0;
    ahb_error_second = 0;
    ahb_address_time = 0.0;
    ahb_next_id = 1;
    ahb_other_wait = 0;
    ahb_noise = 0;
    counter_window_check = 1;
    pending_reads_in_reset = 0;
    other_slave_ready = 1;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endfunction

  // CONFIGURATION CANDIDATES

  function automatic config_t register_value_at(real when);
    config_t value;
    value = reg_history[0].cfg;
    foreach (reg_history[i]) if (reg_history[i].when <= when) value = reg_history[i].cfg;
    return value;
  endfunction

  function automatic void add_candidate(slice_record record, config_t cfg);
    foreach (record.candidates[i]) if (same_config(record.candidates[i], cfg)) return;
    record.candidates.push_back(cfg);
  endfunction

  // A write applies from the slice whose beat 0 follows it by 32 fabric cycles, and may
  // apply one slice earlier. After a core reset the core takes what the fabric holds.
  function automatic void set_candidates(slice_record record);
    real now;
    real window_start;

    now = $realtime;
    if (first_slice_after_reset) begin
      add_candidate(record, register_value_at(core_release_time));
      foreach (reg_history[i]) begin
        if (reg_history[i].when > core_release_time && reg_history[i].when <= now)
          add_candidate(record, reg_history[i].cfg);
      end
      return;
    end

    window_start = now - CONFIG_WINDOW * fabric_period;
    begin
      config_t definite;
      definite = config_log[0].cfg;
      foreach (config_log[i]) if (config_log[i].when <= window_start) definite = config_log[i].cfg;
      add_candidate(record, definite);
    end
    foreach (config_log[i]) begin
      if (config_log[i].when > window_start && config_log[i].when <= now)
        add_candidate(record, config_log[i].cfg);
    end
  endfunction

  // COUNTER MODEL

  function automatic void count_event(int which);
    history_t entry;
    core_counts[which]++;
    entry.when = $realtime;
    entry.which = which;
    entry.value = core_counts[which];
    counter_history.push_back(entry);
    if (counter_history.size() > 16384) void'(counter_history.pop_front());
  endfunction

  function automatic void clear_counts();
    history_t entry;
    entry.when = $realtime;
    entry.value = 0;
    foreach (core_counts[i]) begin
      core_counts[i] = 0;
      entry.which = i;
      counter_history.push_back(entry);
    end
  endfunction

  // A snapshot read may return any value the counter held in the window.
  function automatic bit counter_value_possible(int which, int value, real from, real till);
    int held;
    held = 0;
    foreach (counter_history[i]) begin
      if (counter_history[i].which != which) continue;
      if (counter_history[i].when <= from) held = counter_history[i].value;
      else if (counter_history[i].when <= till && counter_history[i].value == value) return 1;
    end
    return held == value;
  endfunction

  // INPUT MODEL

  function automatic void start_slice();
    slice_record record;

    record = new();
    record.start_cycle = core_cycle;
    record.start_time = $realtime;
    record.base_cursor_at_start = cursor[0];
    set_candidates(record);
    first_slice_after_reset = 0;
    slices.push_back(record);
    for (int p = 0; p < 16; p++) begin
      precinct_record precinct;
      precinct = new(in_slice, p);
      precincts.push_back(precinct);
    end
  endfunction

  function automatic void end_slice();
    count_event(0);
    in_slice++;
    in_beat = 0;
  endfunction

  function automatic void input_accept(bit [127:0] data, bit last);
    precinct_record record;
    int offset;

    if (in_beat == 0) start_slice();
    record = precincts[16*in_slice + in_beat/64];
    offset = 8 * (in_beat % 64);
    for (int k = 0; k < 8; k++) record.coefs[offset+k] = data[16*k +: 16];
    if (in_beat % 64 == 63) record.finish();

    if (last && in_beat < SLICE_BEATS - 1) begin
      count_event(1);
      if (!record.complete) record.finish();
      for (int p = in_beat/64 + 1; p < 16; p++) precincts[16*in_slice + p].finish();
      end_slice();
    end else if (in_beat == SLICE_BEATS - 1) begin
      if (!last) count_event(1);
      end_slice();
    end else begin
      in_beat++;
    end
  endfunction

  // STALL RULE

  function automatic int packet_size(int index, config_t cfg, int layer);
    cut_t cut;
    cut = cut_precinct(precincts[index].sizes, cfg, rate_log[index]);
    if (!cut.sends[layer]) return 0;
    if (layer == 0) return cfg.base_size;
    return 1 + (cut.bits[layer] + 63) / 64;
  endfunction

  // Beats of the precincts before the given one that have not yet transferred on the layer,
  // taken as the largest or the smallest over the settings each slice may still use.
  function automatic int owed_beats(int layer, int stop, bit upper);
    int owed;
    owed = -collected[layer].beats.size();
    for (int index = cursor[layer]; index < stop; index++) begin
      slice_record slice;
      int bound;
      slice = slices[precincts[index].slice];
      bound = upper ? 0 : BASE_SIZE_MAX;
      foreach (slice.candidates[c]) begin
        int size;
        size = packet_size(index, slice.candidates[c], layer);
        if (upper ? size > bound : size < bound) bound = size;
      end
      owed += bound;
    end
    return owed;
  endfunction

  // A rate word is taken only once every layer has read the precinct before it, so a refinement
  // layer can owe no more beats than its FIFO and pipeline hold.
  function automatic void check_rate_against_owed(int index);
    for (int layer = 1; layer < 4; layer++) begin
      int owed;
      owed = owed_beats(layer, index, 0);
      if (owed > HELD_CAPACITY)
        fail($sformatf("rate word %0d taken while m_layer%0d still owes %0d beats of earlier precincts, more than the %0d it can hold",
                       index, layer, owed, HELD_CAPACITY));
    end
  endfunction

  // Every packet of the precinct must end within PACKET_LIMIT cycles plus the beats owed ahead of
  // it on the layer, as long as the layer's ready stays high, whatever the other layers do.
  function automatic void plan_completions(int index);
    slice_record slice;
    slice = slices[precincts[index].slice];
    for (int layer = 0; layer < 4; layer++) begin
      bit sends;
      completion_t entry;
      sends = 1;
      foreach (slice.candidates[c]) begin
        if (packet_size(index, slice.candidates[c], layer) == 0) sends = 0;
      end
      if (!sends) continue;
      entry.index = index;
      entry.layer = layer;
      entry.rate_cycle = core_cycle;
      entry.deadline = core_cycle + PACKET_LIMIT + owed_beats(layer, index, 1);
      completions.push_back(entry);
    end
  endfunction

  function automatic void check_completions();
    for (int i = completions.size() - 1; i >= 0; i--) begin
      completion_t entry;
      entry = completions[i];
      if (last_ready_low[entry.layer] >= entry.rate_cycle) begin
        completions.delete(i);
      end else if (cursor[entry.layer] > entry.index) begin
        completions_met[entry.layer]++;
        if (entry.deadline - core_cycle < completion_margin) completion_margin = entry.deadline - core_cycle;
        completions.delete(i);
      end else if (core_cycle > entry.deadline) begin
        fail($sformatf("m_layer%0d: packet of precinct %0d not ended by edge %0d, %0d after its rate word",
                       entry.layer, entry.index, entry.deadline, entry.deadline - entry.rate_cycle));
        completions.delete(i);
      end
    end
  endfunction

  // RATE WORDS AND THE HEADER BOUND

  function automatic void rate_accept(bit [47:0] data);
    int index;
    slice_record record;
    cut_t cut;
    bit drained;
    bound_t check;

    index = rate_log.size();
    if (index >= precincts.size() || !precincts[index].complete) begin
      fail($sformatf("rate word %0d taken before its precinct was written", index));
      return;
    end
    rate_log.push_back(data);
    last_rate_cycle = core_cycle;
    count_event(2);
    check_rate_against_owed(index);
    plan_completions(index);

    record = slices[precincts[index].slice];
    if (record.candidates.size() != 1) totals_known = 0;
    if (!totals_known) return;
    cut = cut_precinct(precincts[index].sizes, record.candidates[0], data);

    drained = 1;
    for (int layer = 0; layer < 4; layer++) begin
      if (started[layer] != expected_total[layer] || ended[layer] != expected_total[layer])
        drained = 0;
    end
    if (drained) begin
      check.rate_cycle = core_cycle;
      check.index = index;
      check.started_at = started;
      check.expects = cut.sends;
      bound_checks.push_back(check);
    end
    for (int layer = 0; layer < 4; layer++) expected_total[layer] += cut.sends[layer];
  endfunction

  function automatic void check_bounds();
    while (bound_checks.size() != 0 && bound_checks[0].rate_cycle + 7 <= core_cycle) begin
      bound_t check;
      check = bound_checks.pop_front();
      for (int layer = 0; layer < 4; layer++) begin
        if (!check.expects[layer] || last_ready_low[layer] >= check.rate_cycle) continue;
        if (started[layer] <= check.started_at[layer]) begin
          fail($sformatf("layer %0d: header of precinct %0d not sent by edge %0d, 7 after its rate word",
                         layer, check.index, check.rate_cycle + 7));
        end
      end
      bound_checks_done++;
    end
  endfunction

  function automatic bit outputs_drained();
    if (!totals_known) return 1;
    for (int layer = 0; layer < 4; layer++) begin
      if (started[layer] != expected_total[layer] || ended[layer] != expected_total[layer])
        return 0;
    end
    return 1;
  endfunction

  // OUTPUT CHECKERS

  function automatic beats_t expected_packet(int index, config_t cfg, int layer, output bit sends);
    precinct_record record;
    cut_t cut;
    record = precincts[index];
    cut = cut_precinct(record.sizes, cfg, rate_log[index]);
    sends = cut.sends[layer];
    return layer_packet(record.coefs, record.sizes, cut, cfg, layer, record.index, record.slice);
  endfunction

  function automatic void report_mismatch(int layer, int index, beats_t expected, beats_t got,
                                          slice_record record);
    int first_difference;
    string configs;

    first_difference = -1;
    for (int i = 0; i < got.size() && i < expected.size(); i++) begin
      if (got[i] != expected[i]) begin
        first_difference = i;
        break;
      end
    end
    configs = "";
    foreach (record.candidates[c]) configs = {configs, " [", config_text(record.candidates[c]), "]"};
    $display("  expected %0d beats: %s", expected.size(), header_text(expected[0]));
    $display("  got      %0d beats: %s", got.size(), header_text(got[0]));
    $display("  rate word %h, largest count %0d, settings%s", rate_log[index],
             precincts[index].sizes.largest, configs);
    if (first_difference >= 0)
      $display("  beat %0d expected %h got %h", first_difference, expected[first_difference],
               got[first_difference]);
    fail($sformatf("m_layer%0d: packet of slice %0d precinct %0d differs from the model", layer,
                   precincts[index].slice, precincts[index].index));
  endfunction

  // Rules that hold for every packet, whatever the model says
  function automatic void check_packet_rules(int layer, int index, beats_t got);
    int budget;
    if (got[0][1:0] != layer[1:0] || got[0][22:20] > PLANE_CAP)
      fail($sformatf("m_layer%0d: bad header %h", layer, got[0]));
    if (layer == 0) return;
    budget = budget_of(rate_log[index], layer);
    if (8 * got.size() > budget)
      fail($sformatf("m_layer%0d: %0d-beat packet over its %0d-byte budget", layer, got.size(), budget));
  endfunction

  // Finds the precinct that this packet belongs to. Precincts that send nothing on the layer
  // under some remaining setting of their slice are passed over, and the settings that
  // disagree with what was seen are dropped for the whole slice.
  function automatic void check_packet(int layer, beats_t got);
    forever begin
      int index;
      precinct_record record;
      slice_record slice;
      config_t matching[$];
      config_t silent[$];
      beats_t first_expected;
      bit any_expected;

      index = cursor[layer];
      if (index >= rate_log.size()) begin
        fail($sformatf("m_layer%0d: packet (%s, %0d beats) with no precinct due", layer,
                       header_text(got[0]), got.size()));
        return;
      end
      record = precincts[index];
      slice = slices[record.slice];
      any_expected = 0;
      foreach (slice.candidates[c]) begin
        bit sends;
        beats_t expected;
        expected = expected_packet(index, slice.candidates[c], layer, sends);
        if (!sends) begin
          silent.push_back(slice.candidates[c]);
        end else begin
          if (!any_expected) first_expected = expected;
          any_expected = 1;
          if (expected == got) matching.push_back(slice.candidates[c]);
        end
      end
      cursor[layer]++;

      if (matching.size() != 0) begin
        slice.candidates = matching;
        check_packet_rules(layer, index, got);
        if (got[0][22:20] != 0)
          record.planes_seen |= ((1 << got[0][22:20]) - 1) << got[0][19:16];
        if (layer == 0 && record.sizes.largest >= 2 && record.sizes.largest <= 8 &&
            got[0][22:20] == ((record.sizes.largest < PLANE_CAP) ? record.sizes.largest + 1 : PLANE_CAP))
          dr1_precincts++;
        return;
      end
      if (silent.size() != 0) begin
        slice.candidates = silent;
        continue;
      end
      report_mismatch(layer, index, first_expected, got, slice);
      return;
    end
  endfunction

  function automatic void output_beat(int layer, beat_t data, bit last);
    if (collected[layer].beats.size() == 0) started[layer]++;
    collected[layer].beats.push_back(data);
    if (last) begin
      beats_t got;
      got = collected[layer].beats;
      collected[layer].beats.delete();
      ended[layer]++;
      count_event(3 + layer);
      check_packet(layer, got);
    end else if (collected[layer].beats.size() > BASE_SIZE_MAX) begin
      fail($sformatf("m_layer%0d: packet longer than %0d beats", layer, BASE_SIZE_MAX));
      collected[layer].beats.delete();
    end
  endfunction

  function automatic void watch_layer(int layer, bit in_reset);
    bit valid;
    bit ready;

    valid = layer_valid[layer];
    ready = layer_ready[layer];
    if (prev_valid[layer] && !prev_ready[layer] && !in_reset) begin
      if (!valid)
        fail($sformatf("m_layer%0d_tvalid fell before its beat transferred", layer));
      else if (layer_data[layer] !== prev_data[layer] || layer_last[layer] !== prev_last[layer])
        fail($sformatf("m_layer%0d beat changed while stalled", layer));
    end
    if (valid && ready) begin
      if ($isunknown({layer_data[layer], layer_last[layer]}))
        fail($sformatf("m_layer%0d: unknown bits in a valid beat", layer));
      output_beat(layer, layer_data[layer], layer_last[layer]);
      last_beat_cycle[layer] = core_cycle;
    end
    prev_valid[layer] = valid;
    prev_ready[layer] = ready;
    prev_data[layer] = layer_data[layer];
    prev_last[layer] = layer_last[layer];
    if (!ready) last_ready_low[layer] = core_cycle;
  endfunction

  // Every precinct due must have had its packets by the end.
  function automatic void check_complete();
    int all_budget;

    for (int layer = 0; layer < 4; layer++) begin
      if (collected[layer].beats.size() != 0)
        fail($sformatf("m_layer%0d: packet left without TLAST", layer));
      for (int index = cursor[layer]; index < rate_log.size(); index++) begin
        slice_record slice;
        config_t silent[$];
        slice = slices[precincts[index].slice];
        foreach (slice.candidates[c]) begin
          bit sends;
          beats_t expected;
          expected = expected_packet(index, slice.candidates[c], layer, sends);
          if (!sends) silent.push_back(slice.candidates[c]);
        end
        if (silent.size() == 0) begin
          fail($sformatf("m_layer%0d: packet of slice %0d precinct %0d never sent", layer,
                         precincts[index].slice, precincts[index].index));
          return;
        end
        slice.candidates = silent;
      end
      cursor[layer] = rate_log.size();
    end

    for (int index = rate_log.size(); index < precincts.size(); index++) begin
      if (precincts[index].complete) begin
        fail($sformatf("precinct %0d was written but its rate word never taken", index));
        return;
      end
    end

    // With every budget above the five-plane cap and every layer on, no plane may be left out.
    all_budget = 8 * (1 + PLANE_CAP * GROUPS * 4 / 64);
    foreach (rate_log[index]) begin
      slice_record slice;
      slice = slices[precincts[index].slice];
      if (slice.candidates.size() != 1 || slice.candidates[0].layer_en[3:1] != 3'b111) continue;
      if (budget_of(rate_log[index], 1) < all_budget || budget_of(rate_log[index], 2) < all_budget ||
          budget_of(rate_log[index], 3) < all_budget) continue;
      if (precincts[index].planes_seen != (1 << (precincts[index].sizes.largest + 1)) - 1)
        fail($sformatf("precinct %0d: coding planes %b of 0 to %0d delivered", index,
                       precincts[index].planes_seen[15:0], precincts[index].sizes.largest));
    end
  endfunction

  function automatic bit outputs_caught_up();
    for (int layer = 0; layer < 4; layer++) begin
      if (collected[layer].beats.size() != 0) return 0;
      for (int index = cursor[layer]; index < rate_log.size(); index++) begin
        slice_record slice;
        bit any_silent;
        slice = slices[precincts[index].slice];
        any_silent = 0;
        foreach (slice.candidates[c]) begin
          bit sends;
          beats_t expected;
          expected = expected_packet(index, slice.candidates[c], layer, sends);
          if (!sends) any_silent = 1;
        end
        if (!any_silent) return 0;
      end
    end
    for (int index = rate_log.size(); index < precincts.size(); index++) begin
      if (precincts[index].complete) return 0;
    end
    return 1;
  endfunction

  // CORE RESET

  function automatic void core_flush();
    precincts.delete();
    slices.delete();
    rate_log.delete();
    in_beat = 0;
    in_slice = 0;
    clear_counts();
    for (int layer = 0; layer < 4; layer++) begin
      collected[layer].beats.delete();
      cursor[layer] = 0;
      started[layer] = 0;
      ended[layer] = 0;
      expected_total[layer] = 0;
    end
    bound_checks.delete();
    completions.delete();
    totals_known = 1;
    first_slice_after_reset = 1;
    while (source_q.size() != 0 && !source_q[0].first) void'(source_q.pop_front());
    source_restart = 1;
    rate_restart = 1;
  endfunction

  function automatic void core_reset_edges();
    if (core_sync2 && !core_sync1) begin
      core_flush();
      core_armed = 1;
      core_reset_time = $realtime;
      tready_deadline_active = 0;
    end
    if (!core_sync2 && core_sync1) begin
      core_release_time = $realtime;
      tready_deadline = $realtime + 64 * core_period + 16 * fabric_period + 2 * core_period;
      tready_deadline_active = 1;
    end
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
  endfunction

  // After a core reset alone the input must open once the configuration has come back.
  function automatic void check_tready_deadline(bit in_reset);
    if (!tready_deadline_active || in_reset) return;
    if (s_coef_tready === 1'b1) begin
      tready_deadline_active = 0;
      tready_deadlines_met++;
      return;
    end
    if (fabric_last_reset_time >= core_reset_time - 16 * fabric_period) begin
      tready_deadline_active = 0;
      return;
    end
    if ($realtime > tready_deadline && s_coef_tvalid) begin
      fail("s_coef_tready still low 64 core plus 16 fabric cycles after the core reset ended");
      tready_deadline_active = 0;
    end
  endfunction

  // A fabric in reset sends nothing, so the configuration that a core reset asks for cannot arrive
  // while a fabric reset that began before the core release lasts.
  function automatic void check_input_closed(bit in_reset);
    if (in_reset || fabric_sync2) return;
    if (fabric_reset_time > core_release_time - 2 * fabric_period) return;
    if (s_coef_tready === 1'b1)
      fail("s_coef_tready high after a core reset while the fabric has been in reset since before its release");
  endfunction

  // CORE DRIVERS

  function automatic bit [15:0] random_budget();
    case ($urandom_range(9))
      0: return 16'($urandom_range(7));
      1: return 16'(8 * $urandom_range(6, 1));
      2: return 16'(8 * $urandom_range(6, 1) + $urandom_range(7));
      3: return 16'hFFFF;
      4: return 16'(8 * $urandom_range(41, 1));
      5: return 16'($urandom_range(2000));
      default: return 16'($urandom_range(400));
    endcase
  endfunction

  function automatic bit [47:0] next_rate_word();
    if (rate_plan.size() != 0) return rate_plan[0];
    if (budget_style == BUDGET_UNLIMITED) return {3{16'hFFFF}};
    return {random_budget(), random_budget(), random_budget()};
  endfunction

  function automatic void drive_source(bit taken);
    bit restart;
    restart = source_restart;
    source_restart = 0;
    if (taken && source_q.size() != 0) void'(source_q.pop_front());
    if (s_coef_tvalid && !taken && !restart) return;
    if (source_q.size() != 0 && $urandom_range(99) < source_percent) begin
      s_coef_tvalid <= 1;
      s_coef_tdata <= source_q[0].data;
      s_coef_tlast <= source_q[0].last;
    end else begin
      s_coef_tvalid <= 0;
      s_coef_tdata <= {4{$urandom}};
      s_coef_tlast <= 1'($urandom);
    end
  endfunction

  function automatic void drive_rate(bit taken);
    bit restart;
    bit offer;
    restart = rate_restart;
    rate_restart = 0;
    if (taken && rate_plan.size() != 0) void'(rate_plan.pop_front());
    if (rate_valid && !taken && !restart) return;
    case (rate_mode)
      RATE_RANDOM: offer = $urandom_range(99) < rate_percent;
      RATE_DRAINED: offer = outputs_drained();
      default: offer = 1;
    endcase
    rate_valid <= offer;
    rate_data <= next_rate_word();
  endfunction

  function automatic void drive_ready();
    for (int layer = 0; layer < 4; layer++) begin
      bit ready;
      case (ready_mode[layer])
        READY_RANDOM: ready = $urandom_range(99) < ready_percent[layer];
        READY_AFTER_BASE: ready = (layer == 0) || ended[0] > ended[layer];
        default: ready = 1;
      endcase
      layer_ready[layer] <= ready && !ready_hold[layer];
    end
  endfunction

  // CORE EDGE

  always @(posedge core_clk) core_edge();

  task automatic core_edge();
    bit in_reset;
    bit source_taken;
    bit rate_taken;
    bit any_valid;

    core_cycle++;
    in_reset = !core_sync2;
    source_taken = 0;
    rate_taken = 0;

    if (core_armed) begin
      any_valid = layer_valid[0] || layer_valid[1] || layer_valid[2] || layer_valid[3];
      if ($isunknown({s_coef_tready, rate_ready, layer_valid[0], layer_valid[1], layer_valid[2],
                      layer_valid[3]}))
        fail("unknown value on a core handshake output");
      if (in_reset && (s_coef_tready || rate_ready || any_valid))
        fail("a core port is active during the core reset");

      for (int layer = 0; layer < 4; layer++) watch_layer(layer, in_reset);
      if (rate_valid && rate_ready === 1'b1) begin
        rate_accept(rate_data);
        rate_taken = 1;
      end
      if (s_coef_tvalid && s_coef_tready === 1'b1) begin
        input_accept(s_coef_tdata, s_coef_tlast);
        source_taken = 1;
      end
      check_bounds();
      check_completions();
      check_tready_deadline(in_reset);
      check_input_closed(in_reset);

      if (s_coef_tvalid && s_coef_tready !== 1'b1) input_stall_run++;
      else input_stall_run = 0;
      if (any_valid || source_taken || rate_taken) last_activity_cycle = core_cycle;
    end

    core_reset_edges();
    drive_source(source_taken);
    drive_rate(rate_taken);
    drive_ready();
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      $finish;
    end
    -> core_tick;
  endtask

  // AHB MODEL

  function automatic bit register_mapped(bit [11:0] addr);
    return addr[11:2] <= 10'd10;
  endfunction

  function automatic bit [3:0] byte_lanes(bit [11:0] addr, bit [2:0] size);
    case (size)
      3'd0: return 4'b0001 << addr[1:0];
      3'd1: return 4'b0011 << (2 * addr[1]);
      default: return 4'b1111;
    endcase
  endfunction

  function automatic bit transfer_error(ahb_request_t request, bit in_reset);
    if (in_reset || !register_mapped(request.addr) || request.size > 3'd2) return 1;
    if (request.size == 3'd1 && request.addr[0]) return 1;
    if (request.size == 3'd2 && request.addr[1:0] != 2'b00) return 1;
    return 0;
  endfunction

  function automatic void log_config(bit to_core);
    config_entry_t entry;
    entry.when = $realtime;
    entry.cfg.base_size = reg_base;
    entry.cfg.layer_en = reg_en;
    reg_history.push_back(entry);
    if (to_core) config_log.push_back(entry);
  endfunction

  function automatic void apply_write(ahb_request_t request);
    bit [3:0] lanes;
    bit [31:0] value;

    lanes = byte_lanes(request.addr, request.size);
    value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) value[8*lane +: 8] = request.wdata[8*lane +: 8];
    end
    case (request.addr[11:2])
      10'd1: begin
        reg_base = clamp_base_size(value);
        log_config(1);
      end
      10'd2: begin
        if (lanes[0]) begin
          reg_en = {value[3:1], 1'b0};
          log_config(1);
        end
      end
      default: ;
    endcase
  endfunction

  // A core in reset cannot take a configuration, so one sent after edge 2 of the assertion is
  // still pending while the reset lasts.
  function automatic bit sent_during_core_reset();
    if (core_release_time >= core_reset_time) return 0;
    foreach (config_log[i]) begin
      if (config_log[i].when > core_reset_time + fabric_period &&
          config_log[i].when <= ahb_address_time + 1.5 * fabric_period)
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_read(ahb_request_t request, bit [31:0] data, bit in_reset);
    bit [31:0] expected;
    bit [31:0] before_reset;
    int which;
    real from;

    case (request.addr[11:2])
      10'd0: expected = ID_VALUE;
      10'd1: begin
        expected = 32'(reg_base);
        before_reset = 32'(reg_base_before_reset);
      end
      10'd2: begin
        expected = layer_en_read(reg_en);
        before_reset = layer_en_read(reg_en_before_reset);
      end
      10'd3: begin
        if (data[31:1] != 0) fail($sformatf("STATUS reads %h", data));
        if (!in_reset && sent_during_core_reset()) begin
          pending_reads_in_reset++;
          if (!data[0])
            fail("STATUS.CONFIG_PENDING low while the core reset still holds back a configuration sent during it");
        end
        return;
      end
      default: begin
        which = request.addr[11:2] - 4;
        if (!counter_window_check || in_reset) return;
        // The snapshot may lag its events by a few core cycles, and SLICES_IN by a whole zero fill.
        from = ahb_address_time - SNAPSHOT_AGE * fabric_period - 8 * core_period;
        if (which == 0) from -= SLICE_BEATS * core_period;
        if (core_reset_time >= from - 64 * fabric_period) return;
        if (fabric_release_time >= from && data == 0) return;
        if (!counter_value_possible(which, int'(data), from, $realtime))
          fail($sformatf("counter at 0x%h reads %0d, not held in the last %0d fabric cycles (now %0d)",
                         request.addr, data, SNAPSHOT_AGE, core_counts[which]));
        return;
      end
    endcase
    if (data == expected) return;
    if (in_reset && request.addr[11:2] != 0 && data == before_reset) return;
    fail($sformatf("AHB read of 0x%h returned %h, expected %h", request.addr, data, expected));
  endfunction

  function automatic void ahb_complete(bit error, bit [31:0] data);
    ahb_result_error[ahb_data.id] = error;
    ahb_result_data[ahb_data.id] = data;
    ahb_data_active = 0;
  endfunction

  function automatic void ahb_data_phase(bit in_reset);
    string name;
    name = $sformatf("%s of 0x%h size %0d", ahb_data.write ? "write" : "read", ahb_data.addr,
                     ahb_data.size);
    if (ahb_data_error) begin
      if (!ahb_error_second) begin
        if (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1))
          fail($sformatf("AHB %s: expected the first ERROR cycle, got hreadyout %b hresp %b", name,
                         ahb_hreadyout, ahb_hresp));
        if (ahb_hrdata !== '0) fail($sformatf("AHB %s: hrdata %h during ERROR", name, ahb_hrdata));
        ahb_error_second = 1;
        return;
      end
      if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail($sformatf("AHB %s: expected the second ERROR cycle, got hreadyout %b hresp %b", name,
                       ahb_hreadyout, ahb_hresp));
      if (ahb_hrdata !== '0) fail($sformatf("AHB %s: hrdata %h during ERROR", name, ahb_hrdata));
      ahb_complete(1, '0);
      return;
    end

    if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
      fail($sformatf("AHB %s: expected a zero-wait OKAY, got hreadyout %b hresp %b", name,
                     ahb_hreadyout, ahb_hresp));
    if (ahb_data.write) begin
      if (ahb_hrdata !== '0)
        fail($sformatf("AHB %s: hrdata %h in a write data phase", name, ahb_hrdata));
      if (!in_reset) apply_write(ahb_data);
      ahb_complete(0, '0);
    end else begin
      if ($isunknown(ahb_hrdata)) fail($sformatf("AHB %s: unknown read data", name));
      check_read(ahb_data, ahb_hrdata, in_reset);
      ahb_complete(0, ahb_hrdata);
    end
  endfunction

  function automatic void fabric_reset_edges();
    if (fabric_sync2 && !fabric_sync1) begin
      if (!fabric_armed) fabric_judged_from = fabric_cycle + 4;
      fabric_armed = 1;
      fabric_reset_time = $realtime;
      reg_base_before_reset = reg_base;
      reg_en_before_reset = reg_en;
      reg_base = BASE_SIZE_RESET;
      reg_en = LAYER_EN_RESET;
      log_config(0);
    end
    if (!fabric_sync2 && fabric_sync1) begin
      fabric_release_time = $realtime;
      log_config(1);
    end
    fabric_sync2 = fabric_sync1;
    fabric_sync1 = fabric_rst_n;
  endfunction

  function automatic void ahb_drive();
    if (ahb_data_active && ahb_data.write) ahb_hwdata <= ahb_data.wdata;
    else ahb_hwdata <= $urandom;

    if (!ahb_presenting && fabric_armed && ahb_pending.size() != 0 &&
        ahb_pending[0].not_before <= fabric_cycle) begin
      ahb_address = ahb_pending.pop_front();
      ahb_presenting = 1;
    end
    if (ahb_presenting) begin
      ahb_hsel <= ahb_address.sel;
      ahb_htrans <= ahb_address.trans;
      ahb_hwrite <= ahb_address.write;
      ahb_haddr <= ahb_address.addr;
      ahb_hsize <= ahb_address.size;
    end else begin
      ahb_hwrite <= 1'($urandom);
      ahb_haddr <= 12'($urandom);
      ahb_hsize <= 3'($urandom);
      if (ahb_noise && fabric_armed) begin
        case ($urandom_range(3))
          0: begin ahb_hsel <= 1; ahb_htrans <= 2'b00; end
          1: begin ahb_hsel <= 1; ahb_htrans <= 2'b01; end
          2: begin ahb_hsel <= 0; ahb_htrans <= 2'b10; end
          default: begin ahb_hsel <= 0; ahb_htrans <= 2'b00; end
        endcase
      end else begin
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
      end
    end

    other_slave_ready <= (ahb_other_wait == 0);
    if (ahb_other_wait > 0) ahb_other_wait--;
  endfunction

  // FABRIC EDGE

  always @(posedge fabric_clk) fabric_edge();

  task automatic fabric_edge();
    bit in_reset;

    fabric_cycle++;
    in_reset = !fabric_sync2;
    if (in_reset) fabric_last_reset_time = $realtime;

    if (fabric_armed && fabric_cycle >= fabric_judged_from) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
        fail("unknown value on an AHB output");
      if (ahb_data_active) begin
        ahb_data_phase(in_reset);
      end else if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_hrdata === '0)) begin
        fail($sformatf("AHB response outside a data phase: hreadyout %b hresp %b hrdata %h",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end

      if (ahb_hready === 1'b1 && ahb_htrans[1]) begin
        if (ahb_hsel) begin
          ahb_data = ahb_address;
          ahb_data_active = 1;
          ahb_data_error = transfer_error(ahb_address, in_reset);
          ahb_error_second = 0;
          ahb_address_time = $realtime - fabric_period;
          ahb_taken_cycle[ahb_address.id] = fabric_cycle;
          ahb_presenting = 0;
        end else begin
          ahb_other_wait = ahb_noise ? $urandom_range(2) : 0;
          ahb_presenting = 0;
        end
      end
    end

    fabric_reset_edges();
    ahb_drive();
    -> fabric_tick;
  endtask

  // AHB MASTER TASKS

  function automatic int ahb_submit(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata,
                                    int not_before = 0, bit [1:0] trans = 2'b10);
    ahb_request_t request;
    request.sel = 1;
    request.trans = trans;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.id = ahb_next_id++;
    request.not_before = not_before;
    ahb_pending.push_back(request);
    return request.id;
  endfunction

  // Places a value in the addressed byte lanes and noise in the others.
  function automatic bit [31:0] lane_data(bit [11:0] addr, bit [2:0] size, bit [31:0] value);
    bit [31:0] shifted;
    bit [31:0] data;
    bit [3:0] lanes;
    shifted = value << (8 * addr[1:0]);
    data = $urandom;
    lanes = byte_lanes(addr, size);
    for (int lane = 0; lane < 4; lane++) if (lanes[lane]) data[8*lane +: 8] = shifted[8*lane +: 8];
    return data;
  endfunction

  task automatic ahb_wait(int id, output bit [31:0] data, output bit error);
    while (!ahb_result_error.exists(id)) @(fabric_tick);
    data = ahb_result_data[id];
    error = ahb_result_error[id];
    ahb_result_data.delete(id);
    ahb_result_error.delete(id);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, input bit [2:0] size = 3'd2);
    bit error;
    ahb_wait(ahb_submit(0, addr, size, '0), data, error);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] value, bit [2:0] size = 3'd2);
    bit [31:0] data;
    bit error;
    ahb_wait(ahb_submit(1, addr, size, lane_data(addr, size, value)), data, error);
  endtask

  // The response kind is checked by the monitor; this confirms the test's own expectation.
  task automatic ahb_expect(bit write, bit [11:0] addr, bit [2:0] size, bit expect_error);
    bit [31:0] data;
    bit error;
    ahb_wait(ahb_submit(write, addr, size, $urandom), data, error);
    if (error != expect_error)
      fail($sformatf("AHB %s of 0x%h size %0d: response %s", write ? "write" : "read", addr, size,
                     error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_register(bit [11:0] addr, bit [31:0] expected, bit [2:0] size = 3'd2);
    bit [31:0] data;
    ahb_read(addr, data, size);
    if (data != expected) fail($sformatf("register 0x%h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic wait_config_applied();
    bit [31:0] status;
    int limit;
    limit = fabric_cycle + STATUS_LIMIT;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (!status[0]) return;
      if (fabric_cycle > limit) begin
        fail("STATUS.CONFIG_PENDING still high 64 fabric cycles after the configuration was sent");
        return;
      end
    end
  endtask

  // Slices queued after this use the new setting and no other.
  task automatic settle_config();
    wait_config_applied();
    wait_fabric(CONFIG_WINDOW + 1);
  endtask

  task automatic write_config(int base_size, bit [3:0] layer_en);
    ahb_write(ADDR_BASE_SIZE, 32'(base_size));
    ahb_write(ADDR_LAYER_EN, {28'd0, layer_en});
  endtask

  task automatic check_counters();
    bit [31:0] data;
    for (int which = 0; which < 7; which++) begin
      ahb_read(ADDR_SLICES_IN + 12'(4 * which), data);
      if (data != 32'(core_counts[which]))
        fail($sformatf("counter at 0x%h reads %0d after idle, expected %0d", ADDR_SLICES_IN + 4 * which,
                       data, core_counts[which]));
    end
  endtask

  // STIMULUS

  function automatic void queue_frame(kind_t kinds[$], int length, bit with_last);
    precinct_t coefs;
    source_beat_t beat;
    for (int b = 0; b < length; b++) begin
      if (b % 64 == 0) coefs = make_precinct(kinds[(b / 64) % kinds.size()]);
      for (int k = 0; k < 8; k++) beat.data[16*k +: 16] = coefs[8*(b % 64) + k];
      beat.first = (b == 0);
      beat.last = with_last && (b == length - 1);
      source_q.push_back(beat);
    end
  endfunction

  function automatic void queue_slice(kind_t kind);
    queue_frame({kind}, SLICE_BEATS, 1);
  endfunction

  function automatic void queue_random_slice();
    kind_t kinds[$];
    repeat (16) kinds.push_back(kind_t'($urandom_range(KIND_LOW)));
    queue_frame(kinds, SLICE_BEATS, 1);
  endfunction

  function automatic void set_ready(ready_mode_t mode, int percent = 100);
    for (int layer = 0; layer < 4; layer++) begin
      ready_mode[layer] = mode;
      ready_percent[layer] = percent;
    end
  endfunction

  // WAITS AND RESET PULSES

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(fabric_tick);
  endtask

  task automatic wait_slices_started(int count, int limit = 20000);
    int stop;
    stop = core_cycle + limit;
    while (slices.size() < count) begin
      if (core_cycle > stop) begin
        fail($sformatf("slice %0d did not start within %0d cycles", count - 1, limit));
        return;
      end
      @(core_tick);
    end
  endtask

  task automatic wait_source_below(int beats, int limit = 40000);
    int stop;
    stop = core_cycle + limit;
    while (source_q.size() > beats) begin
      if (core_cycle > stop) begin
        fail($sformatf("input still holds %0d beats after %0d cycles", source_q.size(), limit));
        return;
      end
      @(core_tick);
    end
  endtask

  task automatic wait_source_empty(int limit = 40000);
    int stop;
    stop = core_cycle + limit;
    while (source_q.size() != 0) begin
      if (core_cycle > stop) begin
        fail($sformatf("input still holds %0d beats after %0d cycles", source_q.size(), limit));
        return;
      end
      @(core_tick);
    end
  endtask

  // Waits until every packet due has arrived and the ports have been quiet for 64 fabric cycles.
  task automatic wait_caught_up(int limit = 30000);
    int stop;
    int quiet;
    quiet = $rtoi(70 * fabric_period / core_period) + 20;
    stop = core_cycle + limit;
    forever begin
      @(core_tick);
      if (core_cycle - last_activity_cycle >= quiet && outputs_caught_up()) return;
      if (core_cycle > stop) begin
        fail($sformatf("outputs not complete %0d cycles after the input ended", limit));
        return;
      end
    end
  endtask

  // Pins change between edges, so edge 1 is never in doubt.
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * (0.2 + 0.6 * $urandom_range(100) / 100.0));
    core_rst_n = 0;
    #(core_period * cycles);
    core_rst_n = 1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge fabric_clk);
    #(fabric_period * (0.2 + 0.6 * $urandom_range(100) / 100.0));
    fabric_rst_n = 0;
    #(fabric_period * cycles);
    fabric_rst_n = 1;
  endtask

  task automatic power_up();
    #(40 * core_period + 0.3);
    core_rst_n = 1;
    fabric_rst_n = 1;
    wait_core(4);
    wait_config_applied();
  endtask

  // THROUGHPUT

  task automatic check_throughput(string name, int first, int last, bit figure);
    int worst;
    worst = 0;
    if (slices.size() <= last) begin
      fail($sformatf("%s: only %0d slices to measure", name, slices.size()));
      return;
    end
    for (int i = first; i < last; i++) begin
      if (slices[i+1].start_cycle - slices[i].start_cycle > worst)
        worst = slices[i+1].start_cycle - slices[i].start_cycle;
    end
    $display("%s: at most %0d cycles per slice over slices %0d to %0d", name, worst, first, last);
    if (figure) begin
      $display("FIGURE slice_cycles %0d", worst);
      $display("FIGURE steady_start_ns %0d", $rtoi(slices[first].start_time));
      $display("FIGURE steady_end_ns %0d", $rtoi(slices[last].start_time));
    end
    if (worst > THROUGHPUT_LIMIT)
      fail($sformatf("%s: %0d cycles per slice, above %0d", name, worst, THROUGHPUT_LIMIT));
  endtask

  // END OF RUN

  task automatic finish_run();
    set_ready(READY_HIGH);
    foreach (ready_hold[layer]) ready_hold[layer] = 0;
    rate_mode = RATE_ALWAYS;
    ahb_noise = 0;
    wait_source_empty();
    wait_caught_up();
    check_complete();
    check_counters();
    wait_config_applied();
    check_register(ADDR_BASE_SIZE, 32'(reg_base));
    check_register(ADDR_LAYER_EN, layer_en_read(reg_en));

    $display("%s: %0d slices, %0d rate words, packets %0d %0d %0d %0d, %0d header bounds, %0d input openings",
             test_name, core_counts[0], core_counts[2], core_counts[3], core_counts[4],
             core_counts[5], core_counts[6], bound_checks_done, tready_deadlines_met);
    $display("%s: packets ended within the completion bound %0d %0d %0d %0d, closest %0d cycles before it",
             test_name, completions_met[0], completions_met[1], completions_met[2], completions_met[3],
             completion_margin);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // TESTS

  task automatic test_workload();
    budget_style = BUDGET_UNLIMITED;
    repeat (8) queue_slice(KIND_DENSE);
    wait_slices_started(8);
    check_throughput("workload", 2, 7, 1);
  endtask

  task automatic test_sparse();
    budget_style = BUDGET_UNLIMITED;
    queue_slice(KIND_SPARSE);
    queue_slice(KIND_ZERO);
    wait_source_empty();
    budget_style = BUDGET_RANDOM;
    queue_frame({KIND_SINGLE, KIND_ZERO, KIND_SPARSE, KIND_LOW}, SLICE_BEATS, 1);
    queue_slice(KIND_SPARSE);
    wait_source_empty();
    wait_caught_up();
    $display("sparse: %0d precincts with largest count 2 to 8 carried their top planes in the base",
             dr1_precincts);
    if (dr1_precincts < 16)
      fail("sparse: too few base packets with the top planes of a sparse precinct");
  endtask

  task automatic test_budgets();
    bit [15:0] budgets[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 23, 24, 25, 31, 32, 40, 72, 136,
                              327, 328, 329, 16'hFFFF};
    kind_t kinds[$];

    // fits at the beat boundary and four bits over it, then the five-plane cap
    kinds = '{KIND_FIT, KIND_FIT, KIND_FIT_OVER, KIND_FIT_OVER, KIND_FIT, KIND_FIT, KIND_DENSE,
              KIND_DENSE, KIND_DENSE, KIND_ZERO, KIND_SPARSE, KIND_RANDOM, KIND_FIT_OVER, KIND_FIT,
              KIND_LOW, KIND_RANDOM};
    rate_plan = '{{16'd16, 16'd16, 16'd16}, {16'd8, 16'd24, 16'd15}, {16'd24, 16'd23, 16'd16},
                  {16'd24, 16'd24, 16'd24}, {16'd16, 16'd0, 16'd7}, {16'd8, 16'd8, 16'd8},
                  {16'd328, 16'd328, 16'd328}, {16'd327, 16'd327, 16'd327},
                  {16'hFFFF, 16'hFFFF, 16'hFFFF}, {16'd8, 16'd9, 16'd16}, {16'd16, 16'd24, 16'd40},
                  {16'd72, 16'd72, 16'd72}, {16'd0, 16'd32, 16'd31}, {16'd17, 16'd25, 16'd9},
                  {16'd136, 16'd1, 16'd2}, {16'd3, 16'd4, 16'd5}};
    rate_mode = RATE_DRAINED;
    queue_frame(kinds, SLICE_BEATS, 1);

    // every budget on every layer
    for (int p = 0; p < 32; p++) begin
      rate_plan.push_back({budgets[(5 * p + 1) % budgets.size()], budgets[(7 * p + 3) % budgets.size()],
                           budgets[p % budgets.size()]});
    end
    kinds = '{KIND_FIT, KIND_FIT_OVER, KIND_RANDOM, KIND_DENSE, KIND_SPARSE, KIND_LOW};
    repeat (2) queue_frame(kinds, SLICE_BEATS, 1);
    wait_source_empty();
    wait_caught_up();
    if (bound_checks_done < 40)
      fail($sformatf("budgets: only %0d rate words met the conditions of the header bound",
                     bound_checks_done));
  endtask

  task automatic test_base_size();
    budget_style = BUDGET_UNLIMITED;
    ahb_write(ADDR_BASE_SIZE, 17);
    check_register(ADDR_BASE_SIZE, 17);
    settle_config();
    queue_slice(KIND_DENSE);
    queue_frame({KIND_DENSE, KIND_RANDOM}, SLICE_BEATS, 1);
    wait_source_empty();

    ahb_write(ADDR_BASE_SIZE, 48);
    settle_config();
    budget_style = BUDGET_RANDOM;
    queue_random_slice();
    wait_source_empty();

    // out-of-range writes
    ahb_write(ADDR_BASE_SIZE, 0);
    check_register(ADDR_BASE_SIZE, 17);
    ahb_write(ADDR_BASE_SIZE, 200);
    check_register(ADDR_BASE_SIZE, 48);
    ahb_write(ADDR_BASE_SIZE, 5);
    check_register(ADDR_BASE_SIZE, 17);
    ahb_write(ADDR_BASE_SIZE + 1, 1, 3'd0);
    check_register(ADDR_BASE_SIZE, 48);
    ahb_write(ADDR_BASE_SIZE, 5, 3'd0);
    check_register(ADDR_BASE_SIZE, 17);
    settle_config();
    budget_style = BUDGET_UNLIMITED;
    queue_frame({KIND_DENSE, KIND_SINGLE}, SLICE_BEATS, 1);
    wait_source_empty();

    ahb_write(ADDR_BASE_SIZE + 2, 1, 3'd1);
    check_register(ADDR_BASE_SIZE, 48);
    settle_config();
    queue_frame({KIND_DENSE, KIND_SINGLE}, SLICE_BEATS, 1);
  endtask

  task automatic test_alternate();
    budget_style = BUDGET_UNLIMITED;
    ahb_write(ADDR_BASE_SIZE, 48);
    settle_config();
    repeat (6) queue_frame({KIND_SINGLE, KIND_DENSE}, SLICE_BEATS, 1);
    repeat (6) queue_slice(KIND_PATTERN);
    wait_slices_started(12, 40000);
    check_throughput("alternate", 2, 11, 0);
  endtask

  // Holds one port from just after a rate word, so that precinct's packets are due on the other
  // layers, and for as long as it takes the rate words to stop. The completion and rate-word rules
  // are checked on every edge by the monitors.
  task automatic hold_layer(int held, int cycles);
    int rates_before;
    int met_before[4];
    int peak;
    int owed;
    int start;

    rates_before = rate_log.size();
    start = core_cycle;
    while (rate_log.size() == rates_before && core_cycle < start + 5000) @(core_tick);
    met_before = completions_met;
    peak = 0;
    start = core_cycle;
    ready_hold[held] = 1;
    while ((core_cycle < start + cycles || core_cycle - last_rate_cycle < 300) &&
           core_cycle < start + cycles + 2000) begin
      @(core_tick);
      owed = owed_beats(held, rate_log.size(), 0);
      if (owed > peak) peak = owed;
    end
    $display("backpressure: layer %0d held %0d cycles, %0d rate words taken, it owed up to %0d beats, packets ended in time %0d %0d %0d %0d",
             held, core_cycle - start, rate_log.size() - rates_before, peak,
             completions_met[0] - met_before[0], completions_met[1] - met_before[1],
             completions_met[2] - met_before[2], completions_met[3] - met_before[3]);

    if (core_cycle - last_rate_cycle < 300)
      fail($sformatf("backpressure: rate words still taken after %0d cycles with layer %0d held",
                     core_cycle - start, held));
    if (rate_log.size() >= precincts.size() || !precincts[rate_log.size()].complete)
      fail("backpressure: no precinct waited for its rate word at the end of the hold");
    for (int layer = 0; layer < 4; layer++) begin
      if (layer != held && completions_met[layer] == met_before[layer])
        fail($sformatf("backpressure: no packet on layer %0d was timed while layer %0d was held", layer, held));
    end
    if (held != 0 && collected[0].beats.size() != 0 && core_cycle - last_beat_cycle[0] > 500)
      fail($sformatf("backpressure: base packet (%s) stopped after %0d beats while layer %0d was held",
                     header_text(collected[0].beats[0]), collected[0].beats.size(), held));
    ready_hold[held] = 0;
  endtask

  task automatic test_backpressure();
    int first;
    int stop;

    // MAC stalls long enough to stop the input, settings change meanwhile
    budget_style = BUDGET_UNLIMITED;
    foreach (ready_hold[layer]) ready_hold[layer] = 1;
    repeat (4) queue_slice(KIND_DENSE);
    stop = core_cycle + 8000;
    while (input_stall_run < 64) begin
      if (core_cycle > stop) begin
        fail("backpressure: s_coef_tready never fell with every layer stalled");
        break;
      end
      @(core_tick);
    end
    write_config(20, 4'h4);
    wait_core(400);
    if (input_stall_run < 400) fail("backpressure: input resumed while every layer was stalled");
    foreach (ready_hold[layer]) ready_hold[layer] = 0;
    wait_source_empty();
    wait_caught_up();

    // the writer starts slice s+2 while slice s is still being cut
    write_config(44, 4'hE);
    settle_config();
    first = slices.size();
    set_ready(READY_RANDOM, 20);
    budget_style = BUDGET_RANDOM;
    repeat (4) queue_random_slice();
    wait_slices_started(first + 2);
    write_config(24, 4'h8);
    wait_slices_started(first + 3);
    if (slices[first + 2].base_cursor_at_start >= 16 * (first + 1))
      fail("backpressure: slice s was already packed when slice s+2 started");
    set_ready(READY_HIGH);
    wait_source_empty();
    wait_caught_up();

    // the MAC takes each base packet whole before it takes the refinements
    write_config(48, 4'hE);
    settle_config();
    budget_style = BUDGET_UNLIMITED;
    set_ready(READY_AFTER_BASE);
    repeat (2) queue_slice(KIND_DENSE);
    wait_source_empty();
    wait_caught_up();

    // layer 3 held while the others go on, then the base held
    set_ready(READY_HIGH);
    repeat (4) queue_random_slice();
    wait_core(200);
    hold_layer(3, 1500);
    wait_core(300);
    hold_layer(0, 1000);
  endtask

  task automatic test_framing();
    source_percent = 90;
    budget_style = BUDGET_RANDOM;
    queue_slice(KIND_RANDOM);
    queue_frame({KIND_RANDOM}, 101, 1);               // early TLAST on beat 100
    queue_frame({KIND_DENSE}, 1, 1);                  // early TLAST on beat 0
    queue_frame({KIND_SPARSE}, SLICE_BEATS - 1, 1);   // early TLAST on beat 1022
    queue_frame({KIND_RANDOM}, SLICE_BEATS + 6, 1);   // late TLAST
    queue_frame({KIND_LOW}, SLICE_BEATS, 0);          // missing TLAST
    queue_slice(KIND_RANDOM);
    wait_source_empty();
    wait_caught_up();
    if (core_counts[0] != 8 || core_counts[1] != 6)
      fail($sformatf("framing: bench counted %0d slices and %0d framing errors, the rule gives 8 and 6",
                     core_counts[0], core_counts[1]));
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit error;
    int ids[$];

    budget_style = BUDGET_RANDOM;
    queue_random_slice();

    // every register at every size
    for (int word = 0; word <= 10; word++) begin
      bit [11:0] base;
      base = 12'(4 * word);
      ahb_expect(0, base, 3'd2, 0);
      ahb_expect(0, base, 3'd1, 0);
      ahb_expect(0, base + 2, 3'd1, 0);
      for (int b = 0; b < 4; b++) ahb_expect(0, base + 12'(b), 3'd0, 0);
    end
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_ID + 3, ID_VALUE, 3'd0);
    check_register(ADDR_ID + 2, ID_VALUE, 3'd1);

    // misaligned, too wide, unmapped
    for (int word = 0; word <= 10; word++) begin
      bit [11:0] base;
      base = 12'(4 * word);
      ahb_expect(0, base + 1, 3'd1, 1);
      ahb_expect(1, base + 3, 3'd1, 1);
      ahb_expect(0, base + 2, 3'd2, 1);
      ahb_expect(1, base + 1, 3'd2, 1);
      ahb_expect(0, base, 3'd3, 1);
      ahb_expect(1, base, 3'd4 + 3'($urandom_range(3)), 1);
    end
    ahb_expect(0, 12'h02C, 3'd2, 1);
    ahb_expect(1, 12'h030, 3'd2, 1);
    ahb_expect(0, 12'h02D, 3'd0, 1);
    ahb_expect(0, 12'h100, 3'd2, 1);
    ahb_expect(1, 12'h804, 3'd2, 1);
    ahb_expect(0, 12'hFFC, 3'd2, 1);
    ahb_expect(0, 12'hFFF, 3'd0, 1);
    check_register(ADDR_BASE_SIZE, 32);

    // read-only registers keep their values
    for (int word = 0; word <= 10; word++) begin
      if (word == 1 || word == 2) continue;
      ahb_write(12'(4 * word), $urandom);
      ahb_write(12'(4 * word + 1), $urandom, 3'd0);
    end
    check_register(ADDR_ID, ID_VALUE);

    // BASE_SIZE lanes and clamping
    ahb_write(ADDR_BASE_SIZE, 40, 3'd0);
    check_register(ADDR_BASE_SIZE, 40);
    ahb_write(ADDR_BASE_SIZE + 1, 1, 3'd0);
    check_register(ADDR_BASE_SIZE, 48);
    ahb_write(ADDR_BASE_SIZE + 3, 0, 3'd0);
    check_register(ADDR_BASE_SIZE, 17);
    ahb_write(ADDR_BASE_SIZE, 26, 3'd1);
    check_register(ADDR_BASE_SIZE, 26);
    ahb_write(ADDR_BASE_SIZE + 2, 0, 3'd1);
    check_register(ADDR_BASE_SIZE, 17);
    ahb_write(ADDR_BASE_SIZE, 32'hFFFF_FFFF);
    check_register(ADDR_BASE_SIZE, 48);
    ahb_write(ADDR_BASE_SIZE, 32'h0000_0121);
    check_register(ADDR_BASE_SIZE, 48);

    // LAYER_EN lanes
    ahb_write(ADDR_LAYER_EN, 0);
    check_register(ADDR_LAYER_EN, 1);
    ahb_write(ADDR_LAYER_EN, 32'h0A, 3'd0);
    check_register(ADDR_LAYER_EN, 32'hB);
    ahb_write(ADDR_LAYER_EN + 2, 32'hFFFF, 3'd1);
    check_register(ADDR_LAYER_EN, 32'hB);
    ahb_write(ADDR_LAYER_EN + 1, 32'hFF, 3'd0);
    check_register(ADDR_LAYER_EN, 32'hB);
    ahb_write(ADDR_LAYER_EN, 32'hFFFF_FFF4);
    check_register(ADDR_LAYER_EN, 32'h5);
    ahb_write(ADDR_LAYER_EN, 32'h6, 3'd1);
    check_register(ADDR_LAYER_EN, 32'h7);

    // back to back: read after write, ERROR between OKAYs, a burst
    ids.push_back(ahb_submit(1, ADDR_BASE_SIZE, 3'd2, 32'd21));
    ids.push_back(ahb_submit(0, ADDR_BASE_SIZE, 3'd2, 0));
    ids.push_back(ahb_submit(1, ADDR_LAYER_EN, 3'd0, 32'hE));
    ids.push_back(ahb_submit(0, ADDR_LAYER_EN, 3'd2, 0));
    ids.push_back(ahb_submit(0, 12'h040, 3'd2, 0));
    ids.push_back(ahb_submit(0, ADDR_ID, 3'd2, 0));
    ids.push_back(ahb_submit(1, ADDR_BASE_SIZE + 2, 3'd2, 32'd30));
    ids.push_back(ahb_submit(0, ADDR_BASE_SIZE, 3'd1, 0));
    ids.push_back(ahb_submit(0, ADDR_SLICES_IN, 3'd2, 0));
    for (int which = 1; which < 7; which++)
      ids.push_back(ahb_submit(0, ADDR_SLICES_IN + 12'(4 * which), 3'd2, 0, 0, 2'b11));
    foreach (ids[i]) ahb_wait(ids[i], data, error);
    ids.delete();
    check_register(ADDR_BASE_SIZE, 21);
    check_register(ADDR_LAYER_EN, 32'hF);

    // CONFIG_PENDING follows a write until the core holds it
    ids.push_back(ahb_submit(1, ADDR_BASE_SIZE, 3'd2, 32'd33));
    ids.push_back(ahb_submit(0, ADDR_STATUS, 3'd2, 0));
    ahb_wait(ids[0], data, error);
    ahb_wait(ids[1], data, error);
    ids.delete();
    if (!data[0]) fail("STATUS.CONFIG_PENDING low in the cycle after a write to BASE_SIZE");
    wait_config_applied();

    // bus noise: idle and busy cycles, other slaves, wait states
    ahb_noise = 1;
    for (int i = 0; i < 40; i++) begin
      bit [11:0] addr;
      int start;
      addr = 12'(4 * $urandom_range(11));
      start = fabric_cycle + $urandom_range(3);
      if ($urandom_range(3) == 0) ids.push_back(ahb_submit(1, addr, 3'd2, $urandom, start));
      else ids.push_back(ahb_submit(0, addr, 3'($urandom_range(2)), 0, start));
      if ($urandom_range(2) == 0) begin
        foreach (ids[k]) ahb_wait(ids[k], data, error);
        ids.delete();
      end
    end
    foreach (ids[k]) ahb_wait(ids[k], data, error);
    ids.delete();
    ahb_noise = 0;
    write_config(32, 4'hE);
    wait_config_applied();

    // counters after idle
    wait_source_empty();
    wait_caught_up();
    check_counters();
    queue_random_slice();
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    int stop;

    budget_style = BUDGET_UNLIMITED;
    write_config(24, 4'hE);
    settle_config();

    // every FIFO full when the reset comes
    foreach (ready_hold[layer]) ready_hold[layer] = 1;
    repeat (3) queue_slice(KIND_DENSE);
    wait_slices_started(2);
    wait_core(300);
    for (int layer = 0; layer < 4; layer++) begin
      if (!layer_valid[layer])
        fail($sformatf("core_reset: layer %0d has nothing queued before the reset", layer));
    end
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        wait (core_rst_n == 0);
        wait_core(3);
        foreach (ready_hold[layer]) ready_hold[layer] = 0;
      end
    join
    budget_style = BUDGET_RANDOM;
    queue_random_slice();
    wait_source_empty();
    wait_caught_up();
    check_counters();
    check_register(ADDR_BASE_SIZE, 24);

    // a reset at idle clears the counters and leaves nothing behind
    core_reset_pulse(CORE_RESET_MIN);
    wait_fabric(SNAPSHOT_AGE + 40);
    for (int which = 0; which < 7; which++) begin
      ahb_read(ADDR_SLICES_IN + 12'(4 * which), data);
      if (data != 0)
        fail($sformatf("counter at 0x%h reads %0d after the core reset", ADDR_SLICES_IN + 4 * which,
                       data));
    end

    // a write during a long reset stays pending until the core is back
    fork
      core_reset_pulse(6 * CORE_RESET_MIN);
      begin
        wait (core_rst_n == 0);
        wait_core(4);
        ahb_write(ADDR_BASE_SIZE, 40);
        wait_fabric(2);
        ahb_read(ADDR_STATUS, data);
        ahb_read(ADDR_STATUS, data);
      end
    join
    if (pending_reads_in_reset < 2)
      fail("core_reset: STATUS was not read during the reset that followed a write");
    wait_config_applied();
    queue_frame({KIND_RANDOM, KIND_DENSE}, 128, 1);
    wait_source_empty();
    wait_caught_up();

    // a reset in the middle of packets under random stalls, settings changed just before
    set_ready(READY_RANDOM, 50);
    repeat (2) queue_random_slice();
    wait_slices_started(1);
    write_config(36, 4'hA);
    stop = core_cycle + 5000;
    while (!(collected[0].beats.size() != 0 && collected[1].beats.size() != 0) && core_cycle < stop)
      @(core_tick);
    core_reset_pulse(CORE_RESET_MIN + $urandom_range(10));
    check_register(ADDR_BASE_SIZE, 36);
    queue_random_slice();
    wait_source_empty();
    if (tready_deadlines_met < 2) fail("core_reset: the input opening after a core reset was not timed");
  endtask

  // A transfer taken at fabric edge a+4+offset, where the pin is low at edges a+1 to a+4.
  task automatic fabric_reset_with_access(int offset, bit write);
    int a;
    int id;
    bit [31:0] data;
    bit error;
    bit expect_error;

    @(fabric_tick);
    a = fabric_cycle + 1;
    id = ahb_submit(write, write ? ADDR_BASE_SIZE : ADDR_ID, 3'd2, 32'(40 + offset), a + 3 + offset);
    @(fabric_tick);
    #(fabric_period * 0.5);
    fabric_rst_n = 0;
    #(fabric_period * FABRIC_RESET_MIN);
    fabric_rst_n = 1;
    ahb_wait(id, data, error);
    if (ahb_taken_cycle[id] != a + 4 + offset)
      fail($sformatf("fabric_reset: access taken at edge %0d, planned %0d", ahb_taken_cycle[id],
                     a + 4 + offset));
    expect_error = offset >= -1 && offset <= 2;
    if (error != expect_error)
      fail($sformatf("fabric_reset: %s taken at %s edge %0d answered %s", write ? "write" : "read",
                     offset <= 0 ? "assertion" : "release", offset <= 0 ? offset + 4 : offset,
                     error ? "ERROR" : "OKAY"));
    wait_fabric(2);
    check_register(ADDR_BASE_SIZE, (write && offset >= 3) ? 32'(40 + offset) : 32);
    check_register(ADDR_LAYER_EN, 32'hF);
  endtask

  task automatic test_fabric_reset();
    int ids[$];
    bit [31:0] data;
    bit error;

    write_config(20, 4'h6);
    settle_config();
    budget_style = BUDGET_RANDOM;
    repeat (8) queue_random_slice();
    wait_slices_started(2);

    fabric_reset_pulse(FABRIC_RESET_MIN);
    wait_fabric(3);
    check_register(ADDR_BASE_SIZE, 32);
    check_register(ADDR_LAYER_EN, 32'hF);
    wait_config_applied();

    // each edge around the assertion and the release
    for (int offset = -3; offset <= 4; offset++) begin
      fabric_reset_with_access(offset, 1);
      fabric_reset_with_access(offset, 0);
    end

    // a stream of reads across a reset
    for (int i = 0; i < 16; i++) ids.push_back(ahb_submit(0, ADDR_ID, 3'd2, 0));
    fabric_reset_pulse(FABRIC_RESET_MIN);
    foreach (ids[i]) ahb_wait(ids[i], data, error);
    wait_config_applied();

    wait_slices_started(8);
    check_throughput("fabric_reset", 2, 7, 0);
  endtask

  task automatic test_resets();
    bit [31:0] data;

    // both together from a random state
    budget_style = BUDGET_RANDOM;
    source_percent = 95;
    set_ready(READY_RANDOM, 70);
    write_config(28, 4'h6);
    repeat (2) queue_random_slice();
    wait_core(700 + $urandom_range(300));
    fork
      begin
        #($urandom_range(20) * 1.0);
        core_reset_pulse(CORE_RESET_MIN + $urandom_range(8));
      end
      begin
        #($urandom_range(20) * 1.0);
        fabric_reset_pulse(FABRIC_RESET_MIN + $urandom_range(2));
      end
    join
    wait_fabric(3);
    check_register(ADDR_BASE_SIZE, 32);
    check_register(ADDR_LAYER_EN, 32'hF);
    queue_random_slice();
    wait_source_empty();
    wait_caught_up();
    check_counters();

    // minimum lengths from random states
    for (int i = 0; i < 6; i++) begin
      write_config(17 + $urandom_range(31), {3'($urandom), 1'b0});
      queue_random_slice();
      wait_core(100 + $urandom_range(900));
      case (i % 3)
        0: core_reset_pulse(CORE_RESET_MIN);
        1: fabric_reset_pulse(FABRIC_RESET_MIN);
        default: fork
          core_reset_pulse(CORE_RESET_MIN);
          begin
            #($urandom_range(12) * 1.0);
            fabric_reset_pulse(FABRIC_RESET_MIN);
          end
        join
      endcase
    end
    set_ready(READY_HIGH);
    source_percent = 100;
    wait_source_empty();
    wait_caught_up();

    // a core reset inside a long fabric reset, with beat 0 waiting
    write_config(44, 4'hA);
    settle_config();
    fork
      fabric_reset_pulse(10 * FABRIC_RESET_MIN);
      begin
        wait_fabric(3);
        core_reset_pulse(CORE_RESET_MIN);
      end
      begin
        wait (core_rst_n == 0);
        wait_core(3);
        queue_frame({KIND_RANDOM}, 64, 1);
      end
    join
    wait_source_empty();
    wait_caught_up();
    check_register(ADDR_BASE_SIZE, 32);

    // a reset in each cycle of the configuration transfer after a write
    for (int offset = -4; offset <= 41; offset += 3) begin
      int id;
      int written;
      bit error;
      written = fabric_cycle + 3;
      id = ahb_submit(1, ADDR_BASE_SIZE, 3'd2, 32'(17 + (offset + 4) % 32), fabric_cycle + 1);
      fork
        begin
          while (fabric_cycle < written - 1) @(fabric_tick);
          wait_core(offset + 4);
          core_reset_pulse(CORE_RESET_MIN);
        end
        ahb_wait(id, data, error);
      join
      check_register(ADDR_BASE_SIZE, 32'(17 + (offset + 4) % 32));
      queue_frame({KIND_RANDOM}, 64, 1);
      wait_source_empty();
      wait_caught_up();
    end
    for (int offset = -3; offset <= 10; offset++) begin
      int id;
      int a;
      bit error;
      a = fabric_cycle + 2;
      id = ahb_submit(1, ADDR_LAYER_EN, 3'd2, 32'($urandom_range(7) * 2), a);
      fork
        begin
          while (fabric_cycle < a + 2 + offset) @(fabric_tick);
          fabric_reset_pulse(FABRIC_RESET_MIN);
        end
        ahb_wait(id, data, error);
      join
      wait_fabric(3);
      check_register(ADDR_LAYER_EN, 32'hF);
      queue_frame({KIND_RANDOM}, 64, 1);
      wait_source_empty();
      wait_caught_up();
    end
  endtask

  task automatic random_register_traffic(int rounds);
    bit [31:0] data;
    repeat (rounds) begin
      wait_fabric($urandom_range(300, 30));
      case ($urandom_range(5))
        0: ahb_write(ADDR_BASE_SIZE, $urandom_range(70), 3'($urandom_range(2)));
        1: ahb_write(ADDR_LAYER_EN, $urandom);
        2: ahb_read(12'(4 * $urandom_range(10)), data);
        3: ahb_expect(0, 12'(4 * $urandom_range(20, 11)), 3'd2, 1);
        default: for (int which = 0; which < 7; which++) ahb_read(ADDR_SLICES_IN + 12'(4 * which), data);
      endcase
    end
  endtask

  task automatic test_random();
    budget_style = BUDGET_RANDOM;
    rate_mode = RATE_RANDOM;
    rate_percent = $urandom_range(100, 40);
    source_percent = $urandom_range(100, 60);
    for (int layer = 0; layer < 4; layer++) begin
      ready_mode[layer] = READY_RANDOM;
      ready_percent[layer] = $urandom_range(100, 30);
    end
    ahb_noise = 1;
    fork
      random_register_traffic(30);
      repeat (4) begin
        int layer;
        wait_core($urandom_range(2500, 500));
        layer = $urandom_range(3);
        ready_hold[layer] = 1;
        wait_core($urandom_range(1500, 100));
        ready_hold[layer] = 0;
      end
      begin
        for (int s = 0; s < 10; s++) begin
          kind_t kinds[$];
          repeat (16) kinds.push_back(kind_t'($urandom_range(KIND_LOW)));
          case ($urandom_range(9))
            0: queue_frame(kinds, $urandom_range(SLICE_BEATS - 1, 1), 1);
            1: queue_frame(kinds, SLICE_BEATS, 0);
            default: queue_frame(kinds, SLICE_BEATS, 1);
          endcase
          wait_source_below(256);
          for (int layer = 0; layer < 4; layer++) ready_percent[layer] = $urandom_range(100, 30);
        end
      end
      begin
        wait_core($urandom_range(6000, 1000));
        if ($urandom_range(1)) core_reset_pulse(CORE_RESET_MIN + $urandom_range(20));
        wait_core($urandom_range(3000, 500));
        if ($urandom_range(1)) fabric_reset_pulse(FABRIC_RESET_MIN + $urandom_range(4));
      end
    join
  endtask

  // RUN SELECTION

  initial begin
    int seed;
    int failures;

    bench_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    failures = model_self_test();
    if (failures != 0)
      fail($sformatf("reference model disagrees with %0d hand-worked results", failures));

    power_up();
    case (test_name)
      "workload": test_workload();
      "sparse": test_sparse();
      "budgets": test_budgets();
      "base_size": test_base_size();
      "alternate": test_alternate();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
