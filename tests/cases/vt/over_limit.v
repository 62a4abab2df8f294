// over the limit among logic cells only: 3 of 8 are SLVT, 3 of 10 with the taps
module vt_over_limit (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1, n2, n3, n4, n5, n6, q;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx4f_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  NOR2x1_ASAP7_75t_R u_nor (.A(n3), .B(a), .Y(n4));
  AND2x2_ASAP7_75t_R u_and (.A(n4), .B(b), .Y(n5));
  OR2x2_ASAP7_75t_L u_or (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n6), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(q), .Y(y));
endmodule
