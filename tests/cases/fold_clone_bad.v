// A clock gate clone whose enable comes from another net than its RTL gate's, which the equivalence step's
// clone folding must refuse
module top (clk, enable, other, scan_en, d, q0, q1);
  input clk;
  input enable;
  input other;
  input scan_en;
  input d;
  output q0;
  output q1;
  wire gated;
  wire gated_copy;
  wire enable_buffered;
  ICGx2_ASAP7_75t_L \u_gate.u_cell  (.ENA(enable_buffered),
    .GCLK(gated),
    .SE(scan_en),
    .CLK(clk));
  BUFx2_ASAP7_75t_L buffer1 (.A(enable),
    .Y(enable_buffered));
  ICGx2_ASAP7_75t_L clock_gate_clone_1 (.ENA(other),
    .GCLK(gated_copy),
    .SE(scan_en),
    .CLK(clk));
  DFFHQNx1_ASAP7_75t_L register0 (.CLK(gated),
    .D(d),
    .QN(q0));
  DFFHQNx1_ASAP7_75t_L register1 (.CLK(gated_copy),
    .D(d),
    .QN(q1));
endmodule
