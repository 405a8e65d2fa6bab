// Bank partition: two buffers of the grid on eight SRAMs, the butterfly lanes with their commutators, the peak
// search and the rebuild. The boundary stations, the reset register and the root gate's enable run on the ungated
// clock, and everything else on the gated tree, which runs while the bank has work or a word at its boundary.
module bank
  import gyrfalcon_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  bank_id,

  input  logic                        fill_valid,
  input  logic [2:0]                  fill_bank,
  input  logic                        fill_buf,
  input  logic [8:0]                  fill_addr,
  input  logic [127:0]                fill_data,

  input  logic                        xbi_valid,
  input  logic [63:0]                 xbi_data,
  input  logic [3:0]                  xbi_src,
  input  logic [1:0]                  xbi_kind,
  output logic                        xbi_stop,

  output logic                        xbo_valid,
  output logic [63:0]                 xbo_data,
  output logic [3:0]                  xbo_dest,
  output logic [1:0]                  xbo_kind,
  input  logic                        xbo_stop,

  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset and identity registers
  logic       reset_n;
  logic [2:0] bank_number;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    bank_number <= bank_id;
  end

  // Fill station
  logic         fill_write;
  logic         fill_buffer;
  logic         fill_pair;
  logic [7:0]   fill_address;
  logic [127:0] fill_word;

  fill_port u_fill (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .bank_id    (bank_number),
    .fill_valid (fill_valid),
    .fill_bank  (fill_bank),
    .fill_buf   (fill_buf),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .valid      (fill_write),
    .buffer     (fill_buffer),
    .pair       (fill_pair),
    .address    (fill_address),
    .data       (fill_word)
  );

  // Link stations
  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_source;
  logic [1:0]  head_kind;
  logic        head_accept;
  logic        send_valid;
  logic [63:0] send_data;
  logic [3:0]  send_dest;
  logic [1:0]  send_kind;
  logic        send_stop;

  link_port u_link (
    .clk         (clk),
    .reset_n     (reset_n),
    .xbi_valid   (xbi_valid),
    .xbi_data    (xbi_data),
    .xbi_src     (xbi_src),
    .xbi_kind    (xbi_kind),
    .xbi_stop    (xbi_stop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_source (head_source),
    .head_kind   (head_kind),
    .head_accept (head_accept),
    .send_valid  (send_valid),
    .send_data   (send_data),
    .send_dest   (send_dest),
    .send_kind   (send_kind),
    .send_stop   (send_stop),
    .xbo_valid   (xbo_valid),
    .xbo_data    (xbo_data),
    .xbo_dest    (xbo_dest),
    .xbo_kind    (xbo_kind),
    .xbo_stop    (xbo_stop)
  );

  // Root clock gate
  logic gate_enable;
  logic bank_clk;
  logic busy;

  bank_clock_control u_clock (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_request (!rst_n || !reset_n),
    .wake          ((fill_valid && fill_bank == bank_number) || xbi_valid || head_valid || xbo_valid || busy),
    .enable        (gate_enable),
    .gated_clk     (bank_clk)
  );

  // Control
  logic        ctrl_accept;
  logic        start_transform;
  logic        start_last;
  logic        start_rebuild;
  logic        job_buffer;
  logic        searched_buffer;
  logic [4:0]  rebuild_paths;
  logic [15:0] rebuild_slot;
  logic        pass_running;
  logic        read_hold;
  logic        pass_done;
  logic        rebuild_running;
  logic        rebuild_done;
  logic        search_done;
  logic [5:0]  pass_saturations;
  logic [1:0]  rebuild_saturations;
  logic        advance;
  logic        advance_next;
  logic        write_geometry;
  logic        write_amplitude;
  logic [3:0]  path_write_index;
  logic [63:0] path_write_data;
  logic        report_request;
  logic        turn_send;
  logic [2:0]  turn_destination;
  logic        rebuild_send;
  logic [63:0] rebuild_word;
  logic        response_valid;
  logic [49:0] response;
  logic        report_valid;
  logic [63:0] report_word;
  logic        report_taken;
  logic        peak_busy;
  logic        access_busy;
  logic [63:0] write_data;

  bank_ctrl u_ctrl (
    .clk                 (bank_clk),
    .reset_n             (reset_n),
    .enable              (gate_enable),
    .head_valid          (head_valid),
    .head_kind           (head_kind),
    .head_data           (head_data),
    .head_accept         (ctrl_accept),
    .start_transform     (start_transform),
    .start_last          (start_last),
    .start_rebuild       (start_rebuild),
    .job_buffer          (job_buffer),
    .searched_buffer     (searched_buffer),
    .rebuild_paths       (rebuild_paths),
    .rebuild_slot        (rebuild_slot),
    .pass_running        (pass_running),
    .read_hold           (read_hold),
    .pass_done           (pass_done),
    .rebuild_running     (rebuild_running),
    .rebuild_done        (rebuild_done),
    .search_done         (search_done),
    .pass_saturations    (pass_saturations),
    .rebuild_saturations (rebuild_saturations),
    .advance             (advance),
    .advance_next        (advance_next),
    .write_geometry      (write_geometry),
    .write_amplitude     (write_amplitude),
    .path_index          (path_write_index),
    .path_data           (path_write_data),
    .report_request      (report_request),
    .turn_send           (turn_send),
    .turn_destination    (turn_destination),
    .turn_data           (write_data),
    .rebuild_send        (rebuild_send),
    .rebuild_data        (rebuild_word),
    .response_valid      (response_valid),
    .response            (response),
    .report_valid        (report_valid),
    .report_word         (report_word),
    .report_taken        (report_taken),
    .send_valid          (send_valid),
    .send_data           (send_data),
    .send_dest           (send_dest),
    .send_kind           (send_kind),
    .send_stop           (send_stop),
    .peak_busy           (peak_busy),
    .access_busy         (access_busy),
    .busy                (busy)
  );

  // Passes
  logic                   last_pass;
  logic                   read_issue;
  logic [9:0]             read_location;
  logic                   write_issue;
  logic [9:0]             write_location;
  logic [9:0]             write_word;
  logic                   receiving;
  logic                   receive_issue;
  logic [9:0]             receive_location;
  logic [LANES-1:0]       lane_swap;
  logic [LANES-1:0][9:0]  lane_twiddle;
  logic [LANES-1:0]       lane_bypass;
  logic [LANES-1:0][3:0]  lane_saturated;
  logic [LANES-1:0][63:0] lane_word;
  logic [LANES-1:0][19:0] lane_term_i;
  logic [LANES-1:0][19:0] lane_term_q;
  logic                   turn_head_valid;

  assign turn_head_valid = gate_enable && head_valid && head_kind == KIND_DATA && !head_source[3];

  pass_control u_pass (
    .clk              (bank_clk),
    .reset_n          (reset_n),
    .bank_id          (bank_number),
    .start_transform  (start_transform),
    .start_last       (start_last),
    .advance          (advance),
    .advance_next     (advance_next),
    .running          (pass_running),
    .read_hold        (read_hold),
    .done             (pass_done),
    .pass_index       (),
    .last_pass        (last_pass),
    .read_issue       (read_issue),
    .read_location    (read_location),
    .write_issue      (write_issue),
    .write_location   (write_location),
    .write_word       (write_word),
    .write_data       (write_data),
    .receiving        (receiving),
    .receive_issue    (receive_issue),
    .receive_location (receive_location),
    .lane_swap        (lane_swap),
    .lane_twiddle     (lane_twiddle),
    .lane_bypass      (lane_bypass),
    .lane_saturated   (lane_saturated),
    .final_word       (lane_word[LANES-1]),
    .saturations      (pass_saturations),
    .turn_head_valid  (turn_head_valid),
    .turn_head_source (head_source[2:0]),
    .turn_send        (turn_send),
    .turn_destination (turn_destination)
  );

  // Access port
  logic        access_accept;
  logic        access_issue;
  logic        access_write;
  logic [9:0]  access_location;
  logic [63:0] access_data;
  logic [63:0] access_read_data;
  logic        written;
  logic [5:0]  written_block;

  access_port u_access (
    .clk             (bank_clk),
    .reset_n         (reset_n),
    .bank_id         (bank_number),
    .enable          (gate_enable),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_source     (head_source),
    .head_data       (head_data),
    .head_accept     (access_accept),
    .access_issue    (access_issue),
    .access_write    (access_write),
    .access_location (access_location),
    .access_data     (access_data),
    .read_data       (access_read_data),
    .response_valid  (response_valid),
    .response        (response),
    .written         (written),
    .written_block   (written_block),
    .busy            (access_busy)
  );

  assign head_accept = ctrl_accept || access_accept || receive_issue;

  // SRAMs
  logic [63:0]     pass_data;
  logic            rescan_issue;
  logic [7:0]      rescan_address;
  logic [3:0][63:0] rescan_data;

  bank_memory u_memory (
    .clk              (bank_clk),
    .reset_n          (reset_n),
    .fill_valid       (fill_write),
    .fill_buffer      (fill_buffer),
    .fill_pair        (fill_pair),
    .fill_address     (fill_address),
    .fill_data        (fill_word),
    .job_buffer       (job_buffer),
    .advance          (advance),
    .read_issue       (read_issue),
    .read_location    (read_location),
    .write_issue      (write_issue),
    .write_location   (write_location),
    .write_data       (write_data),
    .receiving        (receiving),
    .receive_issue    (receive_issue),
    .receive_location (receive_location),
    .receive_data     (head_data),
    .pass_data        (pass_data),
    .searched_buffer  (searched_buffer),
    .access_issue     (access_issue),
    .access_write     (access_write),
    .access_location  (access_location),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .rescan_issue     (rescan_issue),
    .rescan_address   (rescan_address),
    .rescan_data      (rescan_data)
  );

  // Peak search
  peak_search u_peak (
    .clk            (bank_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .bank_id        (bank_number),
    .pass_start     (start_last),
    .feed_valid     (write_issue && last_pass),
    .feed_word      (write_word),
    .feed_data      (write_data),
    .report_request (report_request),
    .written        (written),
    .written_block  (written_block),
    .rescan_grant   (!access_issue),
    .rescan_issue   (rescan_issue),
    .rescan_address (rescan_address),
    .rescan_data    (rescan_data),
    .report_valid   (report_valid),
    .report_word    (report_word),
    .report_taken   (report_taken),
    .search_done    (search_done),
    .busy           (peak_busy)
  );

  // Rebuild
  logic [LANES-1:0][3:0]  path_index;
  logic [LANES-1:0]       term_valid;
  logic [LANES-1:0][31:0] geometry;
  logic [LANES-1:0][35:0] amplitude;
  logic [5:0]             antenna;
  logic [4:0]             subband;

  path_store u_paths (
    .clk             (bank_clk),
    .scan_en         (scan_en),
    .write_geometry  (write_geometry),
    .write_amplitude (write_amplitude),
    .write_index     (path_write_index),
    .write_data      (path_write_data),
    .read_index      (path_index),
    .geometry        (geometry),
    .amplitude       (amplitude)
  );

  rebuild_control u_rebuild (
    .clk         (bank_clk),
    .reset_n     (reset_n),
    .advance     (advance),
    .start       (start_rebuild),
    .paths       (rebuild_paths),
    .bank_id     (bank_number),
    .running     (rebuild_running),
    .path_index  (path_index),
    .term_valid  (term_valid),
    .antenna     (antenna),
    .subband     (subband),
    .term_i      (lane_term_i),
    .term_q      (lane_term_q),
    .word_valid  (rebuild_send),
    .word        (rebuild_word),
    .saturations (rebuild_saturations),
    .done        (rebuild_done)
  );

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [9:0]         phase_index;
    logic signed [17:0] alpha_i;
    logic signed [17:0] alpha_q;

    rebuild_phase u_phase (
      .clk         (bank_clk),
      .advance     (advance && rebuild_running),
      .term_valid  (term_valid[j]),
      .geometry    (geometry[j]),
      .amplitude   (amplitude[j]),
      .antenna     (antenna),
      .subband     (subband),
      .target_slot (rebuild_slot),
      .index       (phase_index),
      .alpha_i     (alpha_i),
      .alpha_q     (alpha_q)
    );

    lane #(
      .DELAY (1 << j)
    ) u_lane (
      .clk             (bank_clk),
      .advance         (advance),
      .scan_en         (scan_en),
      .rebuild         (rebuild_running),
      .bypass          (lane_bypass[j]),
      .swap            (lane_swap[j]),
      .in_word         ((j == 0) ? pass_data : lane_word[(j == 0) ? 0 : j - 1]),
      .twiddle_index   (rebuild_running ? phase_index : lane_twiddle[j]),
      .alpha_i         (alpha_i),
      .alpha_q         (alpha_q),
      .out_word        (lane_word[j]),
      .out_saturated   (lane_saturated[j]),
      .term_i          (lane_term_i[j]),
      .term_q          (lane_term_q[j])
    );
  end

endmodule
