// Crossbar input from one bank: optional wire station, destination decode and the input station
module xbar_bank_input #(
  parameter bit WIRE_STATION = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        bank_valid,
  input  logic [63:0] bank_data,
  input  logic [3:0]  bank_dest,
  input  logic [1:0]  bank_kind,
  output logic        bank_stop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [1:0]  head_kind,
  output logic [8:0]  head_target,
  input  logic        head_leave
);

  logic        link_valid;
  logic [63:0] link_data;
  logic [3:0]  link_dest;
  logic [1:0]  link_kind;
  logic        link_stop;
  logic [8:0]  link_target;

  // Wire station
  if (WIRE_STATION) begin : g_wire
    gated_relay_station #(
      .WIDTH (70)
    ) u_wire (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (bank_valid),
      .in_data   ({bank_data, bank_kind, bank_dest}),
      .in_stop   (bank_stop),
      .out_valid (link_valid),
      .out_data  ({link_data, link_kind, link_dest}),
      .out_stop  (link_stop)
    );
  end else begin : g_direct
    assign link_valid = bank_valid;
    assign link_data = bank_data;
    assign link_kind = bank_kind;
    assign link_dest = bank_dest;
    assign bank_stop = link_stop;
  end

  // Destination decode
  // The port is decoded ahead of the station, so the switch sees one request bit for each output.
  always_comb begin
    for (int port = 0; port < 9; port++) begin
      link_target[port] = (link_dest == 4'(port));
    end
  end

  // Input station
  gated_relay_station #(
    .WIDTH (75)
  ) u_input (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (link_valid),
    .in_data   ({link_data, link_kind, link_target}),
    .in_stop   (link_stop),
    .out_valid (head_valid),
    .out_data  ({head_data, head_kind, head_target}),
    .out_stop  (!head_leave)
  );

endmodule
