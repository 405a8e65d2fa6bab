// Crossbar output into one bank. Words from port 8 go first. Turn words from the other banks are admitted in
// slot order: in slot s the only source is bank (BANK - s) mod 8, and slot s + 1 opens once all 128 words of
// slot s have passed. The output station and an optional wire station follow.
module xbar_bank_output
  import gyrfalcon_pkg::*;
#(
  parameter int BANK = 0,
  parameter bit WIRE_STATION = 1'b0
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            spine_request,
  input  logic [63:0]     spine_data,
  input  logic [1:0]      spine_kind,
  output logic            spine_grant,
  input  logic [7:0]      turn_request,
  input  logic [7:0][63:0] turn_data,
  input  logic [7:0][1:0] turn_kind,
  output logic [7:0]      turn_grant,
  output logic            bank_valid,
  output logic [63:0]     bank_data,
  output logic [3:0]      bank_src,
  output logic [1:0]      bank_kind,
  input  logic            bank_stop
);

  localparam logic [2:0] FIRST_SOURCE = 3'(BANK + 7);
  localparam logic [2:0] SKIPPED_SOURCE = 3'(BANK + 1);

  logic [7:0]  source;
  logic [2:0]  source_index;
  logic [6:0]  slot_count;
  logic        turn_valid;
  logic [63:0] turn_word_data;
  logic [1:0]  turn_word_kind;
  logic        turn_take;
  logic        station_valid;
  logic [69:0] station_data;
  logic        station_stop;
  logic        link_valid;
  logic [69:0] link_data;
  logic        link_stop;

  // Turn source of the current slot
  assign turn_valid = |(turn_request & source);

  always_comb begin
    turn_word_data = '0;
    turn_word_kind = '0;
    for (int port = 0; port < 8; port++) begin
      turn_word_data = turn_word_data | (turn_data[port] & {64{source[port]}});
      turn_word_kind = turn_word_kind | (turn_kind[port] & {2{source[port]}});
    end
  end

  // Arbitration
  assign spine_grant = spine_request && !station_stop;
  assign turn_take = !spine_request && turn_valid && !station_stop;
  assign turn_grant = source & {8{turn_take}};

  // Slot order
  // Slot 7's source is BANK + 1, after which the next turn starts again at slot 1, source BANK - 1.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source <= 8'(1) << FIRST_SOURCE;
      source_index <= FIRST_SOURCE;
      slot_count <= '0;
    end else if (turn_take) begin
      slot_count <= slot_count + 7'd1;
      if (&slot_count) begin
        if (source_index == SKIPPED_SOURCE) begin
          source <= 8'(1) << FIRST_SOURCE;
          source_index <= FIRST_SOURCE;
        end else begin
          source <= {source[0], source[7:1]};
          source_index <= source_index - 3'd1;
        end
      end
    end
  end

  // Output station
  assign station_valid = spine_request || turn_valid;
  assign station_data = spine_request ? {spine_data, spine_kind, SPINE_PORT}
                                      : {turn_word_data, turn_word_kind, 1'b0, source_index};

  gated_relay_station #(
    .WIDTH (70)
  ) u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (station_valid),
    .in_data   (station_data),
    .in_stop   (station_stop),
    .out_valid (link_valid),
    .out_data  (link_data),
    .out_stop  (link_stop)
  );

  // Wire station
  if (WIRE_STATION) begin : g_wire
    gated_relay_station #(
      .WIDTH (70)
    ) u_wire (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (link_valid),
      .in_data   (link_data),
      .in_stop   (link_stop),
      .out_valid (bank_valid),
      .out_data  ({bank_data, bank_kind, bank_src}),
      .out_stop  (bank_stop)
    );
  end else begin : g_direct
    assign bank_valid = link_valid;
    assign {bank_data, bank_kind, bank_src} = link_data;
    assign link_stop = bank_stop;
  end

endmodule
