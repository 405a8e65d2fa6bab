// Rebuild sequencing: walks the bank's 256 samples in output order, hands each lane one path a cycle, sums the
// lanes' terms over the paths of a sample, saturates the sum and pairs samples into output words.
module rebuild_control
  import gyrfalcon_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  advance,
  input  logic                  start,
  input  logic [4:0]            paths,
  input  logic [2:0]            bank_id,
  output logic                  running,
  output logic [LANES-1:0][3:0] path_index,
  output logic [LANES-1:0]      term_valid,
  output logic [5:0]            antenna,
  output logic [4:0]            subband,
  input  logic [LANES-1:0][19:0] term_i,
  input  logic [LANES-1:0][19:0] term_q,
  output logic                  word_valid,
  output logic [63:0]           word,
  output logic [1:0]            saturations,
  output logic                  done
);

  // Term pipeline depth from the sample counters to the lanes' term registers
  localparam int TERM_DEPTH = 9;

  logic [3:0] cycles_per_sample;
  logic [3:0] cycle;
  logic [2:0] antenna_count;
  logic [4:0] subband_count;
  logic       generating;
  logic       last_cycle;
  logic       last_sample;

  // Paths a lane handles for each sample, at least one cycle
  logic [4:0] paths_rounded;

  assign paths_rounded = paths + 5'(LANES - 1);
  assign last_cycle = cycle == cycles_per_sample - 4'd1;
  assign last_sample = antenna_count == 3'd7 && subband_count == 5'd31;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      generating <= 1'b0;
      cycles_per_sample <= 4'd1;
      cycle <= '0;
      antenna_count <= '0;
      subband_count <= '0;
    end else if (start) begin
      generating <= 1'b1;
      cycles_per_sample <= (paths == 5'd0) ? 4'd1 : 4'(paths_rounded / 5'(LANES));
      cycle <= '0;
      antenna_count <= '0;
      subband_count <= '0;
    end else if (advance && generating) begin
      if (last_cycle) begin
        cycle <= '0;
        antenna_count <= antenna_count + 3'd1;
        if (antenna_count == 3'd7) begin
          subband_count <= subband_count + 5'd1;
        end
        if (last_sample) begin
          generating <= 1'b0;
        end
      end else begin
        cycle <= cycle + 4'd1;
      end
    end
  end

  // Path of each lane
  for (genvar l = 0; l < LANES; l++) begin : g_path
    logic [5:0] path_number;

    assign path_number = 6'(cycle) * 6'(LANES) + 6'(l);
    assign path_index[l] = path_number[3:0];
    assign term_valid[l] = generating && path_number < {1'b0, paths};
  end

  assign antenna = {bank_id, antenna_count};
  assign subband = subband_count;

  // Sample flags along the term pipeline
  logic [TERM_DEPTH-1:0] flag_valid;
  logic [TERM_DEPTH-1:0] flag_first;
  logic [TERM_DEPTH-1:0] flag_last;
  logic [TERM_DEPTH-1:0] flag_odd;
  logic [TERM_DEPTH-1:0] flag_final;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_valid <= '0;
    end else if (advance) begin
      flag_valid <= {flag_valid[TERM_DEPTH-2:0], generating};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      flag_first <= {flag_first[TERM_DEPTH-2:0], cycle == 4'd0};
      flag_last <= {flag_last[TERM_DEPTH-2:0], last_cycle};
      flag_odd <= {flag_odd[TERM_DEPTH-2:0], antenna_count[0]};
      flag_final <= {flag_final[TERM_DEPTH-2:0], last_sample};
    end
  end

  // Sum of the lanes' terms
  logic signed [23:0] lane_sum;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + 24'(signed'(term_i[l]));
    end
  end

  logic signed [23:0] lane_sum_q;

  always_comb begin
    lane_sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_q = lane_sum_q + 24'(signed'(term_q[l]));
    end
  end

  // Accumulation over the paths of a sample
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic               total_valid;
  logic               total_odd;
  logic               total_final;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid <= 1'b0;
    end else if (advance) begin
      total_valid <= flag_valid[TERM_DEPTH-1] && flag_last[TERM_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && flag_valid[TERM_DEPTH-1]) begin
      total_i <= (flag_first[TERM_DEPTH-1] ? 24'sd0 : total_i) + lane_sum;
      total_q <= (flag_first[TERM_DEPTH-1] ? 24'sd0 : total_q) + lane_sum_q;
      total_odd <= flag_odd[TERM_DEPTH-1];
      total_final <= flag_final[TERM_DEPTH-1];
    end
  end

  // Saturated sample
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_i_saturated;
  logic        sample_q_saturated;

  always_comb begin
    sample_i_saturated = total_i > 24'sd32767 || total_i < -24'sd32768;
    sample_q_saturated = total_q > 24'sd32767 || total_q < -24'sd32768;
    if (total_i > 24'sd32767) begin
      sample_i = 16'h7FFF;
    end else if (total_i < -24'sd32768) begin
      sample_i = 16'h8000;
    end else begin
      sample_i = total_i[15:0];
    end
    if (total_q > 24'sd32767) begin
      sample_q = 16'h7FFF;
    end else if (total_q < -24'sd32768) begin
      sample_q = 16'h8000;
    end else begin
      sample_q = total_q[15:0];
    end
  end

  // Pairs of antennas into words
  logic [31:0] even_sample;
  logic        sample_valid;
  logic        sample_odd;
  logic        sample_final;
  logic [31:0] odd_sample;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && total_valid) begin
      sample_odd <= total_odd;
      sample_final <= total_final;
      if (total_odd) begin
        odd_sample <= {sample_q, sample_i};
      end else begin
        even_sample <= {sample_q, sample_i};
      end
    end
  end

  assign saturations = (advance && total_valid) ? {sample_q_saturated, sample_i_saturated} : 2'd0;
  assign word_valid = advance && sample_valid && sample_odd;
  assign word = {odd_sample, even_sample};
  assign done = word_valid && sample_final;
  assign running = generating || (|flag_valid) || total_valid || sample_valid;

endmodule
