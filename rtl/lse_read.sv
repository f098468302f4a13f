// Read side of the encoder: cutter, read sequencer, count buffer, crossbar and the four packers.
module lse_read #(
  parameter int OUT_FIFO_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // RATE PORT
  input  logic [47:0]           rate_data,
  input  logic                  rate_valid,
  output logic                  rate_ready,

  // LAYER STREAMS
  output logic [63:0]           m_layer0_tdata,
  output logic                  m_layer0_tvalid,
  output logic                  m_layer0_tlast,
  input  logic                  m_layer0_tready,
  output logic [63:0]           m_layer1_tdata,
  output logic                  m_layer1_tvalid,
  output logic                  m_layer1_tlast,
  input  logic                  m_layer1_tready,
  output logic [63:0]           m_layer2_tdata,
  output logic                  m_layer2_tvalid,
  output logic                  m_layer2_tlast,
  input  logic                  m_layer2_tready,
  output logic [63:0]           m_layer3_tdata,
  output logic                  m_layer3_tvalid,
  output logic                  m_layer3_tlast,
  input  logic                  m_layer3_tready,

  // FROM THE WRITE SIDE
  input  logic                  precinct_written,
  input  logic                  write_slot,
  input  logic                  size_write,
  input  logic [1:0][5:0]       bank_base_size,
  input  logic [1:0][2:0]       bank_layer_enable,
  input  logic [15:0][63:0]     plane_read_data,
  input  logic [63:0]           count_read_data,
  input  logic [255:0]          size_read_data,

  // TO THE WRITE SIDE
  output logic                  precinct_released,
  output logic                  plane_read_request,
  output logic [7:0]            plane_read_address,
  output logic [15:0]           plane_read_enable,
  output logic                  count_read_request,
  output logic [7:0]            count_read_address,
  output logic                  size_read_request,
  output logic [4:0]            size_read_address,

  // COUNTER EVENTS
  output logic                  rate_taken,
  output logic [3:0]            packet_sent
);

  logic                  counts_loaded;
  logic [3:0]            descriptor_free;
  logic [3:0]            descriptor_valid;
  logic [3:0]            descriptor_send;
  logic [3:0][3:0]       descriptor_first;
  logic [3:0][2:0]       descriptor_planes;
  logic [3:0][13:0]      descriptor_payload_bits;
  logic [3:0]            descriptor_precinct;
  logic [7:0]            descriptor_slice;
  logic [3:0]            descriptor_max_count;
  logic [5:0]            base_payload_beats;
  logic [5:0]            base_padding_beats;
  logic [2:0]            word_index;
  logic [3:0]            read_grant;
  logic                  read_start;
  logic [3:0]            packer_want;
  logic [3:0][2:0]       packer_word;
  logic [3:0][3:0]       packer_plane;
  logic [3:0]            packer_reads_done;
  logic [3:0]            packer_start_ready;
  logic [63:0]           read_count_word;
  logic [2:0]            emit_word_index;
  logic [63:0]           emit_count_word;
  logic                  emit_done;
  logic [3:0][15:0]      plane_select;
  logic [3:0][63:0]      layer_read_data;
  logic [3:0][63:0]      layer_tdata;
  logic [3:0]            layer_tvalid;
  logic [3:0]            layer_tlast;
  logic [3:0]            layer_tready;

  lse_cutter u_cutter (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .rate_data               (rate_data),
    .rate_valid              (rate_valid),
    .rate_ready              (rate_ready),
    .rate_taken              (rate_taken),
    .bank_base_size          (bank_base_size),
    .bank_layer_enable       (bank_layer_enable),
    .size_read_request       (size_read_request),
    .size_read_address       (size_read_address),
    .size_write              (size_write),
    .size_read_data          (size_read_data),
    .counts_loaded           (counts_loaded),
    .descriptor_free         (descriptor_free),
    .descriptor_valid        (descriptor_valid),
    .descriptor_send         (descriptor_send),
    .descriptor_first        (descriptor_first),
    .descriptor_planes       (descriptor_planes),
    .descriptor_payload_bits (descriptor_payload_bits),
    .descriptor_precinct     (descriptor_precinct),
    .descriptor_slice        (descriptor_slice),
    .descriptor_max_count    (descriptor_max_count),
    .base_payload_beats      (base_payload_beats),
    .base_padding_beats      (base_padding_beats)
  );

  lse_read_seq u_read_seq (
    .clk                (clk),
    .rst                (rst),
    .write_slot         (write_slot),
    .plane_read_request (plane_read_request),
    .plane_read_address (plane_read_address),
    .plane_read_enable  (plane_read_enable),
    .precinct_released  (precinct_released),
    .word_index         (word_index),
    .read_grant         (read_grant),
    .read_start         (read_start),
    .packer_want        (packer_want),
    .packer_word        (packer_word),
    .packer_plane       (packer_plane),
    .packer_reads_done  (packer_reads_done),
    .packer_start_ready (packer_start_ready)
  );

  lse_count_buf u_count_buf (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .precinct_written   (precinct_written),
    .write_slot         (write_slot),
    .count_read_request (count_read_request),
    .count_read_address (count_read_address),
    .count_read_data    (count_read_data),
    .counts_loaded      (counts_loaded),
    .read_word_index    (word_index),
    .read_count_word    (read_count_word),
    .read_done          (precinct_released),
    .emit_word_index    (emit_word_index),
    .emit_count_word    (emit_count_word),
    .emit_done          (emit_done)
  );

  lse_xbar u_xbar (
    .plane_read_data (plane_read_data),
    .plane_select    (plane_select),
    .layer_read_data (layer_read_data)
  );

  // PACKERS
  lse_packer #(
    .LAYER          (0),
    .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
  ) u_base_packer (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .write_slot              (write_slot),
    .descriptor_valid        (descriptor_valid[0]),
    .descriptor_send         (descriptor_send[0]),
    .descriptor_first        (descriptor_first[0]),
    .descriptor_planes       (descriptor_planes[0]),
    .descriptor_payload_bits (descriptor_payload_bits[0]),
    .descriptor_precinct     (descriptor_precinct),
    .descriptor_slice        (descriptor_slice),
    .descriptor_max_count    (descriptor_max_count),
    .base_payload_beats      (base_payload_beats),
    .base_padding_beats      (base_padding_beats),
    .descriptor_free         (descriptor_free[0]),
    .read_grant              (read_grant[0]),
    .read_start              (read_start),
    .read_want               (packer_want[0]),
    .read_word               (packer_word[0]),
    .read_plane              (packer_plane[0]),
    .reads_done              (packer_reads_done[0]),
    .start_ready             (packer_start_ready[0]),
    .plane_select            (plane_select[0]),
    .plane_data              (layer_read_data[0]),
    .read_count_word         (read_count_word),
    .emit_word_index         (emit_word_index),
    .emit_count_word         (emit_count_word),
    .emit_done               (emit_done),
    .m_tdata                 (layer_tdata[0]),
    .m_tvalid                (layer_tvalid[0]),
    .m_tlast                 (layer_tlast[0]),
    .m_tready                (layer_tready[0]),
    .packet_sent             (packet_sent[0])
  );

  // The refinement packers send no count words.
  for (genvar layer = 1; layer < 4; layer++) begin : g_refinement
    lse_packer #(
      .LAYER          (layer),
      .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
    ) u_packer (
      .clk                     (clk),
      .rst                     (rst),
      .scan_en                 (scan_en),
      .write_slot              (write_slot),
      .descriptor_valid        (descriptor_valid[layer]),
      .descriptor_send         (descriptor_send[layer]),
      .descriptor_first        (descriptor_first[layer]),
      .descriptor_planes       (descriptor_planes[layer]),
      .descriptor_payload_bits (descriptor_payload_bits[layer]),
      .descriptor_precinct     (descriptor_precinct),
      .descriptor_slice        (descriptor_slice),
      .descriptor_max_count    (descriptor_max_count),
      .base_payload_beats      (base_payload_beats),
      .base_padding_beats      (base_padding_beats),
      .descriptor_free         (descriptor_free[layer]),
      .read_grant              (read_grant[layer]),
      .read_start              (read_start),
      .read_want               (packer_want[layer]),
      .read_word               (packer_word[layer]),
      .read_plane              (packer_plane[layer]),
      .reads_done              (packer_reads_done[layer]),
      .start_ready             (packer_start_ready[layer]),
      .plane_select            (plane_select[layer]),
      .plane_data              (layer_read_data[layer]),
      .read_count_word         (read_count_word),
      /* verilator lint_off PINCONNECTEMPTY */
      .emit_word_index         (),
      .emit_count_word         (emit_count_word),
      .emit_done               (),
      /* verilator lint_on PINCONNECTEMPTY */
      .m_tdata                 (layer_tdata[layer]),
      .m_tvalid                (layer_tvalid[layer]),
      .m_tlast                 (layer_tlast[layer]),
      .m_tready                (layer_tready[layer]),
      .packet_sent             (packet_sent[layer])
    );
  end

  // LAYER PORTS
  assign m_layer0_tdata = layer_tdata[0];
  assign m_layer0_tvalid = layer_tvalid[0];
  assign m_layer0_tlast = layer_tlast[0];
  assign m_layer1_tdata = layer_tdata[1];
  assign m_layer1_tvalid = layer_tvalid[1];
  assign m_layer1_tlast = layer_tlast[1];
  assign m_layer2_tdata = layer_tdata[2];
  assign m_layer2_tvalid = layer_tvalid[2];
  assign m_layer2_tlast = layer_tlast[2];
  assign m_layer3_tdata = layer_tdata[3];
  assign m_layer3_tvalid = layer_tvalid[3];
  assign m_layer3_tlast = layer_tlast[3];
  assign layer_tready = {m_layer3_tready, m_layer2_tready, m_layer1_tready, m_layer0_tready};

endmodule
