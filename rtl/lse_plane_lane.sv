// Write lane that gathers one 64-bit plane or count word, eight bits a beat.
module lse_plane_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [7:0]  bits_in,
  output logic [63:0] word              // bit k: coefficient k of the word
);

  // The word is written in the cycle after its eighth beat, before the next
  // beat can arrive, so the shift register itself holds it for the write slot.
  logic lane_clk;

  lse_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (shift | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    word <= {bits_in, word[63:8]};
  end

endmodule
