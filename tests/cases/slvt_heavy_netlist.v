module slvt_heavy (clk, a, b, c, y, q);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  // four of ten cells are SLVT
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_SL u_nor (.A(n1), .B(c), .Y(n2));
  BUFx4_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u_inv0 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv1 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_R u_and (.A(n6), .B(a), .Y(n7));
  XOR2x1_ASAP7_75t_L u_xor (.A(n7), .B(b), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n7), .QN(q));
  TIELOx1_ASAP7_75t_L u_tie (.L());
endmodule
