// Bad input of the noise screen: a small bank whose clock net couples to a data input
module bank (clk, rst_n, scan_en, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input data_in;
  output data_out;

  wire clock_leaf;
  wire reset_held;
  wire reset_n;
  wire scan_leaf;
  wire data_gated;
  wire data_held;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_L \reset_n$_DFF_P_ (.CLK(clock_leaf), .D(rst_n), .QN(reset_held));
  INVx2_ASAP7_75t_L reset_buffer (.A(reset_held), .Y(reset_n));
  BUFx2_ASAP7_75t_L scan_buffer (.A(scan_en), .Y(scan_leaf));
  AND2x2_ASAP7_75t_L data_gate (.A(data_in), .B(reset_n), .Y(data_gated));
  SDFHx1_ASAP7_75t_L data_register (.CLK(clock_leaf), .D(data_gated), .SE(scan_leaf), .SI(data_in), .QN(data_held));
  INVx2_ASAP7_75t_L data_buffer (.A(data_held), .Y(data_out));
endmodule
