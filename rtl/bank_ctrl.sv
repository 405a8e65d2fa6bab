// Bank control: decodes commands from the xbi station, runs the lane jobs oldest first, keeps the rebuild credits
// and the saturation count, and fills the xbo station with read responses first, then status words and peak
// reports, then turn and rebuild words.
module bank_ctrl
  import gyrfalcon_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,

  // Commands at the xbi station head
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [63:0] head_data,
  output logic        head_accept,

  // Jobs
  output logic        start_transform,
  output logic        start_last,
  output logic        start_rebuild,
  output logic        job_buffer,
  output logic        searched_buffer,
  output logic [4:0]  rebuild_paths,
  output logic [15:0] rebuild_slot,
  input  logic        pass_running,
  input  logic        read_hold,
  input  logic        pass_done,
  input  logic        rebuild_running,
  input  logic        rebuild_done,
  input  logic        search_done,
  input  logic [5:0]  pass_saturations,
  input  logic [1:0]  rebuild_saturations,
  output logic        advance,
  output logic        advance_next,

  // Path store and peak search commands
  output logic        write_geometry,
  output logic        write_amplitude,
  output logic [3:0]  path_index,
  output logic [63:0] path_data,
  output logic        report_request,

  // Output words
  input  logic        turn_send,
  input  logic [2:0]  turn_destination,
  input  logic [63:0] turn_data,
  input  logic        rebuild_send,
  input  logic [63:0] rebuild_data,
  input  logic        response_valid,
  input  logic [49:0] response,
  input  logic        report_valid,
  input  logic [63:0] report_word,
  output logic        report_taken,
  output logic        send_valid,
  output logic [63:0] send_data,
  output logic [3:0]  send_dest,
  output logic [1:0]  send_kind,
  input  logic        send_stop,

  input  logic        peak_busy,
  input  logic        access_busy,
  output logic        busy
);

  localparam int OUTPUT_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    TRANSFORM,
    LAST,
    REBUILD,
    DRAIN,
    STATUS
  } state_t;

  localparam logic [1:0] JOB_TRANSFORM = 2'd0;
  localparam logic [1:0] JOB_LAST = 2'd1;
  localparam logic [1:0] JOB_REBUILD = 2'd2;

  // Command decode
  logic       command;
  logic [3:0] opcode;
  logic       job_command;
  logic       job_full;
  logic       job_empty;
  logic [1:0] job_count;
  logic [23:0] job_head;
  logic       job_pop;
  logic [1:0] job_kind;

  assign command = head_valid && head_kind == KIND_CONTROL;
  assign opcode = head_data[63:60];
  assign job_command = opcode == OP_TRANSFORM || opcode == OP_LAST_PASS || opcode == OP_REBUILD;
  assign job_full = job_count == 2'd2;
  assign head_accept = enable && ((command && !(job_command && job_full)) || (head_valid && head_kind == KIND_STATUS));

  always_comb begin
    case (opcode)
      OP_TRANSFORM: job_kind = JOB_TRANSFORM;
      OP_LAST_PASS: job_kind = JOB_LAST;
      default: job_kind = JOB_REBUILD;
    endcase
  end

  word_fifo #(
    .WIDTH (24),
    .DEPTH (2)
  ) u_jobs (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (head_accept && command && job_command),
    .push_data ({job_kind, head_data[0], head_data[20:0]}),
    .pop       (job_pop),
    .head      (job_head),
    .empty     (job_empty),
    .count     (job_count)
  );

  // Job queue check
  // The check starts at the first reset, since the bank's reset comes through a pipeline register and a run from a
  // random start may open with any queue state. Synthesis drops the check and its flag.
  always_ff @(posedge clk) begin : job_queue_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!(reset_seen && head_accept && command && job_command && job_count == 2'd2))
      else $error("job command taken while the job queue holds two jobs");
    end
  end

  assign write_geometry = head_accept && command && opcode == OP_PATH_GEOMETRY;
  assign write_amplitude = head_accept && command && opcode == OP_PATH_AMPLITUDE;
  assign path_index = head_data[59:56];
  assign path_data = head_data;
  assign report_request = head_accept && command && opcode == OP_REPORT;

  // Job sequence
  state_t      state;
  logic [3:0]  status_code;
  logic [31:0] saturation_count;
  logic        status_valid;
  logic        status_taken;
  logic        output_empty;

  assign job_pop = state == IDLE && !job_empty;
  assign start_transform = job_pop && job_head[23:22] == JOB_TRANSFORM;
  assign start_last = job_pop && job_head[23:22] == JOB_LAST;
  assign status_valid = state == STATUS;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      job_buffer <= 1'b0;
      searched_buffer <= 1'b0;
      status_code <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_transform) begin
            state <= TRANSFORM;
            job_buffer <= job_head[21];
          end else if (start_last) begin
            state <= LAST;
            job_buffer <= job_head[21];
            searched_buffer <= job_head[21];
          end else if (job_pop) begin
            state <= REBUILD;
          end
        end
        TRANSFORM: begin
          if (pass_done) begin
            state <= DRAIN;
            status_code <= STATUS_PASSES_DONE;
          end
        end
        LAST: begin
          if (search_done) begin
            state <= STATUS;
            status_code <= STATUS_TRANSFORM_DONE;
          end
        end
        REBUILD: begin
          if (rebuild_done) begin
            state <= DRAIN;
            status_code <= STATUS_REBUILD_DONE;
          end
        end
        DRAIN: begin
          if (output_empty) begin
            state <= STATUS;
          end
        end
        default: begin
          if (status_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The rebuild starts a cycle after its job, once K and the slot are held
  always_ff @(posedge clk) begin
    if (job_pop && job_head[23:22] == JOB_REBUILD) begin
      rebuild_paths <= job_head[20:16];
      rebuild_slot <= job_head[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_rebuild <= 1'b0;
    end else begin
      start_rebuild <= job_pop && job_head[23:22] == JOB_REBUILD;
    end
  end

  // Saturations of the job, sent with its status
  always_ff @(posedge clk) begin
    if (!reset_n || job_pop) begin
      saturation_count <= '0;
    end else begin
      saturation_count <= saturation_count + 32'(pass_saturations) + 32'(rebuild_saturations[0])
                          + 32'(rebuild_saturations[1]);
    end
  end

  // Lanes advance while the output queue has room for the word of this cycle and of the next
  logic [2:0] output_count;

  assign advance_next = (pass_running || rebuild_running) && output_count <= 3'(OUTPUT_DEPTH - 2) && !read_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // Turn and rebuild words
  logic [67:0] output_head;
  logic        output_pop;
  logic        output_spine;
  logic [7:0]  credits;

  word_fifo #(
    .WIDTH (68),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (turn_send || rebuild_send),
    .push_data (rebuild_send ? {SPINE_PORT, rebuild_data} : {1'b0, turn_destination, turn_data}),
    .pop       (output_pop),
    .head      (output_head),
    .empty     (output_empty),
    .count     (output_count)
  );

  assign output_spine = output_head[67];

  // Read responses wait here while the xbo station is full
  logic [49:0] queue_head;
  logic        queue_empty;
  logic        queue_pop;
  logic        queue_push;

  word_fifo #(
    .WIDTH (50),
    .DEPTH (READ_CREDITS)
  ) u_responses (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (queue_push),
    .push_data (response),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     ()
  );

  // xbo priority
  logic        can_send;
  logic        send_direct;
  logic        send_message;
  logic        send_output;
  logic [49:0] response_word;

  assign can_send = enable && !send_stop;
  assign send_direct = can_send && response_valid && queue_empty;
  assign queue_pop = can_send && !queue_empty;
  assign queue_push = response_valid && !send_direct;
  assign send_message = can_send && !response_valid && queue_empty && (status_valid || report_valid);
  assign status_taken = send_message && status_valid;
  assign report_taken = send_message && !status_valid;
  assign send_output = can_send && !response_valid && queue_empty && !status_valid && !report_valid && !output_empty
                       && (!output_spine || credits != 8'd0);
  assign output_pop = send_output;
  assign response_word = queue_empty ? response : queue_head;

  always_comb begin
    send_valid = send_direct || queue_pop || send_message || send_output;
    send_dest = SPINE_PORT;
    if (send_direct || queue_pop) begin
      send_kind = KIND_ACCESS;
      send_data = {12'd0, response_word[49:46], 2'd0, response_word[45:32], response_word[31:0]};
    end else if (status_valid) begin
      send_kind = KIND_STATUS;
      send_data = {status_code, 28'd0, saturation_count};
    end else if (report_valid) begin
      send_kind = KIND_CONTROL;
      send_data = report_word;
    end else begin
      send_kind = KIND_DATA;
      send_data = output_head[63:0];
      send_dest = output_head[67:64];
    end
  end

  // Rebuild credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= '0;
    end else begin
      credits <= credits + ((head_accept && command && opcode == OP_CREDIT) ? 8'(head_data[3:0]) : 8'd0)
                 - ((send_output && output_spine) ? 8'd1 : 8'd0);
    end
  end

  assign busy = state != IDLE || !job_empty || !queue_empty || !output_empty || peak_busy || access_busy
                || response_valid;

endmodule
