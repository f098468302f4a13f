// Read crossbar from the sixteen plane macros to the four packers, as a distributed AND-OR.
module lse_xbar (
  input  logic [15:0][63:0] plane_read_data,
  input  logic [3:0][15:0]  plane_select,     // one-hot per packer, zero when idle
  output logic [3:0][63:0]  layer_read_data
);

  // Each channel ANDs and ORs its own facing pair of macros, each row chains its four channels
  // (planes 15 to 8 north, 7 to 0 south), and the rows meet at the packers. The macro output,
  // this logic and the packer's first register share one cycle, so nothing else goes in here.
  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    logic [15:0][63:0] gated;
    logic [7:0][63:0]  channel;
    logic [63:0]       north;
    logic [63:0]       south;

    // AND STAGE
    for (genvar plane = 0; plane < 16; plane++) begin : g_plane
      assign gated[plane] = plane_read_data[plane] & {64{plane_select[layer][plane]}};
    end

    // CHANNEL PAIRS
    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      assign channel[pair] = gated[2*pair] | gated[2*pair+1];
    end

    // ROW CHAINS
    assign north = ((channel[7] | channel[6]) | channel[5]) | channel[4];
    assign south = ((channel[0] | channel[1]) | channel[2]) | channel[3];

    assign layer_read_data[layer] = north | south;
  end

endmodule
