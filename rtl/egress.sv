// Prediction egress. Rebuild words from port 8 land in a reorder buffer of one subband row (32 words of two
// samples), at the place of their bank and of their order within the bank's share. Beats leave in antenna order
// as both of their words are present, and each bank gets four words of credit back once its two beats of the
// row have left the buffer, so a rebuild word never waits at port 8. Each place of the buffer is clocked only by
// the write to it, and the output station only while a beat is offered or waits in it.
module egress
  import gyrfalcon_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [2:0]   word_bank,
  output logic         credit_valid,
  output logic [63:0]  credit_data,
  output logic [2:0]   credit_dest,
  input  logic         credit_stop,
  output logic         pred_valid,
  output logic         pred_last,
  output logic [127:0] pred_data,
  input  logic         pred_ready,
  output logic         prediction_done,
  output logic         busy
);

  localparam logic [3:0] ROW_CREDIT = 4'd4;

  logic [31:0][63:0] row_buffer;
  logic [31:0]       present;
  logic [7:0][1:0]   share_position;
  logic [31:0]       place_enable;
  logic [3:0]        beat_column;
  logic [4:0]        beat_row;
  logic              beat_ready;
  logic              beat_take;
  logic              beat_last;
  logic [127:0]      beat_data;
  logic              station_stop;
  logic              output_valid;
  logic              output_last;
  logic              output_stop;
  logic [7:0]        credit_due;
  logic [7:0]        credit_pick;
  logic [2:0]        credit_pick_index;

  // Reorder buffer write
  // Bank p's share of a row is words 4p to 4p + 3, which arrive in antenna order.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      share_position <= '0;
    end else if (word_valid) begin
      share_position[word_bank] <= share_position[word_bank] + 2'd1;
    end
  end

  // One clock gate a place, opened by the write to it, so the buffer needs no load multiplexers
  for (genvar place = 0; place < 32; place++) begin : g_place
    logic        place_clk;
    logic [63:0] place_word;

    assign place_enable[place] = word_valid && (word_bank == 3'(place / 4))
                              && (share_position[place / 4] == 2'(place % 4));

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_enable[place]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_word <= word_data;
    end

    assign row_buffer[place] = place_word;
  end

  // Beat order
  assign beat_ready = present[{beat_column, 1'b0}] && present[{beat_column, 1'b1}];
  assign beat_last = (&beat_row) && (&beat_column);
  assign beat_data = {row_buffer[{beat_column, 1'b1}], row_buffer[{beat_column, 1'b0}]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_column <= '0;
      beat_row <= '0;
    end else if (beat_take) begin
      beat_column <= beat_column + 4'd1;
      if (&beat_column) begin
        beat_row <= beat_row + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (place_enable[slot]) begin
          present[slot] <= 1'b1;
        end else if (beat_take && beat_column == 4'(slot / 2)) begin
          present[slot] <= 1'b0;
        end
      end
    end
  end

  // Place gate check
  // A place gate that opens on a word still waiting for its beat would lose that word
  always_ff @(posedge clk) begin : place_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert ($onehot0(place_enable) && (word_valid || place_enable == '0))
      else $error("place gates open with no rebuild word or more than one place");
      assert ((place_enable & present) == '0)
      else $error("place gate open on a word not yet sent");
    end
  end

  // Output station
  // pred_ data comes straight from the station's main register. A beat leaves only while the core is out of
  // reset, as pred_valid falls with the reset synchronizer. The station's gates open on beat_ready and its own
  // auxiliary valid, never on pred_ready.
  assign beat_take = beat_ready && !station_stop;
  assign output_stop = !(pred_ready && port_enable);

  gated_relay_station #(
    .WIDTH (129)
  ) u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (beat_ready),
    .in_data   ({beat_last, beat_data}),
    .in_stop   (station_stop),
    .out_valid (output_valid),
    .out_data  ({output_last, pred_data}),
    .out_stop  (output_stop)
  );

  assign pred_valid = output_valid && port_enable;
  // The station's data registers load only with a beat, so after reset they hold no known value until the first
  // one. pred_last is therefore qualified, so that it is 0 whenever pred_valid is.
  assign pred_last = output_last && pred_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prediction_done <= 1'b0;
    end else begin
      prediction_done <= output_valid && !output_stop && output_last;
    end
  end

  assign busy = (|present) || output_valid;

  // Credits
  // Every bank holds four words of credit after reset. A bank's credit comes back when the second of its two
  // beats in the row has been taken.
  always_comb begin
    logic found;
    credit_pick = '0;
    credit_pick_index = '0;
    found = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      if (credit_due[bank] && !found) begin
        credit_pick[bank] = 1'b1;
        credit_pick_index = 3'(bank);
      end
      found = found || credit_due[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_due <= '1;
      credit_valid <= 1'b0;
      credit_dest <= '0;
    end else begin
      if (!credit_valid || !credit_stop) begin
        credit_valid <= |credit_due;
        credit_dest <= credit_pick_index;
        for (int bank = 0; bank < 8; bank++) begin
          if (credit_pick[bank]) begin
            credit_due[bank] <= 1'b0;
          end
        end
      end
      if (beat_take && beat_column[0]) begin
        credit_due[beat_column[3:1]] <= 1'b1;
      end
    end
  end

  assign credit_data = {OP_CREDIT, 56'd0, ROW_CREDIT};

endmodule
