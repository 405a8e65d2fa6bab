// Crossbar link stations of the bank: the xbi station toward the bank and the xbo station toward the crossbar
module link_port (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        xbi_valid,
  input  logic [63:0] xbi_data,
  input  logic [3:0]  xbi_src,
  input  logic [1:0]  xbi_kind,
  output logic        xbi_stop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_source,
  output logic [1:0]  head_kind,
  input  logic        head_accept,

  input  logic        send_valid,
  input  logic [63:0] send_data,
  input  logic [3:0]  send_dest,
  input  logic [1:0]  send_kind,
  output logic        send_stop,
  output logic        xbo_valid,
  output logic [63:0] xbo_data,
  output logic [3:0]  xbo_dest,
  output logic [1:0]  xbo_kind,
  input  logic        xbo_stop
);

  relay_station #(
    .WIDTH (70)
  ) u_xbi (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (xbi_valid),
    .in_data   ({xbi_kind, xbi_src, xbi_data}),
    .in_stop   (xbi_stop),
    .out_valid (head_valid),
    .out_data  ({head_kind, head_source, head_data}),
    .out_stop  (!head_accept)
  );

  relay_station #(
    .WIDTH (70)
  ) u_xbo (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (send_valid),
    .in_data   ({send_kind, send_dest, send_data}),
    .in_stop   (send_stop),
    .out_valid (xbo_valid),
    .out_data  ({xbo_kind, xbo_dest, xbo_data}),
    .out_stop  (xbo_stop)
  );

endmodule
