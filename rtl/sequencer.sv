// Job sequencer. It tracks the two grid buffers and runs the lane jobs one at a time in the order their grids
// arrived: a transform (passes 1 to 6, then the last pass once the previous extraction has ended) and a rebuild
// (the frozen page's paths, then OP_REBUILD). Commands go to every bank through port 8, and the banks' status
// words close each step.
module sequencer
  import gyrfalcon_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        filling,
  input  logic        grid_buffer,
  input  logic        grid_done,
  output logic        buffer_available,
  output logic        free_buffer,

  input  logic        status_valid,
  input  logic [3:0]  status_code,
  input  logic [2:0]  status_bank,

  output logic        command_valid,
  output logic [63:0] command_data,
  output logic [2:0]  command_dest,
  input  logic        command_stop,

  output logic        refine_start,
  input  logic        refine_done,
  input  logic        refine_busy,
  input  logic        long_extraction,
  input  logic [4:0]  frozen_paths,
  input  logic [15:0] frozen_target_slot,
  input  logic        frozen_page,
  output logic        path_active,
  output logic [3:0]  path_index,
  input  logic [31:0] path_geometry,
  input  logic [17:0] path_amplitude_i,
  input  logic [17:0] path_amplitude_q,

  input  logic        egress_busy,
  input  logic        prediction_done,

  output logic [4:0]  status,
  output logic [31:0] transform_cycles,
  output logic [31:0] grids,
  output logic [31:0] predictions
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FULL,
    BUFFER_TRANSFORMING,
    BUFFER_SEARCHED
  } buffer_state_t;

  typedef enum logic [2:0] {
    LANES_IDLE,
    LANES_PASSES,
    LANES_WAIT_LAST,
    LANES_LAST_PASS,
    LANES_REBUILD
  } lane_job_t;

  typedef enum logic [1:0] {
    REBUILD_NONE,
    REBUILD_PATHS,
    REBUILD_READY
  } rebuild_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_BROADCAST,
    SEND_PATH_LOAD,
    SEND_PATH
  } send_state_t;

  buffer_state_t  buffer_state [2];
  lane_job_t      lane_job;
  logic           job_buffer;
  rebuild_state_t rebuild_state;
  logic           refine_active;
  logic           refine_buffer;
  logic [7:0]     reported;
  logic [3:0]     expected_status;
  logic           all_reported;
  logic           transform_running;
  logic [31:0]    transform_count;

  send_state_t    send_state;
  logic [63:0]    broadcast_word;
  logic [2:0]     send_bank;
  logic           send_amplitude;
  logic [3:0]     send_path;
  logic [4:0]     send_paths;
  logic [31:0]    held_geometry;
  logic [17:0]    held_amplitude_i;
  logic [17:0]    held_amplitude_q;
  logic           word_taken;
  logic           last_bank;

  logic           other_searched;
  logic           start_last_pass;
  logic           start_paths;
  logic           start_rebuild;
  logic           start_transform;
  logic           searched_any;
  logic           transform_hold;
  logic           transform_buffer;
  logic           newest_full;
  logic           both_full;
  logic           paths_sent;
  logic           transform_end;

  logic           broadcast_enable;
  logic           broadcast_clk;
  logic           path_enable;
  logic           path_clk;
  logic           count_enable;
  logic           count_clk;

  // Buffer choice for the ingest
  assign buffer_available = (buffer_state[0] == BUFFER_FREE) || (buffer_state[1] == BUFFER_FREE);
  assign free_buffer = (buffer_state[0] != BUFFER_FREE);

  // Job status from the banks
  always_comb begin
    case (lane_job)
      LANES_PASSES: expected_status = STATUS_PASSES_DONE;
      LANES_LAST_PASS: expected_status = STATUS_TRANSFORM_DONE;
      LANES_REBUILD: expected_status = STATUS_REBUILD_DONE;
      default: expected_status = 4'h0;
    endcase
  end

  assign all_reported = &reported;
  assign transform_end = (lane_job == LANES_LAST_PASS) && all_reported;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reported <= '0;
    end else if (all_reported) begin
      reported <= '0;
    end else if (status_valid && status_code == expected_status) begin
      reported[status_bank] <= 1'b1;
    end
  end

  // Next command
  // One decision a cycle while the command port is idle. A rebuild waits for the transform job that holds the
  // lanes, and a new transform waits for a pending rebuild, which always belongs to the older grid.
  assign other_searched = (buffer_state[!job_buffer] == BUFFER_SEARCHED);
  // With both buffers full, the one filled first goes first
  assign both_full = (buffer_state[0] == BUFFER_FULL) && (buffer_state[1] == BUFFER_FULL);
  assign transform_buffer = both_full ? !newest_full : (buffer_state[0] != BUFFER_FULL);

  assign start_last_pass = (send_state == SEND_IDLE) && (lane_job == LANES_WAIT_LAST) && !other_searched;
  assign start_paths = (send_state == SEND_IDLE) && !start_last_pass && (rebuild_state == REBUILD_PATHS)
                    && (lane_job != LANES_REBUILD);
  assign start_rebuild = (send_state == SEND_IDLE) && (lane_job == LANES_IDLE) && (rebuild_state == REBUILD_READY);
  assign start_transform = (send_state == SEND_IDLE) && (lane_job == LANES_IDLE) && (rebuild_state == REBUILD_NONE)
                        && (buffer_state[transform_buffer] == BUFFER_FULL) && !transform_hold;

  // A transform beside a long extraction would wait for it before its last pass, inside TRANSFORM_CYCLES. It
  // starts instead once the extraction has at most TRANSFORM_HOLD_PATHS paths to go, and the hold also covers
  // the cycles from the last pass's end until the refine engine has taken its limit.
  assign searched_any = (buffer_state[0] == BUFFER_SEARCHED) || (buffer_state[1] == BUFFER_SEARCHED);
  assign transform_hold = searched_any && (!refine_active || refine_start || long_extraction);

  // Lane jobs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_job <= LANES_IDLE;
      job_buffer <= 1'b0;
    end else begin
      case (lane_job)
        LANES_IDLE: begin
          if (start_transform) begin
            lane_job <= LANES_PASSES;
            job_buffer <= transform_buffer;
          end else if (start_rebuild) begin
            lane_job <= LANES_REBUILD;
          end
        end
        LANES_PASSES: begin
          if (all_reported) begin
            lane_job <= LANES_WAIT_LAST;
          end
        end
        LANES_WAIT_LAST: begin
          if (start_last_pass) begin
            lane_job <= LANES_LAST_PASS;
          end
        end
        LANES_LAST_PASS: begin
          if (all_reported) begin
            lane_job <= LANES_IDLE;
          end
        end
        LANES_REBUILD: begin
          if (all_reported) begin
            lane_job <= LANES_IDLE;
          end
        end
        default: begin
          lane_job <= LANES_IDLE;
        end
      endcase
    end
  end

  // Buffer states
  // A buffer is filled while free and the ingest holds it. It is free again once its grid's extraction ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      newest_full <= 1'b0;
    end else begin
      if (grid_done) begin
        buffer_state[grid_buffer] <= BUFFER_FULL;
        newest_full <= grid_buffer;
      end
      if (start_transform) begin
        buffer_state[transform_buffer] <= BUFFER_TRANSFORMING;
      end
      if (transform_end) begin
        buffer_state[job_buffer] <= BUFFER_SEARCHED;
      end
      if (refine_done && refine_active) begin
        buffer_state[refine_buffer] <= BUFFER_FREE;
      end
    end
  end

  // Extraction
  // An extraction starts only once the previous page's paths have been sent, because its end freezes the other
  // page in its place.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refine_active <= 1'b0;
      refine_buffer <= 1'b0;
      refine_start <= 1'b0;
      rebuild_state <= REBUILD_NONE;
    end else begin
      refine_start <= 1'b0;
      if (!refine_active && !refine_start && rebuild_state == REBUILD_NONE) begin
        if (buffer_state[0] == BUFFER_SEARCHED || buffer_state[1] == BUFFER_SEARCHED) begin
          refine_active <= 1'b1;
          refine_buffer <= (buffer_state[0] != BUFFER_SEARCHED);
          refine_start <= 1'b1;
        end
      end
      if (refine_active && refine_done) begin
        refine_active <= 1'b0;
        rebuild_state <= REBUILD_PATHS;
      end
      if (paths_sent) begin
        rebuild_state <= REBUILD_READY;
      end
      if (start_rebuild) begin
        rebuild_state <= REBUILD_NONE;
      end
    end
  end

  // Command port
  // Broadcasts go to banks 0 to 7 in turn. Paths go as a geometry word and an amplitude word to every bank, path
  // by path, from a copy of the frozen page's entry taken one cycle after its index is set.
  assign word_taken = command_valid && !command_stop;
  assign last_bank = (send_bank == 3'd7);
  assign paths_sent = (send_state == SEND_PATH && word_taken && last_bank && send_amplitude
                       && (5'(send_path) + 5'd1 == send_paths))
                   || (start_paths && frozen_paths == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_state <= SEND_IDLE;
      command_valid <= 1'b0;
      send_bank <= '0;
      send_path <= '0;
      send_amplitude <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          send_bank <= '0;
          send_path <= '0;
          send_amplitude <= 1'b0;
          if (start_last_pass || start_rebuild || start_transform) begin
            send_state <= SEND_BROADCAST;
            command_valid <= 1'b1;
          end else if (start_paths && frozen_paths != '0) begin
            send_state <= SEND_PATH_LOAD;
          end
        end
        SEND_BROADCAST: begin
          if (word_taken) begin
            send_bank <= send_bank + 3'd1;
            if (last_bank) begin
              send_state <= SEND_IDLE;
              command_valid <= 1'b0;
            end
          end
        end
        SEND_PATH_LOAD: begin
          send_state <= SEND_PATH;
          command_valid <= 1'b1;
        end
        SEND_PATH: begin
          if (word_taken) begin
            send_bank <= send_bank + 3'd1;
            if (last_bank) begin
              send_amplitude <= !send_amplitude;
              if (send_amplitude) begin
                send_path <= send_path + 4'd1;
                command_valid <= 1'b0;
                if (5'(send_path) + 5'd1 == send_paths) begin
                  send_state <= SEND_IDLE;
                end else begin
                  send_state <= SEND_PATH_LOAD;
                end
              end
            end
          end
        end
        default: begin
          send_state <= SEND_IDLE;
          command_valid <= 1'b0;
        end
      endcase
    end
  end

  // Command word gates
  // start_transform waits on the refine engine's hold, which is too deep for a gate's enable, so the broadcast
  // gate opens in every cycle in which one of the three broadcasts could start. The path words load only while
  // the paths are being sent.
  assign broadcast_enable = (send_state == SEND_IDLE)
                         && ((lane_job == LANES_WAIT_LAST)
                          || ((lane_job == LANES_IDLE)
                           && ((rebuild_state == REBUILD_READY)
                            || (buffer_state[0] == BUFFER_FULL)
                            || (buffer_state[1] == BUFFER_FULL))));
  assign path_enable = (rebuild_state == REBUILD_PATHS);

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  clock_gate u_path_gate (
    .clk         (clk),
    .enable      (path_enable),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  // Command words
  always_ff @(posedge broadcast_clk) begin
    if (start_last_pass) begin
      broadcast_word <= {OP_LAST_PASS, 59'd0, job_buffer};
    end else if (start_rebuild) begin
      broadcast_word <= {OP_REBUILD, 39'd0, frozen_paths, frozen_target_slot};
    end else if (start_transform) begin
      broadcast_word <= {OP_TRANSFORM, 59'd0, transform_buffer};
    end
  end

  always_ff @(posedge path_clk) begin
    if (start_paths) begin
      send_paths <= frozen_paths;
    end
    if (send_state == SEND_PATH_LOAD) begin
      held_geometry <= path_geometry;
      held_amplitude_i <= path_amplitude_i;
      held_amplitude_q <= path_amplitude_q;
    end
  end

  assign path_active = (send_state == SEND_PATH_LOAD);
  assign path_index = send_path;
  assign command_dest = send_bank;

  always_comb begin
    if (send_state == SEND_BROADCAST) begin
      command_data = broadcast_word;
    end else if (send_amplitude) begin
      command_data = {OP_PATH_AMPLITUDE, send_path, 20'd0, held_amplitude_q, held_amplitude_i};
    end else begin
      command_data = {OP_PATH_GEOMETRY, send_path, 24'd0, held_geometry};
    end
  end

  // Command word gate check
  always_ff @(posedge clk) begin : command_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (broadcast_enable || !(start_last_pass || start_rebuild || start_transform))
      else $error("broadcast word loaded while the broadcast gate is closed");
      assert (path_enable || !(start_paths || send_state == SEND_PATH_LOAD))
      else $error("path words loaded while the path gate is closed");
      assert (!(broadcast_enable && buffer_state[0] != BUFFER_FULL && buffer_state[1] != BUFFER_FULL
                && rebuild_state != REBUILD_READY && lane_job != LANES_WAIT_LAST))
      else $error("broadcast gate open with no broadcast due");
    end
  end

  // Transform length
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transform_running <= 1'b0;
      transform_count <= '0;
    end else begin
      if (start_transform) begin
        transform_running <= 1'b1;
        transform_count <= 32'd1;
      end else if (transform_running) begin
        transform_count <= transform_count + 32'd1;
      end
      if (transform_end) begin
        transform_running <= 1'b0;
      end
    end
  end

  // Register counters
  // The gate opens in reset and in the cycles of their three events.
  assign count_enable = !reset_n || transform_end || grid_done || prediction_done;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      transform_cycles <= '0;
      grids <= '0;
      predictions <= '0;
    end else begin
      if (transform_end) begin
        transform_cycles <= transform_count;
      end
      if (grid_done) begin
        grids <= grids + 32'd1;
      end
      if (prediction_done) begin
        predictions <= predictions + 32'd1;
      end
    end
  end

  // Status bits: filling, transforming, extracting, rebuilding, frozen page
  assign status[0] = filling;
  assign status[1] = (lane_job == LANES_PASSES) || (lane_job == LANES_WAIT_LAST) || (lane_job == LANES_LAST_PASS);
  assign status[2] = refine_active || refine_busy;
  assign status[3] = (lane_job == LANES_REBUILD) || (rebuild_state != REBUILD_NONE) || egress_busy;
  assign status[4] = frozen_page;

endmodule
