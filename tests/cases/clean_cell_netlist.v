module clean_cells (clk, a, b, c, d, y, q);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output q;
  wire n1;
  wire n2;
  wire gated_clk;

  // x1 and larger logic, two-group AND-OR, LVT flop and clock gate
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI22x1_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B1(c), .B2(d), .Y(n2));
  XOR2x1_ASAP7_75t_L u_xor (.A(n1), .B(n2), .Y(y));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(c), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(gated_clk), .D(n2), .QN(q));
  BUFx4_ASAP7_75t_SL u_buf (.A(clk), .Y());
endmodule
