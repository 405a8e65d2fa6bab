// Stitched bank netlist whose chain 2 has a flop with its scan enable tied low, to show the scan shift test failing
module bank (clk, rst_n, bank_id, fill_valid, fill_bank, fill_buf, fill_addr, fill_data, xbi_valid, xbi_data,
    xbi_src, xbi_kind, xbi_stop, xbo_valid, xbo_data, xbo_dest, xbo_kind, xbo_stop, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [2:0] bank_id;
  input fill_valid;
  input [2:0] fill_bank;
  input fill_buf;
  input [8:0] fill_addr;
  input [127:0] fill_data;
  input xbi_valid;
  input [63:0] xbi_data;
  input [3:0] xbi_src;
  input [1:0] xbi_kind;
  output xbi_stop;
  output xbo_valid;
  output [63:0] xbo_data;
  output [3:0] xbo_dest;
  output [1:0] xbo_kind;
  input xbo_stop;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire link_0_0, link_0_1, link_0_2;
  wire link_1_0, link_1_1, link_1_2;
  wire link_2_0, link_2_1, link_2_2;
  wire link_3_0, link_3_1, link_3_2;

  assign xbi_stop = 1'b0;
  assign xbo_valid = 1'b0;
  assign xbo_data = 64'd0;
  assign xbo_dest = 4'd0;
  assign xbo_kind = 2'd0;

  SDFHx1_ASAP7_75t_L chain_0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link_0_0));
  SDFHx1_ASAP7_75t_L chain_0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_0_0), .QN(link_0_1));
  SDFHx1_ASAP7_75t_L chain_0_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_0_1), .QN(link_0_2));
  BUFx2_ASAP7_75t_L out_0 (.A(link_0_2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain_1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link_1_0));
  SDFHx1_ASAP7_75t_L chain_1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_1_0), .QN(link_1_1));
  SDFHx1_ASAP7_75t_L chain_1_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_1_1), .QN(link_1_2));
  BUFx2_ASAP7_75t_L out_1 (.A(link_1_2), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain_2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(link_2_0));
  SDFHx1_ASAP7_75t_L chain_2_1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(link_2_0), .QN(link_2_1));
  SDFHx1_ASAP7_75t_L chain_2_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_2_1), .QN(link_2_2));
  BUFx2_ASAP7_75t_L out_2 (.A(link_2_2), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_L chain_3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(link_3_0));
  SDFHx1_ASAP7_75t_L chain_3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_3_0), .QN(link_3_1));
  SDFHx1_ASAP7_75t_L chain_3_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_3_1), .QN(link_3_2));
  BUFx2_ASAP7_75t_L out_3 (.A(link_3_2), .Y(scan_out[3]));
endmodule
