// Peak search over the searched buffer. As the last pass writes, the power of each sample is compared within its
// block of 16 words, and each block's best bin enters a 64-entry ring that rotates one block a step. After
// cancellation writes a report request walks the ring once, reads the written blocks again at eight samples a
// cycle, and reports the best bin of the bank (ties to the smaller bin).
module peak_search
  import gyrfalcon_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [2:0]           bank_id,

  // Last pass writes
  input  logic                 pass_start,
  input  logic                 feed_valid,
  input  logic [9:0]           feed_word,
  input  logic [63:0]          feed_data,

  // Rescan after cancellation
  input  logic                 report_request,
  input  logic                 written,
  input  logic [5:0]           written_block,
  input  logic                 rescan_grant,
  output logic                 rescan_issue,
  output logic [7:0]           rescan_address,
  input  logic [3:0][63:0]     rescan_data,

  // Report
  output logic                 report_valid,
  output logic [63:0]          report_word,
  input  logic                 report_taken,
  output logic                 search_done,
  output logic                 busy
);

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    SCAN,
    RESCAN_READ,
    RESCAN_WAIT,
    REPORT
  } state_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] power;
    logic [10:0] bin_inverted;
  } key_t;

  // The valid bit decides before the power is compared, because an invalid key carries whatever its sample
  // register last took, such as the output of an SRAM that was not read
  function automatic key_t better(input key_t a, input key_t b);
    return (a.valid && (!b.valid || {a.power, a.bin_inverted} > {b.power, b.bin_inverted})) ? a : b;
  endfunction

  state_t      state;
  logic [5:0]  block_index;
  logic [1:0]  rescan_cycle;
  logic        rescan_sent;
  logic [1:0]  rescan_sent_cycle;
  logic        rescan_loading;
  logic [1:0]  rescan_loading_cycle;
  logic [63:0] dirty;
  logic        request_pending;

  // Sample capture
  logic [7:0][31:0] sample;
  logic [7:0][10:0] sample_bin;
  logic [7:0]       sample_valid;
  logic             sample_first;
  logic             sample_last;
  logic             sample_any;

  logic [7:0][10:0] feed_bin;

  for (genvar k = 0; k < 8; k++) begin : g_bin
    logic [9:0] word;
    logic       half;

    assign word = (k < 2) && (state == PASS) ? feed_word : {block_index, rescan_loading_cycle, 2'(k / 2)};
    assign half = (k % 2) == 1;

    word_bin u_word_bin (
      .word (word),
      .half (half),
      .bin  (feed_bin[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= '0;
      sample_any <= 1'b0;
    end else if (state == PASS) begin
      sample_valid <= {6'd0, feed_valid, feed_valid};
      sample_any <= feed_valid;
    end else begin
      sample_valid <= {8{rescan_loading}};
      sample_any <= rescan_loading;
    end
  end

  always_ff @(posedge clk) begin
    sample_bin <= feed_bin;
    if (state == PASS) begin
      sample[0] <= feed_data[31:0];
      sample[1] <= feed_data[63:32];
      sample_first <= feed_word[3:0] == 4'd0;
      sample_last <= feed_word[3:0] == 4'd15;
    end else begin
      for (int k = 0; k < 8; k++) begin
        sample[k] <= k[0] ? rescan_data[k/2][63:32] : rescan_data[k/2][31:0];
      end
      sample_first <= rescan_loading_cycle == 2'd0;
      sample_last <= rescan_loading_cycle == 2'd3;
    end
  end

  // Power of each sample
  key_t [7:0] power_key;
  logic       power_any;
  logic       power_first;
  logic       power_last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      power_key[k].valid <= sample_valid[k];
      power_key[k].power <= 32'($signed(sample[k][15:0]) * $signed(sample[k][15:0]))
                            + 32'($signed(sample[k][31:16]) * $signed(sample[k][31:16]));
      power_key[k].bin_inverted <= ~sample_bin[k];
    end
    power_any <= sample_any && reset_n;
    power_first <= sample_first;
    power_last <= sample_last;
  end

  // Comparison tree
  key_t [3:0] quarter_key;
  key_t [1:0] half_key;
  key_t       cycle_key;
  logic [2:0] tree_any;
  logic [2:0] tree_first;
  logic [2:0] tree_last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      quarter_key[k] <= better(power_key[2*k], power_key[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      half_key[k] <= better(quarter_key[2*k], quarter_key[2*k+1]);
    end
    cycle_key <= better(half_key[0], half_key[1]);
    tree_any <= {tree_any[1:0], power_any && reset_n};
    tree_first <= {tree_first[1:0], power_first};
    tree_last <= {tree_last[1:0], power_last};
  end

  // Best of the block
  key_t block_key;
  key_t block_best;
  logic block_done;

  assign block_best = tree_first[2] ? cycle_key : better(block_key, cycle_key);

  always_ff @(posedge clk) begin
    if (tree_any[2]) begin
      block_key <= block_best;
    end
    block_done <= reset_n && tree_any[2] && tree_last[2];
  end

  // Ring of block maxima, rotated through its own clock gate
  key_t ring [64];
  key_t ring_in;
  logic rotate;
  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 63; i++) begin
      ring[i] <= ring[i+1];
    end
    ring[63] <= ring_in;
  end

  // Bank maximum
  key_t best;
  logic clear_best;

  always_ff @(posedge clk) begin
    if (!reset_n || clear_best) begin
      best <= '0;
    end else if (rotate) begin
      best <= better(best, ring_in);
    end
  end

  // Sequence
  logic scan_skip;

  assign scan_skip = state == SCAN && !dirty[block_index];
  assign rotate = (state == PASS && block_done) || scan_skip || (state == RESCAN_WAIT && block_done);
  assign ring_in = scan_skip ? ring[0] : block_key;
  assign clear_best = pass_start || (state == IDLE && request_pending);
  assign rescan_issue = state == RESCAN_READ && rescan_grant;
  assign rescan_address = {{bank_id[1:0], 1'b0} - block_index[5:3], block_index[2:0], rescan_cycle};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      block_index <= '0;
      rescan_cycle <= '0;
      rescan_sent <= 1'b0;
      rescan_loading <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      rescan_sent <= rescan_issue;
      rescan_sent_cycle <= rescan_cycle;
      rescan_loading <= rescan_sent;
      rescan_loading_cycle <= rescan_sent_cycle;
      if (report_request) begin
        request_pending <= 1'b1;
      end
      if (pass_start) begin
        state <= PASS;
        block_index <= '0;
        request_pending <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (request_pending) begin
              state <= SCAN;
              block_index <= '0;
              request_pending <= report_request;
            end
          end
          PASS: begin
            if (block_done) begin
              block_index <= block_index + 6'd1;
              if (block_index == 6'd63) begin
                state <= REPORT;
              end
            end
          end
          SCAN: begin
            if (dirty[block_index]) begin
              state <= RESCAN_READ;
              rescan_cycle <= '0;
            end else begin
              block_index <= block_index + 6'd1;
              if (block_index == 6'd63) begin
                state <= REPORT;
              end
            end
          end
          RESCAN_READ: begin
            if (rescan_grant) begin
              rescan_cycle <= rescan_cycle + 2'd1;
              if (rescan_cycle == 2'd3) begin
                state <= RESCAN_WAIT;
              end
            end
          end
          RESCAN_WAIT: begin
            if (block_done) begin
              block_index <= block_index + 6'd1;
              state <= (block_index == 6'd63) ? REPORT : SCAN;
            end
          end
          default: begin
            if (report_taken) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Blocks written since the last report
  always_ff @(posedge clk) begin
    if (!reset_n || pass_start) begin
      dirty <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (written && written_block == 6'(i)) begin
          dirty[i] <= 1'b1;
        end else if (state == RESCAN_WAIT && block_done && block_index == 6'(i)) begin
          dirty[i] <= 1'b0;
        end
      end
    end
  end

  assign report_valid = state == REPORT;
  assign report_word = {OP_PEAK, 14'd0, bank_id, ~best.bin_inverted, best.power};
  assign search_done = state == PASS && block_done && block_index == 6'd63;
  assign busy = state != IDLE || request_pending;

endmodule
