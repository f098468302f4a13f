// Layered slice encoder: bit-plane split, size accounting, layer cut and four layer packers.
module lse #(
  parameter int OUT_FIFO_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // COEFFICIENT STREAM
  input  logic [127:0] s_coef_tdata,
  input  logic         s_coef_tvalid,
  input  logic         s_coef_tlast,
  output logic         s_coef_tready,

  // LAYER STREAMS
  output logic [63:0]  m_layer0_tdata,
  output logic         m_layer0_tvalid,
  output logic         m_layer0_tlast,
  input  logic         m_layer0_tready,
  output logic [63:0]  m_layer1_tdata,
  output logic         m_layer1_tvalid,
  output logic         m_layer1_tlast,
  input  logic         m_layer1_tready,
  output logic [63:0]  m_layer2_tdata,
  output logic         m_layer2_tvalid,
  output logic         m_layer2_tlast,
  input  logic         m_layer2_tready,
  output logic [63:0]  m_layer3_tdata,
  output logic         m_layer3_tvalid,
  output logic         m_layer3_tlast,
  input  logic         m_layer3_tready,

  // RATE FEEDBACK
  input  logic [47:0]  rate_data,
  input  logic         rate_valid,
  output logic         rate_ready,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,        // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic fabric_rst;

  lse_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  lse_reset_sync u_fabric_reset_sync (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .rst_out  (fabric_rst)
  );

  // CONFIGURATION AND COUNTERS
  logic [5:0]       fabric_base_size;
  logic [2:0]       fabric_layer_enable;
  logic             config_write;
  logic             config_pending;
  logic             config_present;
  logic [5:0]       core_base_size;
  logic [2:0]       core_layer_enable;
  logic [6:0][31:0] counter_copy;
  logic             slice_written;
  logic             frame_error;
  logic             rate_taken;
  logic [3:0]       packet_sent;

  lse_ahb_regs u_ahb_regs (
    .clk            (fabric_clk),
    .rst            (fabric_rst),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .base_size      (fabric_base_size),
    .layer_enable   (fabric_layer_enable),
    .config_write   (config_write),
    .config_pending (config_pending),
    .counter_copy   (counter_copy)
  );

  lse_cfg_cdc u_cfg_cdc (
    .scan_en             (scan_en),
    .fabric_clk          (fabric_clk),
    .fabric_rst          (fabric_rst),
    .fabric_base_size    (fabric_base_size),
    .fabric_layer_enable (fabric_layer_enable),
    .config_write        (config_write),
    .config_pending      (config_pending),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .config_present      (config_present),
    .core_base_size      (core_base_size),
    .core_layer_enable   (core_layer_enable)
  );

  lse_stat_cdc u_stat_cdc (
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .slice_written (slice_written),
    .frame_error   (frame_error),
    .rate_taken    (rate_taken),
    .packet_sent   (packet_sent),
    .fabric_clk    (fabric_clk),
    .fabric_rst    (fabric_rst),
    .counter_copy  (counter_copy)
  );

  // INPUT AND SPLITTER
  logic             writer_blocked;
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic [9:0]       beat_index;
  logic             beat_bank;
  logic             slice_entry;
  logic             slice_entry_bank;
  logic             lane_valid;
  logic [15:0][7:0] lane_bits;
  logic [7:0]       group_counts;
  logic [9:0]       lane_index;
  logic             lane_bank;

  lse_coef_in u_coef_in (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .s_coef_tdata     (s_coef_tdata),
    .s_coef_tvalid    (s_coef_tvalid),
    .s_coef_tlast     (s_coef_tlast),
    .s_coef_tready    (s_coef_tready),
    .config_present   (config_present),
    .writer_blocked   (writer_blocked),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_bank        (beat_bank),
    .slice_entry      (slice_entry),
    .slice_entry_bank (slice_entry_bank),
    .frame_error      (frame_error)
  );

  lse_splitter u_splitter (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_bank    (beat_bank),
    .lane_valid   (lane_valid),
    .lane_bits    (lane_bits),
    .group_counts (group_counts),
    .lane_index   (lane_index),
    .lane_bank    (lane_bank)
  );

  // WRITE LANES
  logic [15:0][63:0] plane_word;
  logic [63:0]       count_word;

  lse_plane_lane u_plane_lane [15:0] (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .shift   (lane_valid),
    .bits_in (lane_bits),
    .word    (plane_word)
  );

  lse_plane_lane u_count_lane (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .shift   (lane_valid),
    .bits_in (group_counts),
    .word    (count_word)
  );

  // SIZE ACCOUNTING
  logic         size_write;
  logic [5:0]   size_row_address;
  logic [255:0] size_row_data;

  lse_size_acct u_size_acct (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .count_valid      (lane_valid),
    .group_counts     (group_counts),
    .count_index      (lane_index),
    .count_bank       (lane_bank),
    .size_write       (size_write),
    .size_row_address (size_row_address),
    .size_row_data    (size_row_data)
  );

  // BANK CONTROL
  logic             write_slot;
  logic             precinct_written;
  logic [1:0][5:0]  bank_base_size;
  logic [1:0][2:0]  bank_layer_enable;
  logic             precinct_released;
  logic             plane_read_request;
  logic [7:0]       plane_read_address;
  logic [15:0]      plane_read_enable;
  logic             count_read_request;
  logic [7:0]       count_read_address;
  logic             size_read_request;
  logic [4:0]       size_read_address;
  logic [15:0]      plane_chip_enable;
  logic             plane_write_enable;
  logic [7:0]       plane_address;
  logic             count_chip_enable;
  logic             count_write_enable;
  logic [7:0]       count_address;
  logic             size_chip_enable;
  logic             size_write_enable;
  logic [5:0]       size_address;

  lse_bank_ctrl u_bank_ctrl (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .lane_valid          (lane_valid),
    .lane_index          (lane_index),
    .lane_bank           (lane_bank),
    .write_slot          (write_slot),
    .slice_written       (slice_written),
    .writer_blocked      (writer_blocked),
    .slice_entry         (slice_entry),
    .slice_entry_bank    (slice_entry_bank),
    .config_base_size    (core_base_size),
    .config_layer_enable (core_layer_enable),
    .bank_base_size      (bank_base_size),
    .bank_layer_enable   (bank_layer_enable),
    .size_write          (size_write),
    .size_row_address    (size_row_address),
    .precinct_written    (precinct_written),
    .precinct_released   (precinct_released),
    .plane_read_request  (plane_read_request),
    .plane_read_address  (plane_read_address),
    .plane_read_enable   (plane_read_enable),
    .count_read_request  (count_read_request),
    .count_read_address  (count_read_address),
    .size_read_request   (size_read_request),
    .size_read_address   (size_read_address),
    .plane_chip_enable   (plane_chip_enable),
    .plane_write_enable  (plane_write_enable),
    .plane_address       (plane_address),
    .count_chip_enable   (count_chip_enable),
    .count_write_enable  (count_write_enable),
    .count_address       (count_address),
    .size_chip_enable    (size_chip_enable),
    .size_write_enable   (size_write_enable),
    .size_address        (size_address)
  );

  // MEMORIES
  logic [15:0][63:0] plane_read_data;
  logic [63:0]       count_read_data;
  logic [255:0]      size_read_data;

  lse_sram_256x64 u_plane_sram [15:0] (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (plane_chip_enable),
    .write_enable (plane_write_enable),
    .address      (plane_address),
    .write_data   (plane_word),
    .read_data    (plane_read_data)
  );

  lse_sram_256x64 u_count_sram (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (count_chip_enable),
    .write_enable (count_write_enable),
    .address      (count_address),
    .write_data   (count_word),
    .read_data    (count_read_data)
  );

  lse_sram_64x256 u_size_sram (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (size_chip_enable),
    .write_enable (size_write_enable),
    .address      (size_address),
    .write_data   (size_row_data),
    .read_data    (size_read_data)
  );

  // READ SIDE
  lse_read #(
    .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
  ) u_read (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .rate_data          (rate_data),
    .rate_valid         (rate_valid),
    .rate_ready         (rate_ready),
    .m_layer0_tdata     (m_layer0_tdata),
    .m_layer0_tvalid    (m_layer0_tvalid),
    .m_layer0_tlast     (m_layer0_tlast),
    .m_layer0_tready    (m_layer0_tready),
    .m_layer1_tdata     (m_layer1_tdata),
    .m_layer1_tvalid    (m_layer1_tvalid),
    .m_layer1_tlast     (m_layer1_tlast),
    .m_layer1_tready    (m_layer1_tready),
    .m_layer2_tdata     (m_layer2_tdata),
    .m_layer2_tvalid    (m_layer2_tvalid),
    .m_layer2_tlast     (m_layer2_tlast),
    .m_layer2_tready    (m_layer2_tready),
    .m_layer3_tdata     (m_layer3_tdata),
    .m_layer3_tvalid    (m_layer3_tvalid),
    .m_layer3_tlast     (m_layer3_tlast),
    .m_layer3_tready    (m_layer3_tready),
    .precinct_written   (precinct_written),
    .write_slot         (write_slot),
    .size_write         (size_write),
    .bank_base_size     (bank_base_size),
    .bank_layer_enable  (bank_layer_enable),
    .plane_read_data    (plane_read_data),
    .count_read_data    (count_read_data),
    .size_read_data     (size_read_data),
    .plane_read_request (plane_read_request),
    .plane_read_address (plane_read_address),
    .plane_read_enable  (plane_read_enable),
    .count_read_request (count_read_request),
    .count_read_address (count_read_address),
    .size_read_request  (size_read_request),
    .size_read_address  (size_read_address),
    .precinct_released  (precinct_released),
    .rate_taken         (rate_taken),
    .packet_sent        (packet_sent)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
