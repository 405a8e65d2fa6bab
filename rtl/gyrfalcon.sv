// Gyrfalcon-CHP top: eight bank partitions around the spine. The spine holds the ingest and fill bus, the
// crossbar, the refine engine, the sequencer, the egress, the registers with their port, and the reset
// synchronizers.
module gyrfalcon
  import gyrfalcon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         srs_valid,
  input  logic         srs_last,
  input  logic [127:0] srs_data,
  output logic         srs_ready,

  output logic         pred_valid,
  output logic         pred_last,
  output logic [127:0] pred_data,
  input  logic         pred_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic             core_reset_n;
  logic             srs_port_enable;
  logic             pred_port_enable;
  logic             register_reset_n;
  logic [7:0]       bank_reset_n;
  logic             spine_reset_n;

  logic             ingest_valid;
  logic [2:0]       ingest_bank;
  logic             ingest_buffer;
  logic [8:0]       ingest_address;
  logic [127:0]     ingest_data;
  logic [3:0]       fill_valid;
  logic [3:0][2:0]  fill_bank;
  logic [3:0]       fill_buffer;
  logic [3:0][8:0]  fill_address;
  logic [3:0][127:0] fill_data;
  logic             filling;
  logic             grid_buffer;
  logic             grid_done;
  logic             framing_error;
  logic             buffer_available;
  logic             free_buffer;

  logic [7:0]       xbi_valid;
  logic [7:0][63:0] xbi_data;
  logic [7:0][3:0]  xbi_src;
  logic [7:0][1:0]  xbi_kind;
  logic [7:0]       xbi_stop;
  logic [7:0]       xbo_valid;
  logic [7:0][63:0] xbo_data;
  logic [7:0][3:0]  xbo_dest;
  logic [7:0][1:0]  xbo_kind;
  logic [7:0]       xbo_stop;

  logic             request_valid;
  logic [63:0]      request_data;
  logic [1:0]       request_kind;
  logic [3:0]       request_dest;
  logic             request_stop;
  logic             command_valid;
  logic [63:0]      command_data;
  logic [2:0]       command_dest;
  logic             command_stop;
  logic             credit_valid;
  logic [63:0]      credit_data;
  logic [2:0]       credit_dest;
  logic             credit_stop;
  logic             spine_valid;
  logic [63:0]      spine_data;
  logic [1:0]       spine_kind;
  logic [3:0]       spine_src;
  logic             response_valid;
  logic             rebuild_valid;
  logic             status_valid;

  logic             refine_start;
  logic             refine_done;
  logic [4:0]       paths;
  logic [15:0]      target_slot;
  logic [3:0]       path_index;
  logic [31:0]      path_geometry;
  logic [17:0]      path_amplitude_i;
  logic [17:0]      path_amplitude_q;
  logic [4:0]       frozen_paths;
  logic [15:0]      frozen_target_slot;
  logic             frozen_page;
  logic [1:0]       saturations;
  logic             refine_busy;
  logic             long_extraction;
  logic             sequencer_path_active;
  logic [3:0]       sequencer_path_index;

  logic             egress_busy;
  logic             prediction_done;
  logic [4:0]       status;
  logic [31:0]      transform_cycles;
  logic [31:0]      grids;
  logic [31:0]      predictions;
  logic             enable;

  logic             access_valid;
  logic             access_write;
  logic [11:0]      access_address;
  logic [31:0]      access_write_data;
  logic             access_done;
  logic [31:0]      access_read_data;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  // srs_ready and pred_valid fall with synchronizers of their own, placed at their ports, because the output
  // paths leave no time for a wire from the spine centre. They only gate the ports, and the units behind them
  // leave reset several cycles after any of the three synchronizers.
  reset_sync u_srs_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (srs_port_enable)
  );

  reset_sync u_pred_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (pred_port_enable)
  );

  reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (register_reset_n)
  );

  reset_release u_reset_release (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .bank_reset_n  (bank_reset_n),
    .spine_reset_n (spine_reset_n)
  );

  // SRS stream and fill bus
  ingest u_ingest (
    .clk              (clk),
    .reset_n          (spine_reset_n),
    .scan_en          (scan_en),
    .port_enable      (srs_port_enable),
    .srs_valid        (srs_valid),
    .srs_last         (srs_last),
    .srs_data         (srs_data),
    .srs_ready        (srs_ready),
    .enable           (enable),
    .buffer_available (buffer_available),
    .free_buffer      (free_buffer),
    .fill_valid       (ingest_valid),
    .fill_bank        (ingest_bank),
    .fill_buffer      (ingest_buffer),
    .fill_address     (ingest_address),
    .fill_data        (ingest_data),
    .filling          (filling),
    .grid_buffer      (grid_buffer),
    .grid_done        (grid_done),
    .framing_error    (framing_error)
  );

  fill_bus u_fill_bus (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .scan_en        (scan_en),
    .in_valid       (ingest_valid),
    .in_bank        (ingest_bank),
    .in_buffer      (ingest_buffer),
    .in_address     (ingest_address),
    .in_data        (ingest_data),
    .column_valid   (fill_valid),
    .column_bank    (fill_bank),
    .column_buffer  (fill_buffer),
    .column_address (fill_address),
    .column_data    (fill_data)
  );

  // Bank partitions
  // Bank p sits in column p mod 4, north row for banks 0 to 3 and south row for banks 4 to 7.
  bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_reset_n[0]),
    .bank_id    (3'd0),
    .fill_valid (fill_valid[0]),
    .fill_bank  (fill_bank[0]),
    .fill_buf   (fill_buffer[0]),
    .fill_addr  (fill_address[0]),
    .fill_data  (fill_data[0]),
    .xbi_valid  (xbi_valid[0]),
    .xbi_data   (xbi_data[0]),
    .xbi_src    (xbi_src[0]),
    .xbi_kind   (xbi_kind[0]),
    .xbi_stop   (xbi_stop[0]),
    .xbo_valid  (xbo_valid[0]),
    .xbo_data   (xbo_data[0]),
    .xbo_dest   (xbo_dest[0]),
    .xbo_kind   (xbo_kind[0]),
    .xbo_stop   (xbo_stop[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0])
  );

  bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_reset_n[1]),
    .bank_id    (3'd1),
    .fill_valid (fill_valid[1]),
    .fill_bank  (fill_bank[1]),
    .fill_buf   (fill_buffer[1]),
    .fill_addr  (fill_address[1]),
    .fill_data  (fill_data[1]),
    .xbi_valid  (xbi_valid[1]),
    .xbi_data   (xbi_data[1]),
    .xbi_src    (xbi_src[1]),
    .xbi_kind   (xbi_kind[1]),
    .xbi_stop   (xbi_stop[1]),
    .xbo_valid  (xbo_valid[1]),
    .xbo_data   (xbo_data[1]),
    .xbo_dest   (xbo_dest[1]),
    .xbo_kind   (xbo_kind[1]),
    .xbo_stop   (xbo_stop[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:5]),
    .scan_out   (scan_out[9:5])
  );

  bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_reset_n[2]),
    .bank_id    (3'd2),
    .fill_valid (fill_valid[2]),
    .fill_bank  (fill_bank[2]),
    .fill_buf   (fill_buffer[2]),
    .fill_addr  (fill_address[2]),
    .fill_data  (fill_data[2]),
    .xbi_valid  (xbi_valid[2]),
    .xbi_data   (xbi_data[2]),
    .xbi_src    (xbi_src[2]),
    .xbi_kind   (xbi_kind[2]),
    .xbi_stop   (xbi_stop[2]),
    .xbo_valid  (xbo_valid[2]),
    .xbo_data   (xbo_data[2]),
    .xbo_dest   (xbo_dest[2]),
    .xbo_kind   (xbo_kind[2]),
    .xbo_stop   (xbo_stop[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:10]),
    .scan_out   (scan_out[14:10])
  );

  bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_reset_n[3]),
    .bank_id    (3'd3),
    .fill_valid (fill_valid[3]),
    .fill_bank  (fill_bank[3]),
    .fill_buf   (fill_buffer[3]),
    .fill_addr  (fill_address[3]),
    .fill_data  (fill_data[3]),
    .xbi_valid  (xbi_valid[3]),
    .xbi_data   (xbi_data[3]),
    .xbi_src    (xbi_src[3]),
    .xbi_kind   (xbi_kind[3]),
    .xbi_stop   (xbi_stop[3]),
    .xbo_valid  (xbo_valid[3]),
    .xbo_data   (xbo_data[3]),
    .xbo_dest   (xbo_dest[3]),
    .xbo_kind   (xbo_kind[3]),
    .xbo_stop   (xbo_stop[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:15]),
    .scan_out   (scan_out[19:15])
  );

  bank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_reset_n[4]),
    .bank_id    (3'd4),
    .fill_valid (fill_valid[0]),
    .fill_bank  (fill_bank[0]),
    .fill_buf   (fill_buffer[0]),
    .fill_addr  (fill_address[0]),
    .fill_data  (fill_data[0]),
    .xbi_valid  (xbi_valid[4]),
    .xbi_data   (xbi_data[4]),
    .xbi_src    (xbi_src[4]),
    .xbi_kind   (xbi_kind[4]),
    .xbi_stop   (xbi_stop[4]),
    .xbo_valid  (xbo_valid[4]),
    .xbo_data   (xbo_data[4]),
    .xbo_dest   (xbo_dest[4]),
    .xbo_kind   (xbo_kind[4]),
    .xbo_stop   (xbo_stop[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:20]),
    .scan_out   (scan_out[24:20])
  );

  bank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_reset_n[5]),
    .bank_id    (3'd5),
    .fill_valid (fill_valid[1]),
    .fill_bank  (fill_bank[1]),
    .fill_buf   (fill_buffer[1]),
    .fill_addr  (fill_address[1]),
    .fill_data  (fill_data[1]),
    .xbi_valid  (xbi_valid[5]),
    .xbi_data   (xbi_data[5]),
    .xbi_src    (xbi_src[5]),
    .xbi_kind   (xbi_kind[5]),
    .xbi_stop   (xbi_stop[5]),
    .xbo_valid  (xbo_valid[5]),
    .xbo_data   (xbo_data[5]),
    .xbo_dest   (xbo_dest[5]),
    .xbo_kind   (xbo_kind[5]),
    .xbo_stop   (xbo_stop[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:25]),
    .scan_out   (scan_out[29:25])
  );

  bank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_reset_n[6]),
    .bank_id    (3'd6),
    .fill_valid (fill_valid[2]),
    .fill_bank  (fill_bank[2]),
    .fill_buf   (fill_buffer[2]),
    .fill_addr  (fill_address[2]),
    .fill_data  (fill_data[2]),
    .xbi_valid  (xbi_valid[6]),
    .xbi_data   (xbi_data[6]),
    .xbi_src    (xbi_src[6]),
    .xbi_kind   (xbi_kind[6]),
    .xbi_stop   (xbi_stop[6]),
    .xbo_valid  (xbo_valid[6]),
    .xbo_data   (xbo_data[6]),
    .xbo_dest   (xbo_dest[6]),
    .xbo_kind   (xbo_kind[6]),
    .xbo_stop   (xbo_stop[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[34:30]),
    .scan_out   (scan_out[34:30])
  );

  bank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_reset_n[7]),
    .bank_id    (3'd7),
    .fill_valid (fill_valid[3]),
    .fill_bank  (fill_bank[3]),
    .fill_buf   (fill_buffer[3]),
    .fill_addr  (fill_address[3]),
    .fill_data  (fill_data[3]),
    .xbi_valid  (xbi_valid[7]),
    .xbi_data   (xbi_data[7]),
    .xbi_src    (xbi_src[7]),
    .xbi_kind   (xbi_kind[7]),
    .xbi_stop   (xbi_stop[7]),
    .xbo_valid  (xbo_valid[7]),
    .xbo_data   (xbo_data[7]),
    .xbo_dest   (xbo_dest[7]),
    .xbo_kind   (xbo_kind[7]),
    .xbo_stop   (xbo_stop[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:35]),
    .scan_out   (scan_out[39:35])
  );

  // Crossbar
  xbar u_xbar (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .scan_en        (scan_en),
    .bank_out_valid (xbo_valid),
    .bank_out_data  (xbo_data),
    .bank_out_dest  (xbo_dest),
    .bank_out_kind  (xbo_kind),
    .bank_out_stop  (xbo_stop),
    .bank_in_valid  (xbi_valid),
    .bank_in_data   (xbi_data),
    .bank_in_src    (xbi_src),
    .bank_in_kind   (xbi_kind),
    .bank_in_stop   (xbi_stop),
    .refine_valid   (request_valid),
    .refine_data    (request_data),
    .refine_kind    (request_kind),
    .refine_dest    (request_dest),
    .refine_stop    (request_stop),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .command_dest   (command_dest),
    .command_stop   (command_stop),
    .credit_valid   (credit_valid),
    .credit_data    (credit_data),
    .credit_dest    (credit_dest),
    .credit_stop    (credit_stop),
    .spine_valid    (spine_valid),
    .spine_data     (spine_data),
    .spine_kind     (spine_kind),
    .spine_src      (spine_src)
  );

  // Port 8 words by kind
  assign response_valid = spine_valid && (spine_kind == KIND_ACCESS || spine_kind == KIND_CONTROL);
  assign rebuild_valid = spine_valid && (spine_kind == KIND_DATA);
  assign status_valid = spine_valid && (spine_kind == KIND_STATUS);

  // Refine engine
  refine u_refine (
    .clk                (clk),
    .reset_n            (spine_reset_n),
    .scan_en            (scan_en),
    .start              (refine_start),
    .paths              (paths),
    .target_slot        (target_slot),
    .done               (refine_done),
    .request_valid      (request_valid),
    .request_data       (request_data),
    .request_kind       (request_kind),
    .request_dest       (request_dest),
    .request_stop       (request_stop),
    .response_valid     (response_valid),
    .response_data      (spine_data),
    .response_kind      (spine_kind),
    .response_src       (spine_src),
    .path_index         (path_index),
    .path_geometry      (path_geometry),
    .path_amplitude_i   (path_amplitude_i),
    .path_amplitude_q   (path_amplitude_q),
    .frozen_paths       (frozen_paths),
    .frozen_target_slot (frozen_target_slot),
    .frozen_page        (frozen_page),
    .saturations        (saturations),
    .busy               (refine_busy),
    .long_extraction    (long_extraction)
  );

  // Sequencer
  sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (spine_reset_n),
    .scan_en            (scan_en),
    .filling            (filling),
    .grid_buffer        (grid_buffer),
    .grid_done          (grid_done),
    .buffer_available   (buffer_available),
    .free_buffer        (free_buffer),
    .status_valid       (status_valid),
    .status_code        (spine_data[63:60]),
    .status_bank        (spine_src[2:0]),
    .command_valid      (command_valid),
    .command_data       (command_data),
    .command_dest       (command_dest),
    .command_stop       (command_stop),
    .refine_start       (refine_start),
    .refine_done        (refine_done),
    .refine_busy        (refine_busy),
    .long_extraction    (long_extraction),
    .frozen_paths       (frozen_paths),
    .frozen_target_slot (frozen_target_slot),
    .frozen_page        (frozen_page),
    .path_active        (sequencer_path_active),
    .path_index         (sequencer_path_index),
    .path_geometry      (path_geometry),
    .path_amplitude_i   (path_amplitude_i),
    .path_amplitude_q   (path_amplitude_q),
    .egress_busy        (egress_busy),
    .prediction_done    (prediction_done),
    .status             (status),
    .transform_cycles   (transform_cycles),
    .grids              (grids),
    .predictions        (predictions)
  );

  // Prediction stream
  egress u_egress (
    .clk             (clk),
    .reset_n         (spine_reset_n),
    .scan_en         (scan_en),
    .port_enable     (pred_port_enable),
    .word_valid      (rebuild_valid),
    .word_data       (spine_data),
    .word_bank       (spine_src[2:0]),
    .credit_valid    (credit_valid),
    .credit_data     (credit_data),
    .credit_dest     (credit_dest),
    .credit_stop     (credit_stop),
    .pred_valid      (pred_valid),
    .pred_last       (pred_last),
    .pred_data       (pred_data),
    .pred_ready      (pred_ready),
    .prediction_done (prediction_done),
    .busy            (egress_busy)
  );

  // Registers
  regs u_regs (
    .clk                   (clk),
    .reset_n               (spine_reset_n),
    .scan_en               (scan_en),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data),
    .framing_error         (framing_error),
    .saturations           (saturations),
    .bank_saturations_valid (status_valid),
    .bank_saturations      (spine_data[31:0]),
    .status                (status),
    .transform_cycles      (transform_cycles),
    .grids                 (grids),
    .predictions           (predictions),
    .sequencer_path_active (sequencer_path_active),
    .sequencer_path_index  (sequencer_path_index),
    .path_index            (path_index),
    .path_geometry         (path_geometry),
    .path_amplitude_i      (path_amplitude_i),
    .path_amplitude_q      (path_amplitude_q),
    .frozen_paths          (frozen_paths),
    .enable                (enable),
    .paths                 (paths),
    .target_slot           (target_slot)
  );

  reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_reset_n       (register_reset_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .reset_n           (spine_reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
