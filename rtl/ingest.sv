// SRS ingest. Accepted beats are registered, counted against the grid of 4,096 beats and sent on the fill bus
// to the bank that holds their antennas. A grid whose srs_last is misplaced is discarded with a framing error,
// and a grid boundary waits for a free buffer, which the sequencer reports.
module ingest
  import gyrfalcon_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         srs_valid,
  input  logic         srs_last,
  input  logic [127:0] srs_data,
  output logic         srs_ready,
  input  logic         enable,
  input  logic         buffer_available,
  input  logic         free_buffer,
  output logic         fill_valid,
  output logic [2:0]   fill_bank,
  output logic         fill_buffer,
  output logic [8:0]   fill_address,
  output logic [127:0] fill_data,
  output logic         filling,
  output logic         grid_buffer,
  output logic         grid_done,
  output logic         framing_error
);

  logic         accept;
  logic         ready;
  logic         ready_next;
  logic         grid_open;
  logic         grid_open_next;
  logic         last_accepted;
  logic         last_settling;
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [11:0]  beat_count;
  logic         dropping;
  logic         final_beat;
  logic         fill_enable;
  logic         fill_clk;

  // Input acceptance
  // srs_ready also falls with the asynchronously asserted reset synchronizer, so no beat is taken once rst_n
  // is low.
  assign srs_ready = ready && port_enable;
  assign accept = srs_valid && srs_ready;

  // A grid is open on the input side from its first beat up to the next srs_last
  assign grid_open_next = accept ? !srs_last : grid_open;

  // Grid boundary
  // After a beat with srs_last, srs_ready stays low until the counting stage and the sequencer's buffer states
  // have taken it in, so the next grid's first beat sees a settled buffer choice.
  assign ready_next = grid_open_next
                   || (!(accept && srs_last) && !last_accepted && !last_settling && enable && buffer_available);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      grid_open <= 1'b0;
      last_accepted <= 1'b0;
      last_settling <= 1'b0;
    end else begin
      ready <= ready_next;
      grid_open <= grid_open_next;
      last_accepted <= accept && srs_last;
      last_settling <= last_accepted;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // The beat register stays on the free clock and loads every cycle, because a gate or a load condition would put
  // srs_valid on the enable of 129 registers, beside the srs_ready path and its small margin.
  always_ff @(posedge clk) begin
    beat_last <= srs_last;
    beat_data <= srs_data;
  end

  // Beat counting and framing
  // A grid ends on beat 4,095 with srs_last. An early srs_last discards the grid and counting restarts at the
  // next beat. A beat 4,095 without srs_last discards the grid and drops every beat through the next srs_last.
  assign final_beat = &beat_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= '0;
      dropping <= 1'b0;
      grid_done <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      grid_done <= 1'b0;
      framing_error <= 1'b0;
      if (beat_valid) begin
        if (dropping) begin
          dropping <= !beat_last;
        end else if (final_beat) begin
          beat_count <= '0;
          dropping <= !beat_last;
          grid_done <= beat_last;
          framing_error <= !beat_last;
        end else if (beat_last) begin
          beat_count <= '0;
          framing_error <= 1'b1;
        end else begin
          beat_count <= beat_count + 12'd1;
        end
      end
    end
  end

  // Buffer of the grid being filled, taken at its first beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grid_buffer <= 1'b0;
    end else if (beat_valid && !dropping && beat_count == '0) begin
      grid_buffer <= free_buffer;
    end
  end

  assign filling = (beat_count != '0);

  // Fill bus word
  // Beat b goes to bank (b mod 16) / 2, at occasion, subband and the half of the bank's eight antennas.
  assign fill_enable = beat_valid && !dropping;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_enable;
    end
  end

  // The word is clocked only with the valid that goes out with it, and the banks look at it only with that valid
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_bank <= beat_count[3:1];
    fill_address <= {beat_count[11:9], beat_count[8:4], beat_count[0]};
    fill_buffer <= (beat_count == '0) ? free_buffer : grid_buffer;
    fill_data <= beat_data;
  end

endmodule
