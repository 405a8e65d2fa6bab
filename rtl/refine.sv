// Refine engine: extracts up to 16 paths from the transformed grid, one at a time. For each path it waits for
// all eight banks' peak reports, picks the global peak, reads its 3 x 3 x 3 neighbourhood, estimates the
// offsets and the amplitude, writes the cancelled samples back and asks the written banks for new reports.
// The path entries go into the working page of the path table, which is frozen when the extraction ends.
// The control state and valid bits run on the free clock, and every data register group sits behind a clock
// gate that is closed while the engine is idle and no report or response arrives.
module refine
  import gyrfalcon_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [4:0]  paths,
  input  logic [15:0] target_slot,
  output logic        done,

  output logic        request_valid,
  output logic [63:0] request_data,
  output logic [1:0]  request_kind,
  output logic [3:0]  request_dest,
  input  logic        request_stop,

  input  logic        response_valid,
  input  logic [63:0] response_data,
  input  logic [1:0]  response_kind,
  input  logic [3:0]  response_src,

  input  logic [3:0]  path_index,
  output logic [31:0] path_geometry,
  output logic [17:0] path_amplitude_i,
  output logic [17:0] path_amplitude_q,
  output logic [4:0]  frozen_paths,
  output logic [15:0] frozen_target_slot,
  output logic        frozen_page,

  output logic [1:0]  saturations,
  output logic        busy,
  output logic        long_extraction
);

  localparam int NEIGHBOURS = 27;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;

  localparam logic [1:0] SEND_ADDRESS = 2'd0;
  localparam logic [1:0] SEND_DATA = 2'd1;
  localparam logic [1:0] SEND_REPORT = 2'd2;
  localparam logic [1:0] SEND_FINISHED = 2'd3;

  logic [1:0]             state;
  logic [4:0]             path_limit;
  logic [15:0]            extraction_target_slot;
  logic [4:0]             path_count;
  logic                   reports_complete;
  logic                   pick;
  logic                   finish;
  logic                   extraction_clk;

  logic                   report_valid;
  logic                   read_response;
  logic                   all_fresh;
  logic [13:0]            winner_bin;
  logic [13:0]            first_bin;
  logic [7:0]             clear;

  logic [2:0][4:0]        near_delay;
  logic [2:0][5:0]        near_angle;
  logic [2:0][2:0]        near_doppler;
  logic [2:0]             delay_match;
  logic [2:0]             angle_match;
  logic [2:0]             doppler_match;
  logic                   neighbour_clk;

  logic [26:0][31:0]      samples;
  logic [26:0]            sample_valid;
  logic [26:0]            cancelled;
  logic [26:0]            response_hit;
  logic                   sample_enable;
  logic                   sample_clk;

  logic                   word_valid;
  logic [63:0]            word_data;
  logic [1:0]             word_kind;
  logic [3:0]             word_dest;
  logic                   word_accepted;
  logic                   word_free;
  logic                   word_enable;
  logic                   word_clk;

  logic [4:0]             read_index;
  logic [3:0]             reserved;
  logic                   read_load;
  logic [13:0]            read_bin;

  logic                   sending;
  logic [1:0]             send_phase;
  logic [4:0]             send_position;
  logic [2:0]             report_bank;
  logic [13:0]            send_bin;
  logic                   group_end;
  logic                   address_load;
  logic                   data_load;
  logic                   report_load;
  logic                   path_finished;

  logic                   entry_window;
  logic                   entry_valid;
  logic [2:0][6:0]        offset;
  logic signed [17:0]     amplitude_i;
  logic signed [17:0]     amplitude_q;
  logic                   cancel_valid;
  logic [4:0]             cancel_position;
  logic [31:0]            cancel_sample;
  logic [10:0]            entry_delay;
  logic [11:0]            entry_angle;
  logic [8:0]             entry_doppler;

  // Bin of a neighbour position 9 md + 3 mg + mv, each offset from 0 to 2 standing for -1 to +1
  function automatic logic [13:0] neighbour_bin(input logic [2:0][4:0] delay, input logic [2:0][5:0] angle,
                                                input logic [2:0][2:0] doppler, input logic [4:0] position);
    logic [4:0] delay_offset;
    logic [4:0] angle_offset;
    logic [4:0] doppler_offset;
    delay_offset = position / 5'd9;
    angle_offset = (position / 5'd3) % 5'd3;
    doppler_offset = position % 5'd3;
    return {delay_offset == 5'd0 ? delay[0] : delay_offset == 5'd1 ? delay[1] : delay[2],
            angle_offset == 5'd0 ? angle[0] : angle_offset == 5'd1 ? angle[1] : angle[2],
            doppler_offset == 5'd0 ? doppler[0] : doppler_offset == 5'd1 ? doppler[1] : doppler[2]};
  endfunction

  // Flag at a position, zero past the 27th
  function automatic logic flag_at(input logic [26:0] flags, input logic [4:0] position);
    logic result;
    result = 1'b0;
    for (int p = 0; p < NEIGHBOURS; p++) begin
      result = result || (position == 5'(p) && flags[p]);
    end
    return result;
  endfunction

  // Stored sample at a position, zero past the 27th
  function automatic logic [31:0] sample_at(input logic [26:0][31:0] store, input logic [4:0] position);
    logic [31:0] result;
    result = '0;
    for (int p = 0; p < NEIGHBOURS; p++) begin
      result = result | (position == 5'(p) ? store[p] : 32'd0);
    end
    return result;
  endfunction

  // Read order: the estimator's seven samples first, starting with the two delay neighbours
  function automatic logic [4:0] read_position(input logic [4:0] index);
    case (index)
      5'd0: return 5'd4;
      5'd1: return 5'd22;
      5'd2: return 5'd13;
      5'd3: return 5'd10;
      5'd4: return 5'd16;
      5'd5: return 5'd12;
      5'd6: return 5'd14;
      5'd7: return 5'd0;
      5'd8: return 5'd1;
      5'd9: return 5'd2;
      5'd10: return 5'd3;
      5'd11: return 5'd5;
      5'd12: return 5'd6;
      5'd13: return 5'd7;
      5'd14: return 5'd8;
      5'd15: return 5'd9;
      5'd16: return 5'd11;
      5'd17: return 5'd15;
      5'd18: return 5'd17;
      5'd19: return 5'd18;
      5'd20: return 5'd19;
      5'd21: return 5'd20;
      5'd22: return 5'd21;
      5'd23: return 5'd23;
      5'd24: return 5'd24;
      5'd25: return 5'd25;
      default: return 5'd26;
    endcase
  endfunction

  // Extraction control
  assign reports_complete = state == STATE_WAIT && all_fresh;
  assign pick = reports_complete && path_count != path_limit;
  assign finish = reports_complete && path_count == path_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      path_count <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= finish;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WAIT;
            path_count <= 5'd0;
          end
        end
        STATE_WAIT: begin
          if (pick) begin
            state <= STATE_RUN;
          end else if (finish) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (path_finished) begin
            state <= STATE_WAIT;
            path_count <= path_count + 5'd1;
          end
        end
      endcase
    end
  end

  // Extraction parameters
  clock_gate u_extraction_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (extraction_clk)
  );

  always_ff @(posedge extraction_clk) begin
    if (state == STATE_IDLE && start) begin
      path_limit <= paths > 5'd16 ? 5'd16 : paths;
      extraction_target_slot <= target_slot;
    end
  end

  assign busy = state != STATE_IDLE;
  assign long_extraction = (state != STATE_IDLE)
                        && ({1'b0, path_count} + 6'(TRANSFORM_HOLD_PATHS) < {1'b0, path_limit});

  // Peak reports
  assign report_valid = response_valid && response_kind == KIND_CONTROL && response_data[63:60] == OP_PEAK;
  assign read_response = response_valid && response_kind == KIND_ACCESS;

  always_comb begin
    clear = {8{finish}};
    if (word_accepted && word_kind == KIND_CONTROL) begin
      clear[word_dest[2:0]] = 1'b1;
    end
  end

  refine_pick u_pick (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .report_valid (report_valid),
    .report_bank  (response_src[2:0]),
    .report_power (response_data[31:0]),
    .report_bin   (response_data[45:32]),
    .clear        (clear),
    .all_fresh    (all_fresh),
    .peak_bin     (winner_bin)
  );

  // Neighbour coordinates, wrapping at the grid edges
  clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (reports_complete),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    if (pick) begin
      near_delay <= {winner_bin[13:9] + 5'd1, winner_bin[13:9], winner_bin[13:9] - 5'd1};
      near_angle <= {winner_bin[8:3] + 6'd1, winner_bin[8:3], winner_bin[8:3] - 6'd1};
      near_doppler <= {winner_bin[2:0] + 3'd1, winner_bin[2:0], winner_bin[2:0] - 3'd1};
    end
  end

  // Sample store: read responses, found by their bin, and cancelled samples
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      delay_match[i] = response_data[45:41] == near_delay[i];
      angle_match[i] = response_data[40:35] == near_angle[i];
      doppler_match[i] = response_data[34:32] == near_doppler[i];
    end
    for (int p = 0; p < NEIGHBOURS; p++) begin
      response_hit[p] = read_response && delay_match[p / 9] && angle_match[(p / 3) % 3] && doppler_match[p % 3];
    end
  end

  // Stored samples change only with a response word or a cancelled sample
  assign sample_enable = response_valid || cancel_valid;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int p = 0; p < NEIGHBOURS; p++) begin
      if (response_hit[p]) begin
        samples[p] <= response_data[31:0];
      end else if (cancel_valid && cancel_position == 5'(p)) begin
        samples[p] <= cancel_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pick) begin
      sample_valid <= 27'd0;
      cancelled <= 27'd0;
    end else begin
      sample_valid <= sample_valid | response_hit;
      for (int p = 0; p < NEIGHBOURS; p++) begin
        if (cancel_valid && cancel_position == 5'(p)) begin
          cancelled[p] <= 1'b1;
        end
      end
    end
  end

  // Reads. A read holds one credit from its load until its response. The first, loaded at the pick, is the
  // neighbour below the peak in delay. The tag is the read index modulo 16, and a response is placed by its bin.
  assign first_bin = {winner_bin[13:9] - 5'd1, winner_bin[8:0]};
  assign word_accepted = word_valid && !request_stop;
  assign word_free = !word_valid || word_accepted;
  assign read_bin = neighbour_bin(near_delay, near_angle, near_doppler, read_position(read_index));
  assign read_load = state == STATE_RUN && read_index != 5'(NEIGHBOURS) && word_free
                     && (reserved != 4'(READ_CREDITS) || read_response);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= 5'd0;
      reserved <= 4'd0;
    end else if (pick) begin
      read_index <= 5'd1;
      reserved <= 4'd1;
    end else begin
      if (read_load) begin
        read_index <= read_index + 5'd1;
      end
      reserved <= reserved + 4'(read_load) - 4'(read_response);
    end
  end

  // Write-back: address word, data word, and a report request after the last write to each bank
  assign sending = state == STATE_RUN && read_index == 5'(NEIGHBOURS);
  assign send_bin = neighbour_bin(near_delay, near_angle, near_doppler, send_position);
  assign address_load = sending && send_phase == SEND_ADDRESS && flag_at(cancelled, send_position) && word_free;
  assign data_load = sending && send_phase == SEND_DATA && word_free;
  assign report_load = sending && send_phase == SEND_REPORT && word_free;

  always_comb begin
    case (send_position)
      5'd8: group_end = near_delay[0][4:2] != near_delay[1][4:2];
      5'd17: group_end = near_delay[2][4:2] != near_delay[1][4:2];
      5'd26: group_end = 1'b1;
      default: group_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pick) begin
      send_phase <= SEND_ADDRESS;
      send_position <= 5'd0;
    end else begin
      if (address_load) begin
        send_phase <= SEND_DATA;
      end else if (data_load) begin
        if (group_end) begin
          send_phase <= SEND_REPORT;
        end else begin
          send_phase <= SEND_ADDRESS;
          send_position <= send_position + 5'd1;
        end
      end else if (report_load) begin
        if (send_position == 5'd26) begin
          send_phase <= SEND_FINISHED;
        end else begin
          send_phase <= SEND_ADDRESS;
          send_position <= send_position + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge word_clk) begin
    if (data_load) begin
      report_bank <= send_bin[13:11];
    end
  end

  assign path_finished = word_accepted && send_phase == SEND_FINISHED;

  // Request word. The pick loads the first read, and every other load happens in the run state.
  assign word_enable = state == STATE_RUN || reports_complete;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else if (pick || read_load || address_load || data_load || report_load) begin
      word_valid <= 1'b1;
    end else if (word_accepted) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    if (pick) begin
      word_data <= {ACCESS_READ, 43'd0, 4'd0, 2'b00, first_bin};
      word_kind <= KIND_ACCESS;
      word_dest <= {1'b0, first_bin[13:11]};
    end else if (read_load) begin
      word_data <= {ACCESS_READ, 43'd0, read_index[3:0], 2'b00, read_bin};
      word_kind <= KIND_ACCESS;
      word_dest <= {1'b0, read_bin[13:11]};
    end else if (address_load) begin
      word_data <= {ACCESS_WRITE, 49'd0, send_bin};
      word_kind <= KIND_ACCESS;
      word_dest <= {1'b0, send_bin[13:11]};
    end else if (data_load) begin
      word_data <= {32'd0, sample_at(samples, send_position)};
      word_kind <= KIND_DATA;
    end else if (report_load) begin
      word_data <= {OP_REPORT, 60'd0};
      word_kind <= KIND_CONTROL;
      word_dest <= {1'b0, report_bank};
    end
  end

  assign request_valid = word_valid;
  assign request_data = word_data;
  assign request_kind = word_kind;
  assign request_dest = word_dest;

  // Estimate, amplitude and cancellation
  refine_datapath u_datapath (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .start           (pick),
    .samples         (samples),
    .sample_valid    (sample_valid),
    .entry_window    (entry_window),
    .entry_valid     (entry_valid),
    .offset          (offset),
    .amplitude_i     (amplitude_i),
    .amplitude_q     (amplitude_q),
    .cancel_valid    (cancel_valid),
    .cancel_position (cancel_position),
    .cancel_sample   (cancel_sample),
    .saturations     (saturations)
  );

  // Path entry: peak bin plus offset, Doppler wrapping into a signed 3.6 value
  assign entry_delay = {near_delay[1], 6'd0} + 11'($signed(offset[0]));
  assign entry_angle = {near_angle[1], 6'd0} + 12'($signed(offset[1]));
  assign entry_doppler = {near_doppler[1], 6'd0} + 9'($signed(offset[2]));

  path_table u_path_table (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .write_window       (entry_window),
    .write_enable       (entry_valid),
    .write_index        (path_count[3:0]),
    .write_geometry     ({entry_delay, entry_angle, entry_doppler}),
    .write_amplitude_i  (amplitude_i),
    .write_amplitude_q  (amplitude_q),
    .freeze_window      (reports_complete),
    .freeze             (finish),
    .freeze_paths       (path_limit),
    .freeze_target_slot (extraction_target_slot),
    .path_index         (path_index),
    .path_geometry      (path_geometry),
    .path_amplitude_i   (path_amplitude_i),
    .path_amplitude_q   (path_amplitude_q),
    .frozen_paths       (frozen_paths),
    .frozen_target_slot (frozen_target_slot),
    .frozen_page        (frozen_page)
  );

  // Clock gate enables
  // Every check reads the enable at the gate's pin, by hierarchical name. Idle means no extraction, no start and
  // no word at the port. The extraction and report gates are left out of the idle checks, as they open only with
  // start and with a response. Synthesis drops the check and its flags.
  always_ff @(posedge clk) begin : clock_gate_check
    static logic reset_seen = 1'b0;
    static logic idle;

    idle = reset_seen && !busy && !start && !response_valid;
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!(reset_seen && (|response_hit || cancel_valid) && !u_sample_gate.enable))
      else $error("sample store loaded with the sample gate closed");
      assert (!(reset_seen && pick && !u_neighbour_gate.enable))
      else $error("neighbour coordinates loaded with the neighbour gate closed");
      assert (!(reset_seen && (pick || read_load || address_load || data_load || report_load) && !u_word_gate.enable))
      else $error("request word loaded with the word gate closed");

      assert (!(idle && u_neighbour_gate.enable))
      else $error("neighbour gate open while idle");
      assert (!(idle && u_sample_gate.enable))
      else $error("sample gate open while idle");
      assert (!(idle && u_word_gate.enable))
      else $error("word gate open while idle");
      assert (!(idle && u_path_table.u_working_gate.enable))
      else $error("working page gate open while idle");
      assert (!(idle && u_path_table.u_frozen_gate.enable))
      else $error("frozen page gate open while idle");
      assert (!(idle && u_datapath.u_sequence_gate.enable))
      else $error("sequence gate open while idle");
      assert (!(idle && u_datapath.u_issue_gate.enable))
      else $error("issue gate open while idle");
      assert (!(idle && u_datapath.u_row_gate.enable))
      else $error("row gate open while idle");
      assert (!(idle && u_datapath.u_result_gate.enable))
      else $error("result gate open while idle");
      assert (!(idle && u_datapath.u_third_gate.enable))
      else $error("third term gate open while idle");
      assert (!(idle && u_datapath.u_estimator.u_first_gate.enable))
      else $error("estimator first stage gate open while idle");
      assert (!(idle && u_datapath.u_estimator.u_second_gate.enable))
      else $error("estimator second stage gate open while idle");
      assert (!(idle && u_datapath.u_estimator.u_third_gate.enable))
      else $error("estimator third stage gate open while idle");
      assert (!(idle && u_datapath.u_estimator.u_offset_gate.enable))
      else $error("offset gate open while idle");
      assert (!(idle && u_datapath.u_estimator.u_divider.u_step_gate.enable))
      else $error("divider step gate open while idle");
    end
  end

endmodule
