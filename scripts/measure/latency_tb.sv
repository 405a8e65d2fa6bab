// Bank read latency of the refine engine's reads, measured inside the top RTL on one case
`timescale 1ns / 1ps

module latency_tb;
  import gyrfalcon_pkg::*;

  localparam int LIMIT_CYCLES = 9;
  // Banks in the outer columns, the farthest from the crossbar
  localparam logic [7:0] FARTHEST_BANKS = 8'b1001_1001;
  localparam int GRID_BEATS_MAX = 16384;
  localparam int HISTORY = 1024;
  localparam int DRAIN_CYCLES = 64;
  localparam longint WATCHDOG_CYCLES = 120000;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_PATHS = 12'h008;
  localparam logic [11:0] REG_TARGET_SLOT = 12'h00C;

  // Design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic srs_valid = 1'b0;
  logic srs_last = 1'b0;
  logic [127:0] srs_data = '0;
  wire srs_ready;
  wire pred_valid;
  wire pred_last;
  wire [127:0] pred_data;
  logic pred_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [48:0] scan_in = '0;
  wire [48:0] scan_out;

  gyrfalcon dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .srs_valid  (srs_valid),
    .srs_last   (srs_last),
    .srs_data   (srs_data),
    .srs_ready  (srs_ready),
    .pred_valid (pred_valid),
    .pred_last  (pred_last),
    .pred_data  (pred_data),
    .pred_ready (pred_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(0.678168 / 2.0) clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Failure before a figure exists
  task automatic stop_unmeasured(input string reason);
    $display("bank read latency: not measured (%s), limit %0d cycles: FAIL", reason, LIMIT_CYCLES);
    $fatal(1, "bank read latency not measured");
  endtask

  // Case files
  string case_dir = "tests/cases";
  string case_name = "single";
  logic [31:0] job_word [0:26];
  logic [128:0] stream_word [0:GRID_BEATS_MAX-1];
  int stream_lines;
  int grids;

  task automatic load_case();
    string path;
    int descriptor;
    foreach (job_word[i])
      job_word[i] = 'x;
    path = {case_dir, "/", case_name, ".job.hex"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      stop_unmeasured({"cannot open ", path});
    $fclose(descriptor);
    $readmemh(path, job_word);
    if ($isunknown(job_word[0]) || $isunknown(job_word[1]) || $isunknown(job_word[4]))
      stop_unmeasured({"cannot read ", path});
    stream_lines = int'(job_word[0]);
    grids = int'(job_word[1]);
    if (stream_lines < 1 || stream_lines > GRID_BEATS_MAX || grids != 1)
      stop_unmeasured($sformatf("%s: %0d stream lines and %0d grids, where one grid is measured", path,
                                stream_lines, grids));
    path = {case_dir, "/", case_name, ".srs.hex"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      stop_unmeasured({"cannot open ", path});
    $fclose(descriptor);
    foreach (stream_word[i])
      stream_word[i] = 'x;
    $readmemh(path, stream_word, 0, stream_lines - 1);
    if ($isunknown(stream_word[stream_lines - 1]))
      stop_unmeasured({"short file ", path});
  endtask

  // Register writes, four-phase on reg_clk
  // Inputs change and outputs are read at falling edges, clear of the registers' edges.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // Stimulus
  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    load_case();
    repeat (24) @(posedge clk);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (32) @(posedge clk);
    reg_write(REG_PATHS, job_word[3]);
    reg_write(REG_TARGET_SLOT, job_word[4]);
    reg_write(REG_CONTROL, 32'd1);
    @(negedge clk);
    for (int beat = 0; beat < stream_lines; beat++) begin
      srs_valid = 1'b1;
      srs_last = stream_word[beat][128];
      srs_data = stream_word[beat][127:0];
      while (srs_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
    end
    srs_valid = 1'b0;
    srs_last = 1'b0;
  end

  // Reads in flight, keyed by bank, tag and bin
  typedef struct {
    longint refine_cycle;
    bit     contended;
  } read_t;

  read_t reads [logic [21:0]];
  logic [7:0] disturbed [0:HISTORY-1];

  int  answered [0:7];
  int  clean [0:7];
  int  worst [0:7];
  int  best [0:7];

  logic       held_valid = 1'b0;
  logic       held_moved = 1'b1;
  logic [21:0] held_key;
  int         extractions = 0;
  longint     end_cycle = -1;

  function automatic logic [21:0] read_key(input logic [3:0] bank, input logic [3:0] tag, input logic [13:0] bin);
    return {bank, tag, bin};
  endfunction

  // Monitors sample at the falling edge, where every register shows the word that it took at the last rising
  // edge, so a word first seen with cycle n was taken at rising edge n.
  always @(negedge clk) begin : monitor
    logic [7:0] mask;
    logic [21:0] key;
    int bank;
    int latency;

    if (rst_n) begin
      mask = '0;

      // Traffic that may delay a read of bank p
      for (int p = 0; p < 8; p++) begin
        if (dut.xbi_valid[p] && (dut.xbi_stop[p] || dut.xbi_src[p] != SPINE_PORT))
          mask[p] = 1'b1;
        if (dut.xbo_valid[p] && (dut.xbo_stop[p] || dut.xbo_kind[p] != KIND_ACCESS))
          mask[p] = 1'b1;
      end
      if ((dut.command_valid && !dut.command_stop) || (dut.credit_valid && !dut.credit_stop))
        mask = '1;
      if (dut.spine_valid)
        mask = mask | ~(8'd1 << dut.spine_src[2:0]);
      disturbed[int'(cycle % HISTORY)] = mask;

      // Request register of the refine engine
      if (dut.u_refine.request_valid && held_moved) begin
        held_valid = dut.u_refine.request_kind == KIND_ACCESS && !dut.u_refine.request_data[63];
        if (held_valid) begin
          held_key = read_key(dut.u_refine.request_dest, dut.u_refine.request_data[19:16],
                              dut.u_refine.request_data[13:0]);
          if (reads.exists(held_key))
            stop_unmeasured($sformatf("two reads of bank %0d with tag %0d in flight", held_key[21:18],
                                      held_key[17:14]));
          reads[held_key].refine_cycle = cycle;
          reads[held_key].contended = 1'b0;
        end
      end
      if (dut.u_refine.request_valid) begin
        held_moved = !dut.u_refine.request_stop;
        if (held_valid && dut.u_refine.request_stop)
          reads[held_key].contended = 1'b1;
      end else begin
        held_moved = 1'b1;
      end

      // Capture register of port 8
      if (dut.spine_valid && dut.spine_kind == KIND_ACCESS) begin
        key = read_key(dut.spine_src, dut.spine_data[51:48], dut.spine_data[45:32]);
        bank = int'(dut.spine_src[2:0]);
        if (!reads.exists(key))
          stop_unmeasured($sformatf("a response from bank %0d with tag %0d matches no read", bank,
                                    dut.spine_data[51:48]));
        latency = int'(cycle - reads[key].refine_cycle);
        if (latency >= HISTORY)
          reads[key].contended = 1'b1;
        else
          for (longint c = reads[key].refine_cycle; c <= cycle; c++)
            if (disturbed[int'(c % HISTORY)][bank])
              reads[key].contended = 1'b1;
        answered[bank]++;
        if (!reads[key].contended) begin
          clean[bank]++;
          if (latency > worst[bank])
            worst[bank] = latency;
          if (best[bank] == 0 || latency < best[bank])
            best[bank] = latency;
        end
        reads.delete(key);
      end

      if (dut.u_refine.done) begin
        extractions++;
        if (extractions == grids)
          end_cycle = cycle + DRAIN_CYCLES;
      end
    end

    if (cycle == end_cycle)
      report();
    if (cycle == WATCHDOG_CYCLES)
      stop_unmeasured($sformatf("%0d of %0d extractions ended in %0d cycles", extractions, grids, WATCHDOG_CYCLES));
  end

  // Figures
  task automatic report();
    int total_clean;
    int worst_bank;
    int farthest_bank;
    int worst_figure;
    int farthest_figure;
    bit pass;

    if (reads.num() != 0)
      stop_unmeasured($sformatf("%0d reads never answered", reads.num()));

    total_clean = 0;
    worst_bank = -1;
    farthest_bank = -1;
    worst_figure = 0;
    farthest_figure = 0;
    $display("bank  reads  uncontended  least  most  wire stations");
    for (int p = 0; p < 8; p++) begin
      if (answered[p] == 0)
        continue;
      $display("%4d  %5d  %11d  %5d  %4d  %13d", p, answered[p], clean[p], best[p], worst[p],
               dut.u_xbar.WIRE_STATIONS[p]);
      total_clean += clean[p];
      if (clean[p] > 0 && worst[p] > worst_figure) begin
        worst_figure = worst[p];
        worst_bank = p;
      end
      if (clean[p] > 0 && FARTHEST_BANKS[p] && worst[p] >= farthest_figure) begin
        farthest_figure = worst[p];
        farthest_bank = p;
      end
    end
    if (total_clean == 0)
      stop_unmeasured("no read without contention");
    if (farthest_bank < 0)
      stop_unmeasured("no read of an outer bank");

    pass = worst_figure <= LIMIT_CYCLES;
    $display("bank read latency: worst %0d cycles (bank %0d), farthest bank %0d %0d cycles, limit %0d cycles: %s",
             worst_figure, worst_bank, farthest_bank, farthest_figure, LIMIT_CYCLES, pass ? "PASS" : "FAIL");
    if (!pass)
      $fatal(1, "bank read latency over the limit");
    $finish;
  endtask

  initial begin
    foreach (disturbed[i])
      disturbed[i] = '0;
    for (int p = 0; p < 8; p++) begin
      answered[p] = 0;
      clean[p] = 0;
      worst[p] = 0;
      best[p] = 0;
    end
  end

endmodule
