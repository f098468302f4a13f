package lse_tb_pkg;

  import lse_model_pkg::*;

  typedef enum int {
    KIND_ZERO,
    KIND_DENSE,
    KIND_RANDOM,
    KIND_SPARSE,
    KIND_SINGLE,
    KIND_PATTERN,
    KIND_FIT,
    KIND_FIT_OVER,
    KIND_LOW
  } kind_t;

  // PRECINCT DATA

  // Four coefficients whose largest magnitude has exactly the given count
  function automatic bit [63:0] group_values(int count, bit negative_zeros);
    bit [63:0] values;
    bit [14:0] magnitude;
    int top;

    values = '0;
    top = $urandom_range(3);
    for (int i = 0; i < 4; i++) begin
      magnitude = '0;
      if (count > 0) begin
        magnitude = 15'($urandom) & 15'((1 << count) - 1);
        if (i == top) magnitude[count-1] = 1'b1;
      end
      values[16*i +: 15] = magnitude;
      if (magnitude != 0 || negative_zeros) values[16*i+15] = 1'($urandom);
    end
    return values;
  endfunction

  function automatic precinct_t precinct_from_counts(int counts[GROUPS], bit negative_zeros);
    precinct_t coefs;
    bit [63:0] values;

    for (int g = 0; g < GROUPS; g++) begin
      values = group_values(counts[g], negative_zeros);
      for (int i = 0; i < 4; i++) coefs[4*g+i] = values[16*i +: 16];
    end
    return coefs;
  endfunction

  function automatic precinct_t make_precinct(kind_t kind);
    int counts[GROUPS];
    int largest;
    bit negative_zeros;

    negative_zeros = 0;
    foreach (counts[g]) counts[g] = 0;
    case (kind)
      KIND_DENSE: foreach (counts[g]) counts[g] = 15;
      KIND_RANDOM: begin
        largest = $urandom_range(15);
        negative_zeros = 1;
        foreach (counts[g]) counts[g] = ($urandom_range(3) == 0) ? 0 : $urandom_range(largest);
      end
      KIND_SPARSE: begin
        largest = $urandom_range(8, 1);
        foreach (counts[g]) if ($urandom_range(9) == 0) counts[g] = $urandom_range(largest, 1);
        counts[$urandom_range(GROUPS-1)] = largest;
      end
      KIND_SINGLE: counts[$urandom_range(GROUPS-1)] = $urandom_range(4, 1);
      KIND_PATTERN: begin
        foreach (counts[g]) counts[g] = 1;
        for (int k = 0; k < 16; k++) begin
          counts[k] = 15;
          counts[7*16+k] = 12;
        end
      end
      KIND_FIT: for (int k = 0; k < 16; k++) counts[k] = 6;
      KIND_FIT_OVER: for (int k = 0; k < 17; k++) counts[k] = 6;
      KIND_LOW: begin
        negative_zeros = 1;
        foreach (counts[g]) counts[g] = $urandom_range(3);
      end
      default: negative_zeros = ($urandom_range(1) == 1);
    endcase
    return precinct_from_counts(counts, negative_zeros);
  endfunction

  // SCOREBOARD RECORDS

  class precinct_record;
    precinct_t coefs;
    sizes_t sizes;
    int slice;                              // since the core reset
    int index;                              // within the slice
    bit complete;
    int planes_seen;                        // bit j set once coding plane j was sent

    function new(int slice_number, int precinct_index);
      slice = slice_number;
      index = precinct_index;
      complete = 0;
      planes_seen = 0;
      foreach (coefs[i]) coefs[i] = '0;
    endfunction

    function void finish();
      sizes = measure(coefs);
      complete = 1;
    endfunction
  endclass

  class slice_record;
    config_t candidates[$];                 // settings the slice may use
    int start_cycle;
    real start_time;
    int base_cursor_at_start;               // base packets checked when the slice began
  endclass

  function automatic bit same_config(config_t a, config_t b);
    return a.base_size == b.base_size && a.layer_en[3:1] == b.layer_en[3:1];
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("BASE_SIZE %0d LAYER_EN 0x%h", cfg.base_size, cfg.layer_en);
  endfunction

  // MODEL SELF-TEST

  function automatic int expect_beats(string name, beats_t got, beats_t expected);
    if (got.size() != expected.size()) begin
      $display("MODEL %s: %0d beats, hand-worked %0d", name, got.size(), expected.size());
      return 1;
    end
    foreach (got[i]) begin
      if (got[i] != expected[i]) begin
        $display("MODEL %s: beat %0d is %h, hand-worked %h", name, i, got[i], expected[i]);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic beats_t zero_beats(int count);
    beats_t beats;
    repeat (count) beats.push_back('0);
    return beats;
  endfunction

  // Checks the model against precincts worked out by hand and returns the number of failures.
  function automatic int model_self_test();
    precinct_t coefs;
    config_t cfg;
    beats_t packets[4];
    bit sends[4];
    beats_t expected;
    int failures;
    bit covered[PLANES];

    failures = 0;
    cfg.base_size = 32;
    cfg.layer_en = 4'hE;

    // all zero, budgets 16, 7 and 8 bytes
    foreach (coefs[i]) coefs[i] = '0;
    precinct_packets(coefs, cfg, {16'd8, 16'd7, 16'd16}, 5, 3, packets, sends);
    expected = zero_beats(32);
    expected[0] = 64'h0000_0000_0010_0350;
    failures += expect_beats("zero base", packets[0], expected);
    failures += expect_beats("zero layer 1", packets[1], {64'h0000_0000_0001_0351});
    failures += (sends[2] || packets[2].size() != 0);
    failures += expect_beats("zero layer 3", packets[3], {64'h0000_0000_0001_0353});

    // one group with counts 3 and 2, signs 0 and 1
    coefs[0] = 16'h0005;
    coefs[1] = 16'h8002;
    precinct_packets(coefs, cfg, {3{16'hFFFF}}, 0, 0, packets, sends);
    expected = zero_beats(32);
    expected[0] = 64'h0000_0010_0040_0000;
    expected[1] = 64'h3;
    expected[31] = 64'h1212;
    failures += expect_beats("single base", packets[0], expected);
    failures += expect_beats("single layer 1", packets[1], {64'h0000_0000_0004_0001});
    failures += expect_beats("single layer 3", packets[3], {64'h0000_0000_0004_0003});

    // largest count 8: the base carries magnitude bits 7 to 4
    foreach (coefs[i]) coefs[i] = '0;
    coefs[212] = 16'h00FF;
    precinct_packets(coefs, cfg, {3{16'd16}}, 2, 1, packets, sends);
    expected = zero_beats(32);
    expected[0] = 64'h0000_0014_0050_0120;
    expected[4] = 64'h0080_0000;
    expected[31] = 64'h1_1110;
    failures += expect_beats("sparse base", packets[0], expected);
    failures += expect_beats("sparse layer 1", packets[1],
                             {64'h0000_0010_0045_0121, 64'h1111});
    failures += expect_beats("sparse layer 2", packets[2], {64'h0000_0000_0009_0122});

    // dense at BASE_SIZE 17 with unlimited budgets
    foreach (coefs[i]) coefs[i] = {i[0], 6'h20, i[8:0]};
    cfg.base_size = 17;
    precinct_packets(coefs, cfg, {3{16'hFFFF}}, 0, 0, packets, sends);
    failures += (packets[0].size() != 17 || packets[0][8] != '1 ||
                 packets[0][9] != 64'hAAAA_AAAA_AAAA_AAAA);
    failures += (packets[1].size() != 41 || packets[1][1] != '1);
    foreach (covered[j]) covered[j] = 0;
    for (int layer = 0; layer < 4; layer++) begin
      for (int j = 0; j < packets[layer][0][22:20]; j++) covered[packets[layer][0][19:16]+j] = 1;
    end
    foreach (covered[j]) failures += !covered[j];
    if (failures != 0) $display("MODEL dense: %0d failures so far", failures);

    // planes of exactly one beat: fits at the beat boundary
    foreach (coefs[i]) coefs[i] = '0;
    for (int k = 0; k < 16; k++) coefs[4*k] = 16'h0020 | 16'(k);
    cfg.base_size = 32;
    precinct_packets(coefs, cfg, {16'd16, 16'd15, 16'd16}, 0, 0, packets, sends);
    failures += (packets[0].size() != 32 || packets[0][1] != 64'h6666_6666_6666_6666);
    failures += (packets[1].size() != 2 || packets[1][0] != 64'h0000_0040_0015_0001);
    failures += expect_beats("fit layer 2", packets[2], {64'h0000_0000_0006_0002});
    failures += (packets[3].size() != 2 || packets[3][0] != 64'h0000_0040_0016_0003);

    // one group more: four bits over the beat
    coefs[64] = 16'h0020;
    precinct_packets(coefs, cfg, {16'hFFFF, 16'd24, 16'd23}, 0, 0, packets, sends);
    failures += (packets[0][0] != 64'h0000_0154_0050_0000);
    failures += expect_beats("over layer 1", packets[1], {64'h0000_0000_0005_0001});
    failures += (packets[2].size() != 3 || packets[2][0] != 64'h0000_0044_0015_0002);
    failures += (packets[3].size() != 3 || packets[3][0] != 64'h0000_0044_0016_0003);

    // layer 2 disabled: layer 3 starts where layer 1 stopped
    cfg.layer_en = 4'hA;
    precinct_packets(coefs, cfg, {16'hFFFF, 16'd24, 16'd23}, 0, 0, packets, sends);
    failures += sends[2];
    failures += (packets[3].size() != 4 || packets[3][0] != 64'h0000_0088_0025_0003);

    // BASE_SIZE clamping
    failures += (clamp_base_size(0) != 17) + (clamp_base_size(5) != 17);
    failures += (clamp_base_size(200) != 48) + (clamp_base_size(256) != 48);
    failures += (clamp_base_size(33) != 33);

    return failures;
  endfunction

endpackage
