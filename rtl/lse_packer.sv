// Layer packer: reads its coding planes, packs the significant groups and sends the layer's packets.
module lse_packer #(
  parameter int LAYER = 0,
  parameter int OUT_FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_slot,

  // DESCRIPTOR
  input  logic        descriptor_valid,
  input  logic        descriptor_send,
  input  logic [3:0]  descriptor_first,
  input  logic [2:0]  descriptor_planes,
  input  logic [13:0] descriptor_payload_bits,
  input  logic [3:0]  descriptor_precinct,
  input  logic [7:0]  descriptor_slice,
  input  logic [3:0]  descriptor_max_count,
  // Base layer only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  base_payload_beats,
  input  logic [5:0]  base_padding_beats,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        descriptor_free,

  // READ SEQUENCER
  input  logic        read_grant,
  input  logic        read_start,
  output logic        read_want,
  output logic [2:0]  read_word,
  output logic [3:0]  read_plane,
  output logic        reads_done,
  output logic        start_ready,

  // PLANE DATA AND COUNTS
  output logic [15:0] plane_select,
  input  logic [63:0] plane_data,
  input  logic [63:0] read_count_word,
  output logic [2:0]  emit_word_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] emit_count_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        emit_done,

  // LAYER STREAM
  output logic [63:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  input  logic        m_tready,
  output logic        packet_sent
);

  localparam bit BASE = (LAYER == 0);
  // The refinement FIFOs get four extra entries for the beats still in the pipeline when TREADY
  // falls, so that OUT_FIFO_DEPTH sets the stall that is absorbed and never the read rate.
  localparam int FIFO_DEPTH = BASE ? OUT_FIFO_DEPTH : OUT_FIFO_DEPTH + 4;

  typedef struct packed {
    logic [13:0] payload_bits;
    logic [2:0]  planes;
    logic [3:0]  first;
    logic [7:0]  slice;
    logic [3:0]  precinct;
  } header_t;

  function automatic logic [63:0] header_beat(header_t header);
    return {18'd0, header.payload_bits, 9'd0, header.planes, header.first, header.slice,
            header.precinct, 2'd0, 2'(LAYER)};
  endfunction

  // Base layer packet states. Kept at module scope because Icarus cannot bind enum labels
  // declared inside the g_base generate block.
  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_COUNTS,
    EMIT_PADDING,
    EMIT_PAYLOAD
  } emit_state_t;

  header_t     descriptor_header;
  logic        served;
  logic        fifo_push;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic [4:0]  fifo_space;
  logic        payload_push;      // a full or flushed payload beat leaves the merge stage
  logic [63:0] payload_beat;
  logic [5:0]  payload_space;     // room for payload beats in the FIFO or the base buffer
  logic        pipeline_empty;

  assign descriptor_header.payload_bits = descriptor_payload_bits;
  assign descriptor_header.planes       = descriptor_planes;
  assign descriptor_header.first        = descriptor_first;
  assign descriptor_header.slice        = descriptor_slice;
  assign descriptor_header.precinct     = descriptor_precinct;

  assign served = read_grant & ~write_slot;

  // PENDING DESCRIPTOR
  // The slot takes the next precinct only once the current packet has had its last read, and for
  // a refinement layer its header written. Otherwise a held port could stop the reads of a precinct
  // whose other packets have already started to go out.
  logic        pending_valid;
  logic        pending_send;
  logic [3:0]  pending_first;
  logic [2:0]  pending_planes;
  logic [3:0]  pending_max_count;
  logic        pending_clk;

  lse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (descriptor_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_send <= descriptor_send;
    pending_first <= descriptor_first;
    pending_planes <= descriptor_planes;
    pending_max_count <= descriptor_max_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (descriptor_valid) begin
      pending_valid <= 1'b1;
    end else if (read_start) begin
      pending_valid <= 1'b0;
    end
  end

  // READ POSITION
  logic [2:0]  planes_left;
  logic [2:0]  word;
  logic        sign_plane;
  logic [3:0]  macro;
  logic [3:0]  max_count;
  logic        plane_end;
  logic        last_read;
  logic [3:0]  next_macro;
  logic [3:0]  threshold;
  logic        room;
  logic        header_ready;

  assign plane_end = served & (word == 3'd7);
  assign last_read = plane_end & (planes_left == 3'd1);
  assign next_macro = sign_plane ? max_count - 4'd1 : macro - 4'd1;
  assign threshold = sign_plane ? 4'd0 : macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      planes_left <= 3'd0;
      word <= 3'd0;
      sign_plane <= 1'b1;
      macro <= 4'd15;
      max_count <= 4'd0;
      reads_done <= 1'b1;
    end else if (read_start) begin
      planes_left <= pending_send ? pending_planes : 3'd0;
      word <= 3'd0;
      sign_plane <= (pending_first == 4'd0);
      macro <= (pending_first == 4'd0) ? 4'd15 : pending_max_count - pending_first;
      max_count <= pending_max_count;
      reads_done <= ~pending_send | (pending_planes == 3'd0);
    end else if (served) begin
      word <= word + 3'd1;
      if (plane_end) begin
        planes_left <= planes_left - 3'd1;
        sign_plane <= 1'b0;
        macro <= next_macro;
      end
      if (last_read) begin
        reads_done <= 1'b1;
      end
    end
  end

  // Values after this cycle's read, for the sequencer's choice of the next read.
  assign read_word = served ? word + 3'd1 : word;
  assign read_plane = plane_end ? next_macro : macro;
  assign read_want = ~reads_done & ~last_read & header_ready & room;

  // A read may leave one beat, and the packet's last read one more for the flush. Every read
  // already in the pipeline is counted as well, so the output can never overflow.
  logic [2:0] in_flight;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       flush_pending;

  assign in_flight = {2'd0, read_grant} + {2'd0, stage1_valid} + {2'd0, stage2_valid} +
                     {2'd0, stage3_valid} + {2'd0, flush_pending};
  assign room = (payload_space >= {3'd0, in_flight} + 6'd2);

  assign pipeline_empty = ~read_grant & ~stage1_valid & ~stage2_valid & ~stage3_valid & ~flush_pending;

  // SIGNIFICANCE MASK
  logic [15:0] stage1_mask;
  logic        stage1_last;
  logic [15:0] mask_now;
  logic        stage1_clk;

  for (genvar g = 0; g < 16; g++) begin : g_mask
    assign mask_now[g] = (read_count_word[4*g +: 4] > threshold);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      plane_select <= 16'd0;
    end else begin
      stage1_valid <= served;
      plane_select <= served ? (16'd1 << macro) : 16'd0;
    end
  end

  lse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (served | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_mask <= mask_now;
    stage1_last <= last_read;
  end

  // PLANE WORD AND GROUP POSITIONS
  // Each significant group's place in the packed word is the number of significant groups below
  // it. The counts are summed over aligned blocks of 1, 2, 4 and 8 groups to keep the adders short.
  logic [7:0][1:0]  pair_count;
  logic [3:0][2:0]  quad_count;
  logic [1:0][3:0]  octet_count;
  logic [15:0][3:0] position_now;
  logic [63:0]      stage2_data;
  logic [15:0]      stage2_mask;
  logic [15:0][3:0] stage2_position;
  logic [4:0]       stage2_count;
  logic             stage2_last;
  logic             stage2_clk;

  for (genvar m = 0; m < 8; m++) begin : g_pair
    assign pair_count[m] = {1'b0, stage1_mask[2*m]} + {1'b0, stage1_mask[2*m+1]};
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign quad_count[q] = {1'b0, pair_count[2*q]} + {1'b0, pair_count[2*q+1]};
  end

  for (genvar o = 0; o < 2; o++) begin : g_octet
    assign octet_count[o] = {1'b0, quad_count[2*o]} + {1'b0, quad_count[2*o+1]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_position
    localparam int B3 = (i >> 3) & 1;
    localparam int B2 = (i >> 2) & 1;
    localparam int B1 = (i >> 1) & 1;
    localparam int B0 = i & 1;
    logic [3:0] term3;
    logic [3:0] term2;
    logic [3:0] term1;
    logic [3:0] term0;

    assign term3 = (B3 == 1) ? octet_count[0] : 4'd0;
    assign term2 = (B2 == 1) ? {1'b0, quad_count[2*B3]} : 4'd0;
    assign term1 = (B1 == 1) ? {2'd0, pair_count[4*B3 + 2*B2]} : 4'd0;
    assign term0 = (B0 == 1) ? {3'd0, stage1_mask[8*B3 + 4*B2 + 2*B1]} : 4'd0;
    assign position_now[i] = (term3 + term2) + (term1 + term0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  lse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // The plane word comes straight from the crossbar, and nothing else may join this path.
  always_ff @(posedge stage2_clk) begin
    stage2_data <= plane_data;
    stage2_mask <= stage1_mask;
    stage2_position <= position_now;
    stage2_count <= {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
    stage2_last <= stage1_last;
  end

  // COMPACTION
  logic [15:0][3:0] packed_now;
  logic [63:0]      stage3_chunk;
  logic [4:0]       stage3_count;
  logic             stage3_last;
  logic             stage3_clk;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      packed_now[k] = 4'd0;
      for (int i = k; i < 16; i++) begin
        packed_now[k] = packed_now[k] |
                        (stage2_data[4*i +: 4] & {4{stage2_mask[i] & (stage2_position[i] == 4'(k))}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  lse_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_chunk <= packed_now;
    stage3_count <= stage2_count;
    stage3_last <= stage2_last;
  end

  // APPEND AT THE BIT OFFSET
  logic [3:0]   fill;               // nibbles held in the accumulator
  logic [63:0]  accumulator;
  logic [127:0] shifted;
  logic [4:0]   fill_total;
  logic [63:0]  merged;
  logic         merge_push;
  logic         accumulator_clk;

  assign shifted = {64'd0, stage3_chunk} << {fill, 2'b00};
  assign fill_total = {1'b0, fill} + stage3_count;
  assign merged = accumulator | shifted[63:0];
  assign merge_push = stage3_valid & fill_total[4];

  assign payload_push = merge_push | flush_pending;
  assign payload_beat = flush_pending ? accumulator : merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 4'd0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      fill <= 4'd0;
      flush_pending <= 1'b0;
    end else if (stage3_valid) begin
      fill <= fill_total[3:0];
      flush_pending <= stage3_last & (fill_total[3:0] != 4'd0);
    end
  end

  lse_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage3_valid | flush_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (rst | flush_pending) begin
      accumulator <= 64'd0;
    end else if (fill_total[4]) begin
      accumulator <= shifted[127:64];
    end else begin
      accumulator <= merged;
    end
  end

  // OUTPUT FIFO
  lse_out_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (fifo_push),
    .push_data   (fifo_data),
    .push_last   (fifo_last),
    .space       (fifo_space),
    .m_tdata     (m_tdata),
    .m_tvalid    (m_tvalid),
    .m_tlast     (m_tlast),
    .m_tready    (m_tready),
    .packet_sent (packet_sent)
  );

  if (BASE) begin : g_base
    // BASE PAYLOAD BUFFER
    // Payload beats wait here while the header, count words and padding go out first, so the
    // plane reads never wait for the padding.
    logic [31:0][63:0] buffer;
    logic [4:0]        buffer_write;
    logic [4:0]        buffer_read;
    logic [5:0]        buffer_space;
    logic              buffer_pop;

    for (genvar i = 0; i < 32; i++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry;

      lse_clock_gate u_gate (
        .clk         (clk),
        .enable      ((payload_push & (buffer_write == 5'(i))) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= payload_beat;
      end

      assign buffer[i] = entry;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_write <= 5'd0;
        buffer_read <= 5'd0;
        buffer_space <= 6'd32;
      end else begin
        if (payload_push) begin
          buffer_write <= buffer_write + 5'd1;
        end
        if (buffer_pop) begin
          buffer_read <= buffer_read + 5'd1;
        end
        if (payload_push & ~buffer_pop) begin
          buffer_space <= buffer_space - 6'd1;
        end else if (buffer_pop & ~payload_push) begin
          buffer_space <= buffer_space + 6'd1;
        end
      end
    end

    assign payload_space = buffer_space;

    // BASE PACKET SEQUENCE
    emit_state_t emit_state;
    logic        next_valid;
    header_t     next_header;
    logic [5:0]  next_payload;
    logic [5:0]  next_padding;
    logic [5:0]  padding_left;
    logic [5:0]  payload_left;
    logic [2:0]  count_index;
    logic        can_push;
    logic        next_clk;

    assign can_push = (fifo_space != 5'd0);
    assign buffer_pop = (emit_state == EMIT_PAYLOAD) & can_push & (buffer_space != 6'd32);

    lse_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (descriptor_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_header <= descriptor_header;
      next_payload <= base_payload_beats;
      next_padding <= base_padding_beats;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        next_valid <= 1'b0;
      end else if (descriptor_valid) begin
        next_valid <= 1'b1;
      end else if ((emit_state == EMIT_IDLE) & can_push) begin
        next_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        emit_state <= EMIT_IDLE;
        count_index <= 3'd0;
        padding_left <= 6'd0;
        payload_left <= 6'd0;
      end else if (can_push) begin
        case (emit_state)
          EMIT_IDLE: begin
            if (next_valid) begin
              emit_state <= EMIT_COUNTS;
              count_index <= 3'd0;
              padding_left <= next_padding;
              payload_left <= next_payload;
            end
          end
          EMIT_COUNTS: begin
            count_index <= count_index + 3'd1;
            if (count_index == 3'd7) begin
              if (padding_left != 6'd0) begin
                emit_state <= EMIT_PADDING;
              end else begin
                emit_state <= EMIT_PAYLOAD;
              end
            end
          end
          EMIT_PADDING: begin
            padding_left <= padding_left - 6'd1;
            if (padding_left == 6'd1) begin
              if (payload_left != 6'd0) begin
                emit_state <= EMIT_PAYLOAD;
              end else begin
                emit_state <= EMIT_IDLE;
              end
            end
          end
          default: begin
            if (buffer_pop) begin
              payload_left <= payload_left - 6'd1;
              if (payload_left == 6'd1) begin
                emit_state <= EMIT_IDLE;
              end
            end
          end
        endcase
      end
    end

    assign emit_word_index = count_index;
    assign emit_done = (emit_state == EMIT_COUNTS) & can_push & (count_index == 3'd7);

    always_comb begin
      fifo_push = 1'b0;
      fifo_data = 64'd0;
      fifo_last = 1'b0;
      case (emit_state)
        EMIT_IDLE: begin
          fifo_push = next_valid & can_push;
          fifo_data = header_beat(next_header);
        end
        EMIT_COUNTS: begin
          fifo_push = can_push;
          fifo_data = emit_count_word;
        end
        EMIT_PADDING: begin
          fifo_push = can_push;
          fifo_last = (padding_left == 6'd1) & (payload_left == 6'd0);
        end
        default: begin
          fifo_push = buffer_pop;
          fifo_data = buffer[buffer_read];
          fifo_last = (payload_left == 6'd1);
        end
      endcase
    end

    assign header_ready = 1'b1;
    assign descriptor_free = ~pending_valid & ~next_valid & reads_done;
    assign start_ready = pending_valid & reads_done & pipeline_empty;

  end else begin : g_refinement
    // REFINEMENT HEADERS
    // The next packet's header goes out once the current packet is complete. It may be pushed
    // in the cycle its descriptor arrives, which the 7-cycle rate-to-header bound needs.
    header_t    pending_header;
    header_t    current_header;
    logic       current_header_done;
    logic       pending_header_done;
    logic [5:0] beats_left;
    logic       current_complete;
    logic       can_push;
    logic       push_current_header;
    logic       push_pending_header;
    logic       pending_present;
    logic       current_clk;

    assign can_push = (fifo_space != 5'd0);
    assign current_complete = current_header_done & reads_done & pipeline_empty;
    assign pending_present = (descriptor_valid & descriptor_send) |
                             (pending_valid & ~pending_header_done);
    assign push_current_header = ~current_header_done & can_push;
    assign push_pending_header = current_complete & pending_present & can_push;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_header_done <= 1'b1;
      end else if (descriptor_valid) begin
        pending_header_done <= ~descriptor_send | push_pending_header;
      end else if (push_pending_header) begin
        pending_header_done <= 1'b1;
      end
    end

    always_ff @(posedge pending_clk) begin
      pending_header <= descriptor_header;
    end

    lse_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (read_start | rst),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      current_header <= pending_header;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        current_header_done <= 1'b1;
      end else if (read_start) begin
        current_header_done <= pending_header_done;
      end else if (push_current_header) begin
        current_header_done <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        beats_left <= 6'd0;
      end else if (read_start) begin
        beats_left <= pending_header.payload_bits[11:6] + {5'd0, |pending_header.payload_bits[5:0]};
      end else if (payload_push) begin
        beats_left <= beats_left - 6'd1;
      end
    end

    always_comb begin
      if (push_current_header) begin
        fifo_data = header_beat(current_header);
        fifo_last = (current_header.planes == 3'd0);
      end else if (push_pending_header) begin
        fifo_data = header_beat(descriptor_valid ? descriptor_header : pending_header);
        fifo_last = descriptor_valid ? (descriptor_planes == 3'd0) : (pending_header.planes == 3'd0);
      end else begin
        fifo_data = payload_beat;
        fifo_last = (beats_left == 6'd1);
      end
    end

    assign fifo_push = push_current_header | push_pending_header | payload_push;
    assign payload_space = {1'b0, fifo_space};
    assign header_ready = current_header_done;
    assign descriptor_free = ~pending_valid & current_header_done & reads_done;
    assign start_ready = pending_valid & current_complete & (pending_header_done | ~can_push);
    assign emit_word_index = 3'd0;
    assign emit_done = 1'b0;
  end

endmodule
