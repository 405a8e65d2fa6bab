// Crossbar output into port 8. Refine responses and peak reports (kinds ACCESS and CONTROL) go ahead of
// rebuild words and job status, and each class is served round robin. The capture station behind it always
// drains, since every spine unit accepts its words in any cycle.
module xbar_spine_output
  import gyrfalcon_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic [7:0]      request,
  input  logic [7:0][63:0] request_data,
  input  logic [7:0][1:0] request_kind,
  output logic [7:0]      grant,
  output logic            spine_valid,
  output logic [63:0]     spine_data,
  output logic [1:0]      spine_kind,
  output logic [3:0]      spine_src
);

  logic [7:0]  urgent;
  logic [7:0]  candidate;
  logic [7:0]  masked;
  logic [7:0]  pick;
  logic [7:0]  rotation_mask;
  logic [2:0]  pick_index;
  logic [63:0] pick_data;
  logic [1:0]  pick_kind;
  logic        capture_stop;

  // Request classes
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      urgent[port] = request[port] && (request_kind[port] == KIND_ACCESS || request_kind[port] == KIND_CONTROL);
    end
  end

  assign candidate = (|urgent) ? urgent : request;
  assign masked = candidate & rotation_mask;

  // Round robin
  // The first candidate at or above the mask wins, else the first candidate from port 0.
  always_comb begin
    logic [7:0] search;
    logic       found;
    search = (|masked) ? masked : candidate;
    pick = '0;
    found = 1'b0;
    for (int port = 0; port < 8; port++) begin
      pick[port] = search[port] && !found;
      found = found || search[port];
    end
  end

  assign grant = pick & {8{!capture_stop}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation_mask <= '1;
    end else if (|grant) begin
      for (int port = 0; port < 8; port++) begin
        rotation_mask[port] <= (pick_index < 3'(port));
      end
    end
  end

  // Granted word
  always_comb begin
    pick_data = '0;
    pick_kind = '0;
    pick_index = '0;
    for (int port = 0; port < 8; port++) begin
      pick_data = pick_data | (request_data[port] & {64{pick[port]}});
      pick_kind = pick_kind | (request_kind[port] & {2{pick[port]}});
      pick_index = pick_index | (3'(port) & {3{pick[port]}});
    end
  end

  // Capture station
  gated_relay_station #(
    .WIDTH (70)
  ) u_capture (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (|pick),
    .in_data   ({pick_data, pick_kind, 1'b0, pick_index}),
    .in_stop   (capture_stop),
    .out_valid (spine_valid),
    .out_data  ({spine_data, spine_kind, spine_src}),
    .out_stop  (1'b0)
  );

endmodule
