module banned_cells (clk, a, b, c, d, sum, carry, q, q_latch);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output sum;
  output carry;
  output q;
  output q_latch;
  wire n1;
  wire n2;
  wire n3;

  // an adder, a three-group AND-OR, a fractional NAND, a latch and an SLVT flop
  FAx1_ASAP7_75t_R u_add (.A(a), .B(b), .CI(c), .CON(n1), .SN(n2));
  AOI221xp5_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B1(c), .B2(d), .C(n1), .Y(n3));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n2), .B(n3), .Y(sum));
  DHLx1_ASAP7_75t_L u_latch (.CLK(clk), .D(a), .Q(q_latch));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(q));

  // allowed cells
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(carry));
  \BUFx2_ASAP7_75t_L  \u_buf[0]  (.A(a), .Y());
endmodule
