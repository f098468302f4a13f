module clock_sram (core_clk, d, q);
  input core_clk;
  input [1:0] d;
  output [1:0] q;
  wire clk_root;
  wire clk_flops;
  wire clk_sram;

  // root, a register branch and an SRAM branch
  BUFx4_ASAP7_75t_SL u_root (.A(core_clk), .Y(clk_root));
  BUFx4_ASAP7_75t_SL u_flops (.A(clk_root), .Y(clk_flops));
  BUFx4_ASAP7_75t_SL u_sram_clock (.A(clk_root), .Y(clk_sram));

  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk_flops), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk_flops), .D(d[1]), .QN(q[1]));
  fakeram_256x64 u_sram (.clk(clk_sram), .ce_in(1'b0), .we_in(1'b0));
endmodule
