// Beat splitter: group counts and the eight bits of each plane, registered for the lanes.
module lse_splitter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // BEAT IN
  input  logic              beat_valid,
  input  logic [127:0]      beat_data,
  input  logic [9:0]        beat_index,
  input  logic              beat_bank,

  // LANES OUT
  output logic              lane_valid,
  output logic [15:0][7:0]  lane_bits,     // lane p: bit p of coefficients 7 to 0
  output logic [7:0]        group_counts,  // count of coefficients 7:4, count of 3:0
  output logic [9:0]        lane_index,
  output logic              lane_bank
);

  // GROUP COUNTS
  function automatic logic [3:0] group_count(input logic [14:0] magnitude);
    group_count = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude[b]) begin
        group_count = 4'(b + 1);
      end
    end
  endfunction

  logic [14:0] low_magnitude;           // coefficients 3 to 0
  logic [14:0] high_magnitude;          // coefficients 7 to 4

  assign low_magnitude  = beat_data[14:0] | beat_data[30:16] | beat_data[46:32] | beat_data[62:48];
  assign high_magnitude = beat_data[78:64] | beat_data[94:80] | beat_data[110:96] | beat_data[126:112];

  // BIT TRANSPOSE
  logic [15:0][7:0] plane_bits;

  for (genvar p = 0; p < 16; p++) begin : g_plane
    for (genvar k = 0; k < 8; k++) begin : g_coefficient
      assign plane_bits[p][k] = beat_data[16 * k + p];
    end
  end

  // OUTPUT REGISTER
  logic split_clk;

  lse_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    lane_bits    <= plane_bits;
    group_counts <= {group_count(high_magnitude), group_count(low_magnitude)};
    lane_index   <= beat_index;
    lane_bank    <= beat_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= beat_valid;
    end
  end

endmodule
