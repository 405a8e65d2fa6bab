// Activity of the top for the idle-power ratio: a stall in the first fill, grids back to back, then drained
`timescale 1ns / 1ps

module power_tb;

  localparam int STREAM_LINES_MAX = 32768;
  localparam int IDLE_SETTLE_CYCLES = 256;
  localparam int IDLE_CYCLES = 2048;
  localparam int FILL_GAP_CYCLES = 900;
  localparam int FILL_WINDOW_CYCLES = 512;
  localparam longint WATCHDOG_CYCLES = 200000;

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

  task automatic stop_unmeasured(input string reason);
    $display("idle power: no activity (%s): FAIL", reason);
    $fatal(1, "idle power activity not recorded");
  endtask

  // Run options
  // +stop names the event at which the run ends, so that the difference of two runs' activity files gives the
  // activity of one window. +stop_at ends the run at a given cycle instead, and +record_at starts recording there.
  string case_dir = "tests/cases";
  string case_name = "workload";
  string stop_event = "idle_end";
  string activity_file = "";
  longint record_at = -1;
  longint stop_at = -1;
  string edges_file = "";

  logic [31:0] job_word [0:26];
  logic [128:0] stream_word [0:STREAM_LINES_MAX-1];
  int stream_lines;
  int grids;
  int gap_beat;
  longint fill_gap_start = -1;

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
    if (stream_lines < 1 || stream_lines > STREAM_LINES_MAX || grids < 2)
      stop_unmeasured($sformatf("%s: %0d stream lines and %0d grids, where at least two are needed", path,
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
    gap_beat = 0;
    while (gap_beat < stream_lines && stream_word[gap_beat][128] !== 1'b1)
      gap_beat++;
    gap_beat = gap_beat / 2;
    if (gap_beat < 1)
      stop_unmeasured({"no first grid to stall in ", path});
  endtask

  // Window edges that the run must pass at the same cycles, as lines "window NAME cycle N" of an earlier run
  longint expected_edges [string];

  task automatic load_edges();
    int descriptor;
    string name;
    longint at;
    descriptor = $fopen(edges_file, "r");
    if (descriptor == 0)
      stop_unmeasured({"cannot open ", edges_file});
    while ($fscanf(descriptor, "window %s cycle %d\n", name, at) == 2)
      expected_edges[name] = at;
    if (!$feof(descriptor) || expected_edges.num() == 0)
      stop_unmeasured({"cannot read ", edges_file});
    $fclose(descriptor);
  endtask

  // Activity of every net and pin of the netlists, or of the RTL's registers. A netlist run records from a given
  // cycle only, because recording every pin is slow.
  task automatic record_activity();
    $dumpfile(activity_file);
`ifdef NETLIST
    $dumpvars(0, dut);
`else
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_bank0);
    $dumpvars(1, dut.u_bank1);
    $dumpvars(1, dut.u_bank2);
    $dumpvars(1, dut.u_bank3);
    $dumpvars(1, dut.u_bank4);
    $dumpvars(1, dut.u_bank5);
    $dumpvars(1, dut.u_bank6);
    $dumpvars(1, dut.u_bank7);
`endif
  endtask

  // Register writes at falling edges of reg_clk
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
    void'($value$plusargs("stop=%s", stop_event));
    void'($value$plusargs("activity=%s", activity_file));
    void'($value$plusargs("record_at=%d", record_at));
    void'($value$plusargs("stop_at=%d", stop_at));
    void'($value$plusargs("edges=%s", edges_file));
    if (!(stop_event inside {"fill_start", "fill_end", "full_start", "full_end", "idle_start", "idle_end"}))
      stop_unmeasured({"unknown stop event ", stop_event});
    if (stop_at >= 0 && stop_at < record_at)
      stop_unmeasured($sformatf("recording from cycle %0d stops at cycle %0d", record_at, stop_at));
    load_case();
    if (edges_file != "")
      load_edges();
    if (activity_file != "" && record_at < 0)
      record_activity();

    repeat (24) @(posedge clk);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (32) @(posedge clk);
    reg_write(REG_PATHS, job_word[3]);
    reg_write(REG_TARGET_SLOT, job_word[4]);
    reg_write(REG_CONTROL, 32'd1);

    @(negedge clk);
    for (int beat = 0; beat < stream_lines; beat++) begin
      if (beat == gap_beat) begin
        srs_valid = 1'b0;
        srs_last = 1'b0;
        fill_gap_start = cycle;
        repeat (FILL_GAP_CYCLES)
          @(negedge clk);
      end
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

  // Windows
  // The stalled fill lies inside a gap of 900 cycles in the middle of the first grid's fill, with nothing else
  // in flight, once the beats taken have been written to the banks. Full load runs from the first grid's last
  // beat to the last grid's last beat, while later grids fill and earlier ones are transformed, extracted and
  // rebuilt. Idle starts once every prediction has left and the clock gates have had time to close.
  int grids_in = 0;
  int predictions = 0;
  longint idle_start = -1;

  task automatic mark(input string name, input longint at);
    $display("window %s cycle %0d", name, at);
    if (edges_file != "") begin
      if (!expected_edges.exists(name))
        stop_unmeasured($sformatf("window edge %s is not in %s", name, edges_file));
      if (expected_edges[name] != at)
        stop_unmeasured($sformatf("window edge %s at cycle %0d, in %s at cycle %0d", name, at, edges_file,
                                  expected_edges[name]));
      expected_edges.delete(name);
    end
    if (name == stop_event && stop_at < 0) begin
      $display("run ends at %s", name);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (fill_gap_start >= 0 && cycle == fill_gap_start + IDLE_SETTLE_CYCLES)
      mark("fill_start", cycle);
    if (fill_gap_start >= 0 && cycle == fill_gap_start + IDLE_SETTLE_CYCLES + FILL_WINDOW_CYCLES)
      mark("fill_end", cycle);
    if (rst_n && srs_valid && srs_ready && srs_last) begin
      grids_in++;
      if (grids_in == 1)
        mark("full_start", cycle);
      if (grids_in == grids)
        mark("full_end", cycle);
    end
    if (rst_n && pred_valid && pred_ready && pred_last) begin
      predictions++;
      if (predictions == grids)
        idle_start = cycle + IDLE_SETTLE_CYCLES;
    end
    if (cycle == idle_start)
      mark("idle_start", cycle);
    if (idle_start >= 0 && cycle == idle_start + IDLE_CYCLES)
      mark("idle_end", cycle);
    if (activity_file != "" && cycle == record_at) begin
      $display("recording from cycle %0d at %0d ps", cycle, longint'($realtime * 1000.0));
      record_activity();
    end
    if (cycle == stop_at) begin
      foreach (expected_edges[name])
        if (expected_edges[name] <= cycle)
          stop_unmeasured($sformatf("no window edge %s by cycle %0d, in %s at cycle %0d", name, cycle, edges_file,
                                    expected_edges[name]));
      $display("run ends at cycle %0d", cycle);
      $finish;
    end
    if (cycle == WATCHDOG_CYCLES)
      stop_unmeasured($sformatf("%0d of %0d grids in and %0d predictions out in %0d cycles", grids_in, grids,
                                predictions, WATCHDOG_CYCLES));
  end

endmodule
