package lse_model_pkg;

  localparam int COEFS = 512;
  localparam int GROUPS = 128;
  localparam int PLANES = 16;
  localparam int PLANE_CAP = 5;             // coding planes per layer
  localparam int BASE_SIZE_MIN = 17;
  localparam int BASE_SIZE_MAX = 48;
  localparam bit [3:0] LAYER_EN_RESET = 4'hE;
  localparam int BASE_SIZE_RESET = 32;

  typedef bit [15:0] coef_t;
  typedef coef_t precinct_t[COEFS];
  typedef bit [63:0] beat_t;
  typedef beat_t beats_t[$];

  typedef struct {
    int base_size;
    bit [3:0] layer_en;
  } config_t;

  typedef struct {
    int count[GROUPS];
    int largest;                            // M
    int cumulative[PLANES];                 // C(j) in bits
  } sizes_t;

  // Planes taken by each layer of one precinct
  typedef struct {
    bit sends[4];
    int first[4];
    int planes[4];
    int bits[4];
  } cut_t;

  // GROUP COUNTS AND PLANE SIZES

  function automatic int group_count(coef_t a, coef_t b, coef_t c, coef_t d);
    bit [14:0] magnitudes;
    magnitudes = a[14:0] | b[14:0] | c[14:0] | d[14:0];
    for (int b_index = 14; b_index >= 0; b_index--) begin
      if (magnitudes[b_index]) return b_index + 1;
    end
    return 0;
  endfunction

  // Coefficient bit that coding plane j carries
  function automatic int plane_bit(int largest, int plane);
    return (plane == 0) ? 15 : largest - plane;
  endfunction

  function automatic bit significant(int count, int largest, int plane);
    if (plane > largest) return 0;
    if (plane == 0) return count > 0;
    return count > largest - plane;
  endfunction

  function automatic sizes_t measure(input precinct_t coefs);
    sizes_t sizes;
    int total;

    sizes.largest = 0;
    for (int g = 0; g < GROUPS; g++) begin
      sizes.count[g] = group_count(coefs[4*g], coefs[4*g+1], coefs[4*g+2], coefs[4*g+3]);
      if (sizes.count[g] > sizes.largest) sizes.largest = sizes.count[g];
    end

    total = 0;
    for (int j = 0; j < PLANES; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (significant(sizes.count[g], sizes.largest, j)) total += 4;
      end
      sizes.cumulative[j] = total;
    end
    return sizes;
  endfunction

  // C(j), with C(-1) = 0
  function automatic int cumulative(sizes_t sizes, int plane);
    if (plane < 0) return 0;
    if (plane >= PLANES) return sizes.cumulative[PLANES-1];
    return sizes.cumulative[plane];
  endfunction

  // CUT RULE

  function automatic int budget_of(bit [47:0] rate, int layer);
    return int'(rate[16*(layer-1) +: 16]);
  endfunction

  function automatic cut_t cut_precinct(sizes_t sizes, config_t cfg, bit [47:0] rate);
    cut_t cut;
    int room;
    int last;
    int next;
    int budget;

    // base layer
    room = 64 * (cfg.base_size - 9);
    last = 0;
    for (int j = 1; j <= sizes.largest && j < PLANE_CAP; j++) begin
      if (cumulative(sizes, j) <= room) last = j;
    end
    cut.sends[0] = 1;
    cut.first[0] = 0;
    cut.planes[0] = last + 1;
    cut.bits[0] = cumulative(sizes, last);
    next = last + 1;

    // refinement layers in order
    for (int layer = 1; layer < 4; layer++) begin
      budget = budget_of(rate, layer);
      cut.first[layer] = next;
      cut.planes[layer] = 0;
      cut.bits[layer] = 0;
      cut.sends[layer] = cfg.layer_en[layer] && budget >= 8;
      if (!cut.sends[layer]) continue;

      room = 64 * (budget / 8 - 1);
      last = -1;
      for (int j = next; j <= sizes.largest && j < next + PLANE_CAP; j++) begin
        if (cumulative(sizes, j) - cumulative(sizes, next - 1) <= room) last = j;
      end
      if (last < 0) continue;

      cut.planes[layer] = last - next + 1;
      cut.bits[layer] = cumulative(sizes, last) - cumulative(sizes, next - 1);
      next = last + 1;
    end
    return cut;
  endfunction

  // PACKET BEATS

  function automatic beat_t header_beat(int layer, int precinct, int slice, int first, int planes,
                                        int bits);
    beat_t header;
    header = '0;
    header[1:0] = layer[1:0];
    header[7:4] = precinct[3:0];
    header[15:8] = slice[7:0];
    header[19:16] = first[3:0];
    header[22:20] = planes[2:0];
    header[47:32] = bits[15:0];
    return header;
  endfunction

  function automatic beats_t payload_beats(input precinct_t coefs, sizes_t sizes, int first,
                                           int planes);
    beats_t beats;
    beat_t current;
    int position;
    int coef_bit;

    current = '0;
    position = 0;
    for (int j = first; j < first + planes; j++) begin
      coef_bit = plane_bit(sizes.largest, j);
      for (int g = 0; g < GROUPS; g++) begin
        if (!significant(sizes.count[g], sizes.largest, j)) continue;
        for (int i = 0; i < 4; i++) begin
          current[position] = coefs[4*g+i][coef_bit];
          position++;
          if (position == 64) begin
            beats.push_back(current);
            current = '0;
            position = 0;
          end
        end
      end
    end
    if (position != 0) beats.push_back(current);
    return beats;
  endfunction

  function automatic beat_t count_word(sizes_t sizes, int word);
    beat_t counts;
    counts = '0;
    for (int k = 0; k < 16; k++) counts[4*k +: 4] = sizes.count[16*word+k][3:0];
    return counts;
  endfunction

  // Returns the beats of one layer's packet, or an empty queue when the layer sends none.
  function automatic beats_t layer_packet(input precinct_t coefs, sizes_t sizes, cut_t cut,
                                          config_t cfg, int layer, int precinct, int slice);
    beats_t packet;
    beats_t payload;

    if (!cut.sends[layer]) return packet;
    payload = payload_beats(coefs, sizes, cut.first[layer], cut.planes[layer]);
    packet.push_back(header_beat(layer, precinct, slice, cut.first[layer], cut.planes[layer],
                                 cut.bits[layer]));

    // base: count words, then padding ahead of the payload
    if (layer == 0) begin
      for (int w = 0; w < 8; w++) packet.push_back(count_word(sizes, w));
      while (packet.size() + payload.size() < cfg.base_size) packet.push_back('0);
    end

    foreach (payload[i]) packet.push_back(payload[i]);
    return packet;
  endfunction

  // All four packets of a precinct
  function automatic void precinct_packets(input precinct_t coefs, config_t cfg, bit [47:0] rate,
                                           int precinct, int slice, output beats_t packets[4],
                                           output bit sends[4]);
    sizes_t sizes;
    cut_t cut;

    sizes = measure(coefs);
    cut = cut_precinct(sizes, cfg, rate);
    for (int layer = 0; layer < 4; layer++) begin
      packets[layer] = layer_packet(coefs, sizes, cut, cfg, layer, precinct, slice);
      sends[layer] = cut.sends[layer];
    end
  endfunction

  // REGISTERS

  function automatic int clamp_base_size(bit [31:0] value);
    if (value < BASE_SIZE_MIN) return BASE_SIZE_MIN;
    if (value > BASE_SIZE_MAX) return BASE_SIZE_MAX;
    return int'(value);
  endfunction

  function automatic bit [31:0] layer_en_read(bit [3:0] layer_en);
    return {28'd0, layer_en[3:1], 1'b1};
  endfunction

  // DEBUG TEXT

  function automatic string header_text(beat_t header);
    return $sformatf("layer %0d precinct %0d slice %0d first %0d planes %0d bits %0d",
                     header[1:0], header[7:4], header[15:8], header[19:16], header[22:20],
                     header[47:32]);
  endfunction

endpackage
