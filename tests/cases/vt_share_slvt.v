module vt_share_slvt (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n1), .Y(n2));
  NAND2xp33_ASAP7_75t_SL u_nand0 (.A(n2), .B(b), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop0 (.CLK(clk), .D(n3), .QN(n4));
  INVx1_ASAP7_75t_L u_inv1 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n5), .Y(n6));
  NAND2xp33_ASAP7_75t_L u_nand1 (.A(n6), .B(a), .Y(n7));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(n7), .QN(n8));
  INVx1_ASAP7_75t_L u_inv2 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n9), .Y(y));

  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  DECAPx1_ASAP7_75t_L u_decap0 ();
  DECAPx1_ASAP7_75t_L u_decap1 ();
  FILLER_ASAP7_75t_SL u_fill0 ();
  FILLER_ASAP7_75t_SL u_fill1 ();
  FILLER_ASAP7_75t_L u_fill2 ();
  FILLER_ASAP7_75t_L u_fill3 ();
  FILLER_ASAP7_75t_L u_fill4 ();
  FILLER_ASAP7_75t_L u_fill5 ();
  FILLER_ASAP7_75t_L u_fill6 ();
  FILLER_ASAP7_75t_L u_fill7 ();
  FILLERxp5_ASAP7_75t_L u_fill8 ();
  FILLERxp5_ASAP7_75t_L u_fill9 ();
  FILLERxp5_ASAP7_75t_L u_fill10 ();
  FILLERxp5_ASAP7_75t_L u_fill11 ();
endmodule
