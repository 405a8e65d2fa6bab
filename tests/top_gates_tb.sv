// Bench of the top's clock gates: a stall in mid-fill and an idle spell between grids
`timescale 1ns / 1ps

module top_gates_tb;

  // Sizes
  localparam int GRID_BEATS = 4096;
  localparam int PREDICTION_BEATS = 512;
  localparam int JOB_WORDS = 9;
  localparam int ERROR_LIMIT = 20;

  // A stall and an idle spell longer than +gate_closed_cycles, so that every gate has time to close. They are
  // marked as windows for the gate monitors.
  localparam int STALL_CYCLES = 1500;
  localparam int IDLE_CYCLES = 2000;

  // The reference read starts this long into the first grid's transform
  localparam int REFERENCE_READ_DELAY = 500;

  // scan_en high at the end, so that every gate must pass the clock
  localparam int SCAN_CYCLES = 8;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_PATHS = 12'h008;
  localparam logic [11:0] REG_TARGET_SLOT = 12'h00C;
  localparam logic [11:0] REG_GRIDS = 12'h020;
  localparam logic [11:0] REG_PREDICTIONS = 12'h024;
  localparam logic [11:0] REG_PATH_COUNT = 12'h10C;
  localparam logic [31:0] ID_VALUE = 32'h4743_4850;

  // Design under test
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
  logic pred_ready = 1'b0;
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
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .srs_valid(srs_valid),
    .srs_last(srs_last),
    .srs_data(srs_data),
    .srs_ready(srs_ready),
    .pred_valid(pred_valid),
    .pred_last(pred_last),
    .pred_data(pred_data),
    .pred_ready(pred_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "stalled_fill";
  string case_name = "single";
  int unsigned seed = 1;
  real period_ns = 0.678168;
  real reg_period_ns = 4.0;
  longint unsigned watchdog_cycles = 40000;

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h9E37_79B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Cycle count and reporting
  longint unsigned cycle = 0;
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string what);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR test=%s cycle=%0d time=%0.3fns: %s", test_name, cycle, $realtime, what);
  endfunction

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  // The gate report comes ahead of the verdict, so that the verdict stays the last line
  task automatic finish_run();
    int short_gates;
    finished = 1'b1;
    short_gates = gate_checks_pkg::report_closed_runs();
    check(short_gates == 0, $sformatf("%0d clock gates were never closed for the +gate_closed_cycles run",
                                      short_gates));
    check(gate_checks_pkg::failures == 0, $sformatf("%0d clock gate checks failed", gate_checks_pkg::failures));
    if (errors == 0 && checks > 0) begin
      $display("test %s: %0d checks passed at cycle %0d", test_name, checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors in %0d checks", test_name, errors, checks);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (!finished && errors > ERROR_LIMIT)
      finish_run();
    if (!finished && cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Clocks, with reg_clk started at a seed-dependent phase
  real reg_phase_ns;
  real clk_rise_ns = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    reg_phase_ns = 1.0 + (seed % 97) * 0.0311;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  always @(posedge clk)
    clk_rise_ns = $realtime;

  bit core_armed = 1'b0;

  task automatic start_up();
    #(period_ns * 6.3);
    reg_rst_n = 1'b1;
    #(period_ns * 4.7);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    core_armed = 1'b1;
    @(negedge clk);
    pred_ready = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Case files: one grid with its settings and expected prediction
  logic [128:0] stream_word [0:GRID_BEATS-1];
  logic [127:0] expect_prediction [0:PREDICTION_BEATS-1];
  logic [31:0] job_word [0:JOB_WORDS-1];
  logic [31:0] paths_written;
  logic [31:0] paths_stored;
  logic [31:0] target_slot;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".job.hex"};
    require_file(path);
    foreach (job_word[i])
      job_word[i] = '1;
    $readmemh(path, job_word);
    if (job_word[0] !== GRID_BEATS || job_word[1] !== 32'd1 || job_word[JOB_WORDS-1] === '1) begin
      fail($sformatf("%s is not a case of one grid of %0d beats", path, GRID_BEATS));
      finish_run();
    end
    paths_written = job_word[3];
    target_slot = job_word[4];
    paths_stored = job_word[5];

    path = {"tests/cases/", name, ".srs.hex"};
    require_file(path);
    stream_word[GRID_BEATS-1] = '1;
    $readmemh(path, stream_word);
    for (int b = 0; b < GRID_BEATS; b++)
      check(stream_word[b][128] === (b == GRID_BEATS - 1), $sformatf("%s: srs_last is %b on beat %0d", path,
                                                                     stream_word[b][128], b));

    path = {"tests/cases/", name, ".pred.hex"};
    require_file(path);
    expect_prediction[PREDICTION_BEATS-1] = '1;
    $readmemh(path, expect_prediction);
    if (expect_prediction[PREDICTION_BEATS-1] === '1 || $isunknown(expect_prediction[PREDICTION_BEATS-1]))
      fail($sformatf("%s holds fewer than %0d beats", path, PREDICTION_BEATS));
  endtask

  // SRS source: beats first to end - 1 of the grid, with no gaps. Where the first beat must be taken in the cycle
  // in which it is offered, offer_cycle notes that cycle.
  bit source_active = 1'b0;
  int source_index = 0;
  int source_end = 0;
  bit source_at_once = 1'b0;
  bit source_offering = 1'b0;
  longint unsigned offer_cycle = 0;
  logic source_valid = 1'b0;
  logic source_last = 1'b0;
  logic [127:0] source_data = '0;
  bit grid_open = 1'b0;
  bit idle_ready = 1'b0;
  longint unsigned first_beat_cycle [$];

  always @(posedge clk) begin : source
    bit taken;
    taken = srs_valid === 1'b1 && srs_ready === 1'b1;
    if (core_armed && $isunknown(srs_ready))
      fail("srs_ready is unknown");
    if (grid_open && srs_ready !== 1'b1)
      fail($sformatf("srs_ready is %b inside an open grid, before beat %0d", srs_ready, source_index));
    if (idle_ready && srs_ready !== 1'b1)
      fail($sformatf("srs_ready is %b between grids with a free buffer", srs_ready));

    if (taken) begin
      if (source_offering) begin
        if (source_at_once)
          check(cycle == offer_cycle, $sformatf("beat %0d was offered at cycle %0d and taken at cycle %0d",
                                                source_index, offer_cycle, cycle));
        source_offering = 1'b0;
      end
      if (source_index == 0) begin
        first_beat_cycle.push_back(cycle);
        grid_open = 1'b1;
      end
      if (srs_last === 1'b1)
        grid_open = 1'b0;
      source_index++;
      if (source_index == source_end)
        source_active = 1'b0;
    end

    if (taken || srs_valid !== 1'b1) begin
      if (source_active) begin
        if (srs_valid !== 1'b1) begin
          source_offering = 1'b1;
          offer_cycle = cycle + 1;
        end
        source_valid = 1'b1;
        source_data = stream_word[source_index][127:0];
        source_last = stream_word[source_index][128];
      end else begin
        source_valid = 1'b0;
        source_last = 1'b0;
      end
    end
  end

  // Inputs change on the falling edge, half a cycle away from every edge that samples them
  always @(negedge clk) begin
    srs_valid <= source_valid;
    srs_last <= source_last;
    srs_data <= source_data;
  end

  task automatic send(input int first, input int stop, input bit at_once);
    source_index = first;
    source_end = stop;
    source_at_once = at_once;
    source_active = 1'b1;
    while (source_active)
      @(posedge clk);
  endtask

  // Prediction sink, always ready
  int sink_beat = 0;
  int sink_mismatches = 0;
  int predictions_done = 0;
  longint unsigned prediction_first_cycle [$];
  longint unsigned prediction_last_cycle [$];

  always @(posedge clk) begin : sink
    if (core_armed && $isunknown(pred_valid))
      fail("pred_valid is unknown");
    if (pred_valid === 1'b1 && pred_ready) begin
      if (sink_beat == 0) begin
        sink_mismatches = 0;
        prediction_first_cycle.push_back(cycle);
      end
      check(pred_last === (sink_beat == PREDICTION_BEATS - 1),
            $sformatf("pred_last is %b on beat %0d of a prediction", pred_last, sink_beat));
      checks++;
      if (pred_data !== expect_prediction[sink_beat]) begin
        if (sink_mismatches == 0)
          fail($sformatf("prediction %0d beat %0d: expected %032h, seen %032h", predictions_done, sink_beat,
                         expect_prediction[sink_beat], pred_data));
        sink_mismatches++;
      end
      sink_beat++;
      if (sink_beat == PREDICTION_BEATS) begin
        if (sink_mismatches > 1)
          fail($sformatf("prediction %0d: %0d of %0d beats differ from the model", predictions_done,
                         sink_mismatches, PREDICTION_BEATS));
        prediction_last_cycle.push_back(cycle);
        predictions_done++;
        sink_beat = 0;
      end
    end
  end

  task automatic wait_predictions(input int count, input int limit);
    int waited;
    waited = 0;
    while (predictions_done < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(predictions_done >= count, $sformatf("%0d of %0d predictions within %0d cycles", predictions_done, count,
                                               limit));
  endtask

  // Register host on reg_clk: four-phase accesses from a queue. An access may be held until a reg_clk edge that
  // falls a given time after a clk edge, so that two accesses meet the same phase of the two clocks and must take
  // the same number of reg_clk edges.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int phase_low_ps;
    int phase_high_ps;
  } reg_command_t;

  typedef struct {
    logic [31:0] rdata;
    int edges;
    int phase_ps;
  } reg_result_t;

  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_RELEASE} host_state_t;

  localparam int HOST_TIMEOUT = 400;
  localparam int PHASE_WAIT_LIMIT = 4000;

  reg_command_t reg_commands [$];
  reg_result_t reg_results [$];
  reg_result_t host_result;
  host_state_t host_state = HOST_IDLE;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  int host_wait = 0;
  int phase_wait = 0;
  int reg_issued = 0;
  int reg_completed = 0;

  function automatic int clock_phase_ps();
    return int'(($realtime - clk_rise_ns) * 1000.0);
  endfunction

  always @(posedge reg_clk) begin : host
    if (core_armed && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    case (host_state)
      HOST_IDLE: begin
        if (reg_commands.size() > 0) begin
          int phase;
          phase = clock_phase_ps();
          if (phase >= reg_commands[0].phase_low_ps && phase <= reg_commands[0].phase_high_ps) begin
            reg_command_t command;
            command = reg_commands.pop_front();
            host_req = 1'b1;
            host_we = command.write;
            host_addr = command.address;
            host_wdata = command.data;
            host_result.rdata = '0;
            host_result.edges = 0;
            host_result.phase_ps = phase;
            host_wait = 0;
            phase_wait = 0;
            host_state = HOST_WAIT_ACK;
          end else if (++phase_wait == PHASE_WAIT_LIMIT) begin
            fail($sformatf("no reg_clk edge %0d to %0d ps after a clk edge within %0d reg_clk cycles",
                           reg_commands[0].phase_low_ps, reg_commands[0].phase_high_ps, PHASE_WAIT_LIMIT));
            finish_run();
          end
        end
      end
      HOST_WAIT_ACK: begin
        host_result.edges++;
        if (reg_ack === 1'b1) begin
          host_result.rdata = reg_rdata;
          if (host_we && reg_rdata !== 32'h0)
            fail($sformatf("write to 0x%03h acknowledged with reg_rdata 0x%08h, expected 0", host_addr, reg_rdata));
          host_req = 1'b0;
          host_wait = 0;
          host_state = HOST_WAIT_RELEASE;
        end else if (++host_wait == HOST_TIMEOUT) begin
          fail($sformatf("register access to 0x%03h had no reg_ack after %0d reg_clk cycles", host_addr,
                         HOST_TIMEOUT));
          finish_run();
        end
      end
      HOST_WAIT_RELEASE: begin
        if (reg_ack === 1'b0) begin
          reg_results.push_back(host_result);
          reg_completed++;
          host_state = HOST_IDLE;
        end else if (++host_wait == HOST_TIMEOUT) begin
          fail($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell", HOST_TIMEOUT));
          finish_run();
        end
      end
      default: host_state = HOST_IDLE;
    endcase
  end

  always @(negedge reg_clk) begin
    reg_req <= host_req;
    reg_we <= host_we;
    reg_addr <= host_addr;
    reg_wdata <= host_wdata;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int phase_low_ps, input int phase_high_ps, output reg_result_t result);
    int ticket;
    reg_command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.phase_low_ps = phase_low_ps;
    command.phase_high_ps = phase_high_ps;
    ticket = reg_issued;
    reg_issued++;
    reg_commands.push_back(command);
    while (reg_completed <= ticket)
      @(reg_completed);
    result = reg_results[ticket];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_result_t result;
    reg_access(1'b1, address, data, 0, 1000000, result);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    reg_result_t result;
    reg_access(1'b0, address, '0, 0, 1000000, result);
    check(result.rdata === expected, $sformatf("%s: register 0x%03h expected 0x%08h, seen 0x%08h", what, address,
                                               expected, result.rdata));
  endtask

  // Reset, the case and the register setup of the sign-off bench
  task automatic set_up();
    start_up();
    load_case(case_name);
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_PATHS, paths_written);
    reg_write(REG_TARGET_SLOT, target_slot);
  endtask

  task automatic check_counters(input int grids, input string what);
    reg_expect(REG_GRIDS, grids, {what, ": GRIDS"});
    reg_expect(REG_PREDICTIONS, grids, {what, ": PREDICTIONS"});
    reg_expect(REG_PATH_COUNT, paths_stored, {what, ": PATH_COUNT"});
  endtask

  // Every gate passes the clock while scan_en is 1
  task automatic scan_pulses();
    @(negedge clk);
    scan_en = 1'b1;
    wait_cycles(SCAN_CYCLES);
    @(negedge clk);
    scan_en = 1'b0;
    wait_cycles(4);
  endtask

  // Stalled fill: half a grid, the stream stopped with nothing else in flight, then the rest. The beat after
  // the stall is taken at once, since srs_ready stays high inside a grid.
  task automatic run_stalled_fill();
    watchdog_cycles = 40000;
    set_up();
    send(0, GRID_BEATS / 2, 1'b0);
    gate_checks_pkg::open_window();
    wait_cycles(STALL_CYCLES);
    gate_checks_pkg::close_window();
    send(GRID_BEATS / 2, GRID_BEATS, 1'b1);
    wait_predictions(1, 30000);
    check_counters(1, "stalled fill");
  endtask

  // Drained: a grid through to its prediction, an idle spell, then the same grid again. The second grid must be
  // taken, answered and predicted exactly as the first, and a register read as one made during the first grid's
  // transform at the same phase of the clocks.
  task automatic run_drained();
    reg_result_t reference;
    reg_result_t after_idle;
    longint first_latency;
    longint second_latency;
    int phase_low_ps;
    int phase_high_ps;
    watchdog_cycles = 60000;
    set_up();

    // Clock edges closer than a quarter period are left out, since their order is the simulator's choice
    phase_low_ps = int'(period_ns * 250.0);
    phase_high_ps = int'(period_ns * 750.0);
    fork
      send(0, GRID_BEATS, 1'b0);
      begin
        while (first_beat_cycle.size() == 0 || source_active)
          @(posedge clk);
        wait_cycles(REFERENCE_READ_DELAY);
        reg_access(1'b0, REG_PATHS, '0, phase_low_ps, phase_high_ps, reference);
        check(reference.rdata === paths_stored, $sformatf("PATHS during the transform: 0x%08h", reference.rdata));
      end
    join
    wait_predictions(1, 30000);

    // Idle, then a read at the reference's phase
    idle_ready = 1'b1;
    gate_checks_pkg::open_window();
    wait_cycles(IDLE_CYCLES);
    gate_checks_pkg::close_window();
    reg_access(1'b0, REG_PATHS, '0, reference.phase_ps, reference.phase_ps, after_idle);
    idle_ready = 1'b0;
    check(after_idle.rdata === paths_stored, $sformatf("PATHS after the idle spell: 0x%08h", after_idle.rdata));
    $display("register read %0d ps after a clk edge: reg_ack at reg_clk edge %0d during the transform, %0d %s",
             reference.phase_ps, reference.edges, after_idle.edges, "after the idle spell");
    check(after_idle.edges == reference.edges,
          $sformatf("a read after the idle spell took %0d reg_clk edges, one during the transform %0d",
                    after_idle.edges, reference.edges));

    send(0, GRID_BEATS, 1'b1);
    wait_predictions(2, 30000);
    check_counters(2, "drained");
    if (first_beat_cycle.size() == 2 && prediction_first_cycle.size() == 2 && prediction_last_cycle.size() == 2) begin
      first_latency = longint'(prediction_first_cycle[0] - first_beat_cycle[0]);
      second_latency = longint'(prediction_first_cycle[1] - first_beat_cycle[1]);
      $display("first prediction beat %0d cycles after the grid's first beat, %0d for the grid after the idle spell",
               first_latency, second_latency);
      check(second_latency == first_latency,
            $sformatf("the grid after the idle spell was predicted in %0d cycles, the first grid in %0d",
                      second_latency, first_latency));
      check(prediction_last_cycle[1] - prediction_first_cycle[1]
            == prediction_last_cycle[0] - prediction_first_cycle[0],
            "the prediction after the idle spell was sent in a different number of cycles");
    end else begin
      fail("two grids and two predictions were not seen");
    end
  endtask

  initial begin
    #0.001;
    case (test_name)
      "stalled_fill": run_stalled_fill();
      "drained": run_drained();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    scan_pulses();
    finish_run();
  end

endmodule
