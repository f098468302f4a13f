// Layer cutter: takes the rate word and cuts each precinct's coding planes into four packets.
module lse_cutter (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // RATE PORT
  input  logic [47:0]          rate_data,
  input  logic                 rate_valid,
  output logic                 rate_ready,
  output logic                 rate_taken,

  // CONFIGURATION COPIES
  input  logic [1:0][5:0]      bank_base_size,
  input  logic [1:0][2:0]      bank_layer_enable,

  // SIZE TABLE
  output logic                 size_read_request,
  output logic [4:0]           size_read_address,
  input  logic                 size_write,
  // Sizes are whole nibbles below 2^14 bits, so bits 1:0 and 15:14 of each entry stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         size_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // COUNT BUFFER
  input  logic                 counts_loaded,

  // DESCRIPTORS
  input  logic [3:0]           descriptor_free,
  output logic [3:0]           descriptor_valid,
  output logic [3:0]           descriptor_send,
  output logic [3:0][3:0]      descriptor_first,
  output logic [3:0][2:0]      descriptor_planes,
  output logic [3:0][13:0]     descriptor_payload_bits,
  output logic [3:0]           descriptor_precinct,
  output logic [7:0]           descriptor_slice,
  output logic [3:0]           descriptor_max_count,
  output logic [5:0]           base_payload_beats,
  output logic [5:0]           base_padding_beats
);

  typedef enum logic [3:0] {
    IDLE,
    SIZE_REQUEST,
    SIZE_CAPTURE,
    BASE_CUT,
    BASE_DIFFERENCE,
    BASE_BEATS,
    BASE_PADDING,
    WAIT_RATE,
    CUT_1,
    FINISH_1,
    CUT_2,
    FINISH_2,
    CUT_3,
    FINISH_3
  } state_t;

  state_t                state;
  logic [1:0]            loaded_credit;    // precincts whose counts are loaded and not yet cut
  logic [7:0]            slice;
  logic [3:0]            precinct;
  logic [5:0]            base_room;        // BASE_SIZE - 9, in beats
  logic [2:0]            layer_enable;
  logic [15:0][11:0]     cumulative;       // C(j) in nibbles
  logic [3:0]            max_count;
  logic [15:0]           in_range;         // j <= M
  logic [15:0]           last_plane;       // one-hot, last coding plane sent so far
  logic [15:0][9:0]      difference;       // C(j) - C(last) in nibbles, exact within the window
  logic [15:0]           window;
  logic [9:0]            base_nibbles;
  logic [2:0]            base_planes;
  logic [47:0]           budget;
  logic [15:0]           fit;
  logic                  send;
  logic                  rate_ready_reg;
  logic                  handshake;
  logic                  start;
  logic                  cut_cycle;
  logic                  finish_cycle;
  logic                  row_clk;
  logic                  difference_clk;
  logic                  budget_clk;

  assign start = (state == IDLE) & (loaded_credit != 2'd0);
  assign cut_cycle = (state == CUT_1) | (state == CUT_2) | (state == CUT_3);
  assign finish_cycle = (state == FINISH_1) | (state == FINISH_2) | (state == FINISH_3);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:            if (start) state <= SIZE_REQUEST;
        SIZE_REQUEST:    if (~size_write) state <= SIZE_CAPTURE;
        SIZE_CAPTURE:    state <= BASE_CUT;
        BASE_CUT:        state <= BASE_DIFFERENCE;
        BASE_DIFFERENCE: state <= BASE_BEATS;
        BASE_BEATS:      state <= BASE_PADDING;
        BASE_PADDING:    state <= WAIT_RATE;
        WAIT_RATE:       if (handshake) state <= CUT_1;
        CUT_1:           state <= FINISH_1;
        FINISH_1:        state <= CUT_2;
        CUT_2:           state <= FINISH_2;
        FINISH_2:        state <= CUT_3;
        CUT_3:           state <= FINISH_3;
        default:         state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_credit <= 2'd0;
    end else if (counts_loaded & ~start) begin
      loaded_credit <= loaded_credit + 2'd1;
    end else if (start & ~counts_loaded) begin
      loaded_credit <= loaded_credit - 2'd1;
    end
  end

  // PRECINCT POSITION AND CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      slice <= 8'd0;
      precinct <= 4'd0;
    end else if (state == FINISH_3) begin
      precinct <= precinct + 4'd1;
      if (precinct == 4'd15) begin
        slice <= slice + 8'd1;
      end
    end
  end

  // The bank copy is reloaded by the writer once this slice's precinct 0 is released, which can
  // be long before the slice is fully cut. The working copy holds it for all 16 precincts.
  always_ff @(posedge clk) begin
    if (rst) begin
      base_room <= 6'd23;
      layer_enable <= 3'b111;
    end else if (start & (precinct == 4'd0)) begin
      base_room <= bank_base_size[slice[0]] - 6'd9;
      layer_enable <= bank_layer_enable[slice[0]];
    end
  end

  // SIZE ROW READ
  always_ff @(posedge clk) begin
    if (rst) begin
      size_read_request <= 1'b0;
    end else if (start) begin
      size_read_request <= 1'b1;
    end else if (~size_write) begin
      size_read_request <= 1'b0;
    end
  end

  assign size_read_address = {slice[0], precinct};

  lse_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((state == SIZE_CAPTURE) | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  for (genvar j = 0; j < 16; j++) begin : g_row
    always_ff @(posedge row_clk) begin
      cumulative[j] <= size_read_data[16*j+2 +: 12];
    end
  end

  // LARGEST COUNT
  // C(j) differs from C(15) exactly for the planes below M, so the compares form a thermometer.
  logic [15:0] below_max;
  logic [15:0] max_edge;
  logic [3:0]  max_found;

  always_comb begin
    below_max = 16'd0;
    for (int j = 0; j < 15; j++) begin
      below_max[j] = (cumulative[j] != cumulative[15]);
    end
  end

  always_comb begin
    max_edge = 16'd0;
    for (int m = 1; m < 16; m++) begin
      max_edge[m] = below_max[m-1] & ~below_max[m];
    end
  end

  always_comb begin
    max_found = 4'd0;
    for (int m = 1; m < 16; m++) begin
      max_found = max_found | (max_edge[m] ? 4'(m) : 4'd0);
    end
  end

  // BASE CUT
  logic [15:0] range_now;
  logic [4:0]  base_fit;
  logic [4:0]  base_end;

  assign range_now = {below_max[14:0], 1'b1};

  for (genvar j = 0; j < 5; j++) begin : g_base_fit
    assign base_fit[j] = range_now[j] & ({4'd0, cumulative[j]} <= {6'd0, base_room, 4'd0});
  end

  assign base_end = base_fit & ~{1'b0, base_fit[4:1]};

  always_ff @(posedge clk) begin
    if (state == BASE_CUT) begin
      max_count <= max_found;
      in_range <= range_now;
    end
  end

  // LAST PLANE AND DIFFERENCES
  // A layer that takes no plane leaves the last plane, the differences and the window as they
  // are, so the new reference is always the plane that the cut picked.
  logic [15:0] cut_end;
  logic        cut_any;
  logic [15:0] start_plane;
  logic [15:0] reference_plane;
  logic [11:0] reference_size;
  logic [15:0] reach_window;
  logic        reference_update;

  assign cut_end = fit & ~{1'b0, fit[15:1]};
  assign cut_any = |fit;
  assign start_plane = {last_plane[14:0], 1'b0};
  assign reference_plane = (state == BASE_DIFFERENCE) ? last_plane : cut_end;
  assign reference_update = (state == BASE_DIFFERENCE) | (finish_cycle & cut_any);

  always_comb begin
    reference_size = 12'd0;
    for (int j = 0; j < 16; j++) begin
      reference_size = reference_size | (cumulative[j] & {12{reference_plane[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_plane <= 16'd1;
    end else if (state == BASE_CUT) begin
      last_plane <= {11'd0, base_end};
    end else if (finish_cycle & cut_any) begin
      last_plane <= cut_end;
    end
  end

  assign reach_window = (reference_plane << 1) | (reference_plane << 2) | (reference_plane << 3) |
                        (reference_plane << 4) | (reference_plane << 5);

  lse_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (reference_update | rst),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  for (genvar j = 0; j < 16; j++) begin : g_difference
    always_ff @(posedge difference_clk) begin
      difference[j] <= 10'(cumulative[j] - reference_size);
      window[j] <= reach_window[j] & in_range[j];
    end
  end

  // BASE LAYOUT
  always_ff @(posedge clk) begin
    if (state == BASE_DIFFERENCE) begin
      base_nibbles <= reference_size[9:0];
      base_planes <= 3'd1 + {last_plane[4], last_plane[2] | last_plane[3], last_plane[1] | last_plane[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == BASE_BEATS) begin
      base_payload_beats <= base_nibbles[9:4] + {5'd0, |base_nibbles[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == BASE_PADDING) begin
      base_padding_beats <= base_room - base_payload_beats;
    end
  end

  // RATE HANDSHAKE
  assign rate_ready = rate_ready_reg & ~rst;
  assign handshake = rate_valid & rate_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_ready_reg <= 1'b0;
    end else begin
      rate_ready_reg <= ((state == BASE_PADDING) | ((state == WAIT_RATE) & ~handshake)) &
                        (&descriptor_free);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_taken <= 1'b0;
    end else begin
      rate_taken <= handshake;
    end
  end

  // Loaded whenever rate_ready is high, so it holds the word of the last handshake.
  lse_clock_gate u_budget_gate (
    .clk         (clk),
    .enable      (rate_ready_reg | rst),
    .test_enable (scan_en),
    .gated_clk   (budget_clk)
  );

  always_ff @(posedge budget_clk) begin
    budget <= rate_data;
  end

  // REFINEMENT CUT
  logic [1:0]  layer_index;
  logic [12:0] beats_allowed;
  logic [12:0] room_beats;
  logic        layer_send;

  always_comb begin
    case (state)
      CUT_2:   layer_index = 2'd1;
      CUT_3:   layer_index = 2'd2;
      default: layer_index = 2'd0;
    endcase
  end

  assign beats_allowed = budget[16*layer_index+3 +: 13];
  assign room_beats = beats_allowed - 13'd1;
  assign layer_send = layer_enable[layer_index] & (beats_allowed != 13'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fit <= 16'd0;
      send <= 1'b0;
    end else if (cut_cycle) begin
      send <= layer_send;
      for (int j = 0; j < 16; j++) begin
        fit[j] <= layer_send & window[j] & ({7'd0, difference[j]} <= {room_beats, 4'd0});
      end
    end
  end

  // DESCRIPTORS
  logic [3:0]  cut_first;
  logic [4:0]  cut_reach;
  logic [2:0]  cut_planes;
  logic [9:0]  cut_nibbles;

  always_comb begin
    cut_first = 4'd0;
    for (int j = 1; j < 16; j++) begin
      cut_first = cut_first | (start_plane[j] ? 4'(j) : 4'd0);
    end
  end

  // Fits are a run that starts at the first plane, so reach[i] tells whether plane first + i fits.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      cut_reach[i] = |(fit & (start_plane << i));
    end
  end

  assign cut_planes[0] = (cut_reach[0] & ~cut_reach[1]) | (cut_reach[2] & ~cut_reach[3]) | cut_reach[4];
  assign cut_planes[1] = cut_reach[1] & ~cut_reach[3];
  assign cut_planes[2] = cut_reach[3];

  always_comb begin
    cut_nibbles = 10'd0;
    for (int j = 0; j < 16; j++) begin
      cut_nibbles = cut_nibbles | (difference[j] & {10{cut_end[j]}});
    end
  end

  assign descriptor_valid = {state == FINISH_3, state == FINISH_2, state == FINISH_1, state == FINISH_1};
  assign descriptor_send = {send, send, send, 1'b1};
  assign descriptor_first = {cut_first, cut_first, cut_first, 4'd0};
  assign descriptor_planes = {cut_planes, cut_planes, cut_planes, base_planes};
  assign descriptor_payload_bits = {{2'd0, cut_nibbles, 2'd0}, {2'd0, cut_nibbles, 2'd0},
                                    {2'd0, cut_nibbles, 2'd0}, {2'd0, base_nibbles, 2'd0}};
  assign descriptor_precinct = precinct;
  assign descriptor_slice = slice;
  assign descriptor_max_count = max_count;

endmodule
