// Pass sequencing: runs the passes of a job over one buffer, one stream position read and one written each
// advancing cycle, and derives every lane's commutator and twiddle control from the position in its stage. In the
// turn pass it sends the words of other banks' delays to the output queue and writes the words it receives into
// positions that the same slot has already read, when their SRAM is free.
module pass_control
  import gyrfalcon_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [2:0]            bank_id,
  input  logic                  start_transform,
  input  logic                  start_last,
  input  logic                  advance,
  input  logic                  advance_next,
  output logic                  running,
  output logic                  read_hold,
  output logic                  done,
  output logic [2:0]            pass_index,
  output logic                  last_pass,

  // SRAM accesses on the job's buffer
  output logic                  read_issue,
  output logic [9:0]            read_location,
  output logic                  write_issue,
  output logic [9:0]            write_location,
  output logic [9:0]            write_word,
  output logic [63:0]           write_data,
  output logic                  receiving,
  output logic                  receive_issue,
  output logic [9:0]            receive_location,

  // Lanes
  output logic [LANES-1:0]      lane_swap,
  output logic [LANES-1:0][9:0] lane_twiddle,
  output logic [LANES-1:0]      lane_bypass,
  input  logic [LANES-1:0][3:0] lane_saturated,
  input  logic [63:0]           final_word,
  output logic [5:0]            saturations,

  // Turn words
  input  logic                  turn_head_valid,
  input  logic [2:0]            turn_head_source,
  output logic                  turn_send,
  output logic [2:0]            turn_destination
);

  localparam int PASSES = (LANES == 2) ? 7 : 5;
  localparam int TURN_PASS = (LANES == 2) ? 3 : 2;
  localparam int RAW_LATENCY = (1 << LANES) + 3 * LANES + 2;
  localparam int RULE_PERIOD = 1 << (LANES + 1);
  localparam int PAD = ((1 << LANES) - RAW_LATENCY % RULE_PERIOD + RULE_PERIOD) % RULE_PERIOD;
  localparam int WRITE_OFFSET = RAW_LATENCY + PAD - 3;
  localparam logic signed [11:0] BEFORE_FIRST = -12'sd1;

  // Advance-cycle offsets of each lane's stages behind the capture register
  function automatic int input_offset(input int lane);
    int offset;
    offset = 0;
    for (int j = 0; j < lane; j++) begin
      offset = offset + (1 << j) + 3;
    end
    return offset;
  endfunction

  function automatic int output_offset(input int lane);
    return input_offset(lane) + (1 << lane);
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TURN_WAIT
  } state_t;

  state_t            state;
  logic              last_job;
  logic [10:0]       read_position;
  logic signed [11:0] sram_position;
  logic signed [11:0] data_position;
  logic signed [11:0] capture_position;
  logic [9:0]        received;
  logic              pass_end;
  logic              turn_pass;

  assign turn_pass = pass_index == 3'(TURN_PASS);
  assign running = state == RUN;
  assign last_pass = pass_index == 3'(PASSES - 1);

  // Positions of the read, the SRAM input register, the SRAM output and the capture register. All but the first
  // start one before the first word, so that lane 0's twiddle for position 0, which it takes a cycle before the
  // capture, is formed in any case.
  always_ff @(posedge clk) begin
    if (!reset_n || start_transform || start_last || pass_end) begin
      read_position <= '0;
      sram_position <= BEFORE_FIRST;
      data_position <= BEFORE_FIRST;
      capture_position <= BEFORE_FIRST;
    end else begin
      if (advance_next) begin
        read_position <= read_position + 11'd1;
        sram_position <= signed'({1'b0, read_position});
      end
      if (advance) begin
        data_position <= sram_position;
        capture_position <= data_position;
      end
    end
  end

  // Read side

  assign read_issue = running && advance_next && !read_position[10];

  stream_map u_read_map (
    .pass_index (pass_index),
    .position   (read_position[9:0]),
    .bank_id    (bank_id),
    .word       (),
    .location   (read_location)
  );

  // Write side
  logic signed [11:0] write_position;
  logic               write_valid;
  logic [2:0]         write_slot;

  assign write_position = capture_position - 12'(WRITE_OFFSET);
  assign write_valid = running && advance && write_position >= 0 && write_position < 12'sd1024;
  assign write_slot = write_position[9:7];
  assign write_issue = write_valid && !(turn_pass && write_slot != 3'd0);
  assign turn_send = write_valid && turn_pass && write_slot != 3'd0;
  assign turn_destination = bank_id + write_slot;
  assign pass_end = (write_valid && write_position == 12'sd1023 && !(turn_pass && received != 10'd896))
                    || (state == TURN_WAIT && received == 10'd896);

  stream_map u_write_map (
    .pass_index (pass_index),
    .position   (write_position[9:0]),
    .bank_id    (bank_id),
    .word       (write_word),
    .location   (write_location)
  );

  // Write data, padded so that the write trails the read by a multiple of the SRAM rotation
  generate
    if (PAD == 0) begin : g_direct
      assign write_data = final_word;
    end else begin : g_padded
      logic [63:0] pad_word [PAD];

      always_ff @(posedge clk) begin
        if (advance) begin
          pad_word[0] <= final_word;
          for (int i = 1; i < PAD; i++) begin
            pad_word[i] <= pad_word[i-1];
          end
        end
      end

      assign write_data = pad_word[PAD-1];
    end
  endgenerate

  // Lane control
  logic [5:0]       saturation_sum;
  logic [LANES-1:0] result_valid;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [11:0] input_position;
    logic signed [11:0] twiddle_position;
    logic signed [11:0] result_position;

    assign input_position = capture_position - 12'(input_offset(j));
    assign twiddle_position = capture_position - 12'(output_offset(j) - 2);
    assign lane_swap[j] = input_position[j];

    twiddle_map #(
      .LANE (j)
    ) u_twiddle (
      .pass_index (pass_index),
      .position   (twiddle_position[9:0]),
      .index      (lane_twiddle[j])
    );

    assign result_position = capture_position - 12'(output_offset(j) + 3);
    assign result_valid[j] = running && advance && result_position >= 0 && result_position < 12'sd1024;
    assign lane_bypass[j] = LANES == 3 && j == 2 && pass_index == 3'(TURN_PASS);
  end

  always_comb begin
    saturation_sum = '0;
    for (int j = 0; j < LANES; j++) begin
      if (result_valid[j]) begin
        saturation_sum = saturation_sum + 6'(lane_saturated[j][0]) + 6'(lane_saturated[j][1])
                         + 6'(lane_saturated[j][2]) + 6'(lane_saturated[j][3]);
      end
    end
  end

  assign saturations = saturation_sum;

  // Received turn words go to the word that the same slot read at the same index
  logic [2:0] receive_slot;
  logic [9:0] receive_position;
  logic       receive_read;
  logic       receive_busy;

  assign receive_slot = bank_id - turn_head_source;
  assign receive_position = {receive_slot, received[6:0]};
  assign receiving = turn_pass && (state == RUN || state == TURN_WAIT);
  assign receive_read = receiving && {1'b0, receive_position} < read_position;
  // A received word takes its SRAM ahead of the read, which then waits a cycle. The wait shifts this bank's reads
  // against the arriving words until their SRAMs differ, where the link would otherwise stall the partner too.
  assign receive_busy = write_issue && write_location[1:0] == receive_location[1:0];
  assign receive_issue = turn_head_valid && receive_read && !receive_busy;
  assign read_hold = receive_issue && running && !read_position[10] && read_location[1:0] == receive_location[1:0];

  stream_map u_receive_map (
    .pass_index (3'(TURN_PASS)),
    .position   (receive_position),
    .bank_id    (bank_id),
    .word       (),
    .location   (receive_location)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || start_transform) begin
      received <= '0;
    end else if (receive_issue) begin
      received <= received + 10'd1;
    end
  end

  // Pass sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      pass_index <= '0;
      last_job <= 1'b0;
    end else if (start_transform) begin
      state <= RUN;
      pass_index <= '0;
      last_job <= 1'b0;
    end else if (start_last) begin
      state <= RUN;
      pass_index <= 3'(PASSES - 1);
      last_job <= 1'b1;
    end else if (state == RUN && write_valid && write_position == 12'sd1023 && turn_pass && received != 10'd896) begin
      state <= TURN_WAIT;
    end else if (pass_end) begin
      if (last_job || pass_index == 3'(PASSES - 2)) begin
        state <= IDLE;
      end else begin
        state <= RUN;
        pass_index <= pass_index + 3'd1;
      end
    end
  end

  assign done = pass_end && (last_job || pass_index == 3'(PASSES - 2));

endmodule
