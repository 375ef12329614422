// Bad input for checks/slvt_share.py: no SLVT at all, but one cell of another kit whose flavour
// cannot be told. The check must fail on it as unparsed rather than leave it out.
module slvt_unknown_cell (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_R u_inv_r (.A(a), .Y(n1));
  sky130_fd_sc_hd__buf_1 u_buf_other (.A(n1), .X(y));
endmodule
