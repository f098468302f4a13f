module clock_small (core_clk, enable, d, q);
  input core_clk;
  input enable;
  input [7:0] d;
  output [7:0] q;
  wire clk_root;
  wire clk_west;
  wire clk_east;
  wire clk_gated;

  // root, two branches and a gated branch
  BUFx4_ASAP7_75t_SL u_root (.A(core_clk), .Y(clk_root));
  BUFx4_ASAP7_75t_SL u_west (.A(clk_root), .Y(clk_west));
  BUFx4_ASAP7_75t_SL u_east (.A(clk_root), .Y(clk_east));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));

  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk_west), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk_west), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L u_flop2 (.CLK(clk_west), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L u_flop3 (.CLK(clk_east), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L u_flop4 (.CLK(clk_east), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L u_flop5 (.CLK(clk_east), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L u_flop6 (.CLK(clk_gated), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L u_flop7 (.CLK(clk_gated), .D(d[7]), .QN(q[7]));
endmodule
