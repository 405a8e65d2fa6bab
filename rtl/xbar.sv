// Nine-port crossbar: banks 0 to 7 and port 8, the spine endpoint. Every bank port has an input and an output
// station at the switch. At port 8 the refine engine's request register feeds the switch directly, ahead of a
// station shared by sequencer commands and egress credits, and the capture station hands every word on.
module xbar
  import gyrfalcon_pkg::*;
#(
  // A set bit adds a wire station each way to that bank. None is needed, because the routed wires from the spine
  // centre to the outer banks (0, 3, 4 and 7) fit the bank port budgets, and each would add two cycles to the bank
  // read latency.
  parameter logic [7:0] WIRE_STATIONS = 8'b0000_0000
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [7:0]       bank_out_valid,
  input  logic [7:0][63:0] bank_out_data,
  input  logic [7:0][3:0]  bank_out_dest,
  input  logic [7:0][1:0]  bank_out_kind,
  output logic [7:0]       bank_out_stop,

  output logic [7:0]       bank_in_valid,
  output logic [7:0][63:0] bank_in_data,
  output logic [7:0][3:0]  bank_in_src,
  output logic [7:0][1:0]  bank_in_kind,
  input  logic [7:0]       bank_in_stop,

  input  logic             refine_valid,
  input  logic [63:0]      refine_data,
  input  logic [1:0]       refine_kind,
  input  logic [3:0]       refine_dest,
  output logic             refine_stop,

  input  logic             command_valid,
  input  logic [63:0]      command_data,
  input  logic [2:0]       command_dest,
  output logic             command_stop,

  input  logic             credit_valid,
  input  logic [63:0]      credit_data,
  input  logic [2:0]       credit_dest,
  output logic             credit_stop,

  output logic             spine_valid,
  output logic [63:0]      spine_data,
  output logic [1:0]       spine_kind,
  output logic [3:0]       spine_src
);

  logic [7:0]       head_valid;
  logic [7:0][63:0] head_data;
  logic [7:0][1:0]  head_kind;
  logic [7:0][8:0]  head_target;
  logic [7:0]       head_leave;

  logic             entry_valid;
  logic [63:0]      entry_data;
  logic [3:0]       entry_dest;
  logic [7:0]       entry_target;
  logic             entry_stop;

  logic             spine_head_valid;
  logic [63:0]      spine_head_data;
  logic [7:0]       spine_head_target;
  logic [7:0]       refine_target;
  logic [7:0]       port_target;
  logic [63:0]      port_data;
  logic [1:0]       port_kind;
  logic [7:0]       port_grant;

  logic [7:0][7:0]  turn_request;
  logic [7:0][7:0]  turn_grant;
  logic [7:0]       spine_request;
  logic [7:0]       spine_output_grant;

  // Bank inputs
  for (genvar bank = 0; bank < 8; bank++) begin : g_input
    xbar_bank_input #(
      .WIRE_STATION (WIRE_STATIONS[bank])
    ) u_input (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .bank_valid  (bank_out_valid[bank]),
      .bank_data   (bank_out_data[bank]),
      .bank_dest   (bank_out_dest[bank]),
      .bank_kind   (bank_out_kind[bank]),
      .bank_stop   (bank_out_stop[bank]),
      .head_valid  (head_valid[bank]),
      .head_data   (head_data[bank]),
      .head_kind   (head_kind[bank]),
      .head_target (head_target[bank]),
      .head_leave  (head_leave[bank])
    );
  end

  // Port 8 inputs
  // The refine engine's request register is port 8's input station for refine traffic, so a read reaches its
  // bank's output station in the next cycle. Its stop is the registered stop of the output station that the
  // word names. Sequencer commands and egress credits share a station behind it, whose head waits while a
  // refine word is offered, and the egress's stop includes a pending command.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      refine_target[bank] = (refine_dest == 4'(bank));
    end
  end

  assign refine_stop = !(|port_grant);
  assign command_stop = entry_stop;
  assign credit_stop = entry_stop || command_valid;

  always_comb begin
    if (command_valid) begin
      entry_data = command_data;
      entry_dest = {1'b0, command_dest};
    end else begin
      entry_data = credit_data;
      entry_dest = {1'b0, credit_dest};
    end
  end

  assign entry_valid = command_valid || credit_valid;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      entry_target[bank] = (entry_dest == 4'(bank));
    end
  end

  gated_relay_station #(
    .WIDTH (72)
  ) u_spine_input (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (entry_valid),
    .in_data   ({entry_data, entry_target}),
    .in_stop   (entry_stop),
    .out_valid (spine_head_valid),
    .out_data  ({spine_head_data, spine_head_target}),
    .out_stop  (refine_valid || !(|port_grant))
  );

  assign port_target = refine_valid ? refine_target : (spine_head_target & {8{spine_head_valid}});
  assign port_data = refine_valid ? refine_data : spine_head_data;
  assign port_kind = refine_valid ? refine_kind : KIND_CONTROL;

  // Requests by output
  always_comb begin
    for (int output_port = 0; output_port < 8; output_port++) begin
      for (int input_port = 0; input_port < 8; input_port++) begin
        turn_request[output_port][input_port] = head_valid[input_port] && head_target[input_port][output_port];
      end
    end
    for (int input_port = 0; input_port < 8; input_port++) begin
      spine_request[input_port] = head_valid[input_port] && head_target[input_port][SPINE_PORT];
    end
  end

  // Bank outputs
  for (genvar bank = 0; bank < 8; bank++) begin : g_output
    xbar_bank_output #(
      .BANK         (bank),
      .WIRE_STATION (WIRE_STATIONS[bank])
    ) u_output (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .spine_request (port_target[bank]),
      .spine_data    (port_data),
      .spine_kind    (port_kind),
      .spine_grant   (port_grant[bank]),
      .turn_request  (turn_request[bank]),
      .turn_data     (head_data),
      .turn_kind     (head_kind),
      .turn_grant    (turn_grant[bank]),
      .bank_valid    (bank_in_valid[bank]),
      .bank_data     (bank_in_data[bank]),
      .bank_src      (bank_in_src[bank]),
      .bank_kind     (bank_in_kind[bank]),
      .bank_stop     (bank_in_stop[bank])
    );
  end

  // Port 8 output
  xbar_spine_output u_spine_output (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .request      (spine_request),
    .request_data (head_data),
    .request_kind (head_kind),
    .grant        (spine_output_grant),
    .spine_valid  (spine_valid),
    .spine_data   (spine_data),
    .spine_kind   (spine_kind),
    .spine_src    (spine_src)
  );

  // Grants back to the input stations
  always_comb begin
    for (int input_port = 0; input_port < 8; input_port++) begin
      head_leave[input_port] = spine_output_grant[input_port];
      for (int output_port = 0; output_port < 8; output_port++) begin
        head_leave[input_port] = head_leave[input_port] || turn_grant[output_port][input_port];
      end
    end
  end

endmodule
