// Four SLVT cells among ten, so 40% against the 25% cap; counting the fill and taps would hide it
module slvt_over_cap (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire q;
  wire qn;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n1), .B(c), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u_and (.A(n4), .B(a), .Y(n5));
  OR2x2_ASAP7_75t_L u_or (.A(n5), .B(b), .Y(n6));
  INVx1_ASAP7_75t_R u_inv_out (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n7), .QN(qn));
  INVx1_ASAP7_75t_R u_flop_inv (.A(qn), .Y(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  DECAPx2_ASAP7_75t_R u_decap0 ();
  DECAPx2_ASAP7_75t_R u_decap1 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  FILLERxp5_ASAP7_75t_R u_fill1 ();
  FILLERxp5_ASAP7_75t_R u_fill2 ();
  FILLERxp5_ASAP7_75t_R u_fill3 ();
  FILLERxp5_ASAP7_75t_R u_fill4 ();
  FILLERxp5_ASAP7_75t_R u_fill5 ();
endmodule
