// Netlist with 4 of 7 cells in SLVT, to show the Vt mix check failing
module vt_mix_slvt (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3, n4;

  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n4), .QN(y));
  INVx1_ASAP7_75t_L u_spare1 (.A(a), .Y());
  INVx1_ASAP7_75t_L u_spare2 (.A(a), .Y());
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLERxp5_ASAP7_75t_L u_fill ();
  DECAPx2_ASAP7_75t_L u_decap ();
endmodule
