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
  logic [1:0][14:0] group_magnitude;
  logic [1:0][3:0]  group_count;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_magnitude[g] = '0;
      for (int k = 4 * g; k < 4 * g + 4; k++) begin
        group_magnitude[g] = group_magnitude[g] | beat_data[16 * k +: 15];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_count[g] = 4'd0;
      for (int b = 0; b < 15; b++) begin
        if (group_magnitude[g][b]) begin
          group_count[g] = 4'(b + 1);
        end
      end
    end
  end

  // BIT TRANSPOSE
  logic [15:0][7:0] plane_bits;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int k = 0; k < 8; k++) begin
        plane_bits[p][k] = beat_data[16 * k + p];
      end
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
    group_counts <= {group_count[1], group_count[0]};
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
