// Bad input for checks/slvt_share.py: 3 of 10 logic cells are SLVT (30%, above the 28% limit).
// A tap cell and a filler sit beside them; were they counted, the share would fall to 25% and pass,
// so a pass here also shows that physical-only cells leaked into the share.
module slvt_share_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;

  INVx1_ASAP7_75t_R    u_inv_r (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_R  u_nand_r (.A(n1), .B(b), .Y(n2));
  AND2x2_ASAP7_75t_R   u_and_r (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L    u_buf_l (.A(n3), .Y(n4));
  OR2x2_ASAP7_75t_L    u_or_l (.A(n4), .B(b), .Y(n5));
  XOR2x2_ASAP7_75t_R   u_xor_r (.A(n5), .B(a), .Y(n6));
  INVx2_ASAP7_75t_SL   u_inv_sl (.A(n6), .Y(n7));
  NOR2x1_ASAP7_75t_SL  u_nor_sl (.A(n7), .B(b), .Y(n8));
  DFFHQNx1_ASAP7_75t_SL u_flop_sl (.CLK(clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_R  u_tie_r ();
  TAPCELL_ASAP7_75t_L  u_tap ();
  FILLER_ASAP7_75t_L   u_fill ();
endmodule
