// Layered slice encoder: bit-plane split, size accounting, layer cut and four layer packers.
module lse #(
  parameter int OUT_FIFO_DEPTH = 8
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
