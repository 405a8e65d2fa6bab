// Self-checking testbench of gyrfalcon against the reference model's cases
`timescale 1ns / 1ps

module gyrfalcon_tb;

  // Sizes
  localparam int GRID_BEATS = 4096;
  localparam int PREDICTION_BEATS = 512;
  localparam int MAX_PATHS = 16;
  localparam int EXPECTATIONS = 12;
  localparam int ERROR_LIMIT = 20;

  // A rebuild of K = 0 or 1 is paced by port 8 at two samples a cycle: 1,024 cycles plus its start and last row
  localparam longint unsigned ZERO_PATH_STREAM_CYCLES = 1200;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_PATHS = 12'h008;
  localparam logic [11:0] REG_TARGET_SLOT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_SATURATIONS = 12'h014;
  localparam logic [11:0] REG_ERROR = 12'h018;
  localparam logic [11:0] REG_TRANSFORM_CYCLES = 12'h01C;
  localparam logic [11:0] REG_GRIDS = 12'h020;
  localparam logic [11:0] REG_PREDICTIONS = 12'h024;
  localparam logic [11:0] REG_PATH_TABLE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4743_4850;
  localparam logic [31:0] PATHS_RESET = 32'd16;
  localparam logic [31:0] TARGET_SLOT_RESET = 32'h0000_0800;

  localparam int STATUS_EXTRACTING = 2;
  localparam int STATUS_REBUILDING = 3;
  localparam int STATUS_PAGE = 4;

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
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.678168;
  real reg_period_ns = 4.0;
  longint unsigned watchdog_cycles = 200000;

  // Pseudo-random numbers, one state per process so that runs repeat on any simulator
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h9E37_79B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  int unsigned test_random = 1;

  function automatic int test_range(input int low, input int high);
    test_random = next_random(test_random);
    return low + int'(test_random % (high - low + 1));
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

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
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

  // Stop early once the errors are many, since later ones are mostly consequences
  always @(posedge clk) begin
    if (!finished && errors > ERROR_LIMIT)
      finish_run();
  end

  // Clocks, with reg_clk started at a seed-dependent phase
  real reg_phase_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    test_random = next_random(seed * 32'h2545_F491 + 32'h1234_5678);
    reg_phase_ns = 1.0 + (seed % 97) * 0.0311;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Watchdog
  always @(posedge clk) begin
    if (!finished && cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Output checks are armed once the first reset has acted
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  real core_reset_fall_ns = 0.0;
  real core_reset_rise_ns = 0.0;

  // Rising edges of reg_clk since rst_n last fell, counted by the register host
  int reg_edges_after_fall = 0;
  real fourth_edge_ns = 0.0;
  real reg_edge_ns = 0.0;

  always @(negedge rst_n) begin
    core_reset_fall_ns = $realtime;
    reg_edges_after_fall = 0;
    if (core_armed) begin
      #0.001;
      check(srs_ready === 1'b0, $sformatf("srs_ready is %b 1 ps after rst_n fell, expected 0", srs_ready));
    end
  end

  always @(posedge rst_n)
    core_reset_rise_ns = $realtime;

  always @(negedge reg_rst_n) begin
    if (reg_armed) begin
      #0.001;
      check(reg_ack === 1'b0, $sformatf("reg_ack is %b 1 ps after reg_rst_n fell, expected 0", reg_ack));
    end
  end

  // Streams and expected results of the model's cases.  A stream is split after each srs_last into
  // segments, and a segment of exactly one grid is an accepted grid with an expectation.
  localparam int STREAM_WORDS = 32768;
  localparam int SEGMENTS = 32;
  localparam int CASES = 8;
  localparam int CASE_GRIDS = 4;

  logic [128:0] stream_word [0:STREAM_WORDS-1];
  int stream_used = 0;
  int segment_first [0:SEGMENTS-1];
  int segment_count [0:SEGMENTS-1];
  int segment_grid [0:SEGMENTS-1];
  int segments_used = 0;
  logic [127:0] expect_prediction [0:EXPECTATIONS*PREDICTION_BEATS-1];
  logic [67:0] expect_entry [0:EXPECTATIONS*MAX_PATHS-1];
  int expect_segment [0:EXPECTATIONS-1];
  int expect_paths_written [0:EXPECTATIONS-1];
  int expect_paths [0:EXPECTATIONS-1];
  int expect_target_slot [0:EXPECTATIONS-1];
  longint expect_saturations [0:EXPECTATIONS-1];
  string expect_name [0:EXPECTATIONS-1];
  int expectations_used = 0;
  int case_first_segment [0:CASES-1];
  int case_first_grid [0:CASES-1];
  int cases_used = 0;
  logic [31:0] job_word [0:3+6*CASE_GRIDS-1];

  // SRS source: jobs of stream words, with idle cycles between beats
  typedef struct {
    int first;
    int count;
    int expectation;
    int gap_percent;
    int long_gap_at;
    int long_gap;
    int last_beat_after;
  } srs_job_t;

  srs_job_t srs_jobs[$];
  srs_job_t source_job;
  logic source_valid = 1'b0;
  logic source_last = 1'b0;
  logic [127:0] source_data = '0;
  bit source_active = 1'b0;
  bit source_flush = 1'b0;
  int source_index = 0;
  int source_gap = 0;
  int unsigned source_random = 7;
  longint unsigned beats_taken = 0;
  int jobs_done = 0;
  int grids_completed = 0;
  int pending_predictions[$];
  longint unsigned grid_last_cycle[$];
  longint unsigned first_beat_cycle = 0;

  // A job may hold its last beat until the observer has seen a number of extraction starts, so that the
  // grid's transform starts at a known point of the previous grid's extraction
  int extraction_starts = 0;

  function automatic bit last_beat_held();
    return source_job.last_beat_after > 0 && source_index == source_job.count - 1
           && extraction_starts < source_job.last_beat_after;
  endfunction

  function automatic int source_gap_before(input int index);
    if (index == source_job.long_gap_at)
      return source_job.long_gap;
    source_random = next_random(source_random);
    if (source_job.gap_percent > 0 && int'(source_random % 100) < source_job.gap_percent)
      return 1 + int'((source_random >> 8) % 4);
    return 0;
  endfunction

  always @(posedge clk) begin : source
    bit taken;
    taken = (srs_valid === 1'b1) && (srs_ready === 1'b1);
    if (core_armed && $isunknown(srs_ready))
      fail("srs_ready is unknown");
    if (!rst_n && core_armed && srs_ready !== 1'b0)
      fail($sformatf("srs_ready is %b while rst_n is low", srs_ready));

    if (taken) begin
      beats_taken++;
      if (beats_taken == 1)
        first_beat_cycle = cycle;
      if (!rst_n)
        fail("an SRS beat was taken while rst_n is low");
      source_index++;
      if (source_index == source_job.count) begin
        source_active = 1'b0;
        jobs_done++;
        if (source_job.expectation >= 0) begin
          pending_predictions.push_back(source_job.expectation);
          grid_last_cycle.push_back(cycle);
          grids_completed++;
        end
      end
    end

    if (source_flush) begin
      source_flush = 1'b0;
      source_active = 1'b0;
      source_valid = 1'b0;
      source_last = 1'b0;
    end else if (taken || srs_valid !== 1'b1) begin
      if (!source_active && srs_jobs.size() > 0) begin
        source_job = srs_jobs.pop_front();
        source_active = 1'b1;
        source_index = 0;
        source_gap = source_gap_before(0);
      end
      if (source_active && source_gap == 0 && !last_beat_held()) begin
        source_valid = 1'b1;
        source_data = stream_word[source_job.first + source_index][127:0];
        source_last = stream_word[source_job.first + source_index][128];
        if (source_index + 1 < source_job.count)
          source_gap = source_gap_before(source_index + 1);
      end else begin
        source_valid = 1'b0;
        source_last = 1'b0;
        if (source_gap > 0)
          source_gap--;
      end
    end
  end

  // Inputs change on the falling edge, half a cycle away from every edge that samples them
  always @(negedge clk) begin
    srs_valid <= source_valid;
    srs_last <= source_last;
    srs_data <= source_data;
  end

  // Prediction sink
  int ready_percent = 100;
  longint unsigned ready_low_until = 0;
  int unsigned sink_random = 11;
  logic sink_ready = 1'b0;
  int sink_beat = 0;
  int sink_expectation = -1;
  int sink_mismatches = 0;
  int predictions_done = 0;
  int predictions_cut = 0;
  longint unsigned prediction_first_cycle[$];
  longint unsigned prediction_last_cycle[$];

  always @(posedge clk) begin : sink
    int index;
    if (core_armed && $isunknown(pred_valid))
      fail("pred_valid is unknown");

    if (!rst_n) begin
      if (core_armed && pred_valid === 1'b1 && pred_ready)
        fail($sformatf("a prediction beat moved while rst_n is low (beat %0d)", sink_beat));
      if (sink_beat != 0)
        predictions_cut++;
      sink_beat = 0;
      sink_expectation = -1;
      pending_predictions.delete();
      grid_last_cycle.delete();
    end else if (pred_valid === 1'b1 && pred_ready) begin
      if (sink_beat == 0) begin
        sink_mismatches = 0;
        prediction_first_cycle.push_back(cycle);
        if (pending_predictions.size() == 0) begin
          fail("a prediction began with no accepted grid waiting for one");
          sink_expectation = -1;
        end else begin
          sink_expectation = pending_predictions.pop_front();
        end
      end
      if ($isunknown(pred_last))
        fail($sformatf("pred_last is unknown on beat %0d", sink_beat));
      else if (pred_last !== (sink_beat == PREDICTION_BEATS - 1))
        fail($sformatf("pred_last is %b on beat %0d of a prediction", pred_last, sink_beat));
      if (sink_expectation >= 0) begin
        index = sink_expectation * PREDICTION_BEATS + sink_beat;
        checks++;
        if (pred_data !== expect_prediction[index]) begin
          if (sink_mismatches == 0)
            fail($sformatf("prediction %0d (%s) beat %0d: expected %032h, seen %032h",
                           predictions_done, expect_name[sink_expectation], sink_beat,
                           expect_prediction[index], pred_data));
          sink_mismatches++;
        end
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

    sink_random = next_random(sink_random);
    sink_ready = (cycle + 1 >= ready_low_until) && (ready_percent >= 100 || int'(sink_random % 100) < ready_percent);
  end

  always @(negedge clk)
    pred_ready <= sink_ready;

  // Register host on reg_clk: four-phase accesses taken from a queue
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } reg_command_t;

  typedef struct {
    logic [31:0] rdata;
    bit aborted;
    real request_ns;
    real ack_ns;
  } reg_result_t;

  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_RELEASE} host_state_t;

  reg_command_t reg_commands[$];
  reg_result_t reg_results[$];
  reg_result_t host_result;
  host_state_t host_state = HOST_IDLE;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  int host_wait = 0;
  int reg_issued = 0;
  int reg_completed = 0;
  int host_timeout = 400;
  bit host_raise_in_port_reset = 1'b0;

  always @(posedge reg_clk) begin : host
    reg_edge_ns = $realtime;
    if (reg_edges_after_fall < 1000)
      reg_edges_after_fall++;
    if (reg_edges_after_fall == 4)
      fourth_edge_ns = $realtime;
    if (reg_armed && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (!reg_rst_n && reg_armed && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b while reg_rst_n is low", reg_ack));
    if (!reg_rst_n && !host_raise_in_port_reset) begin
      if (host_state != HOST_IDLE) begin
        if (host_state == HOST_WAIT_ACK) begin
          host_result.aborted = 1'b1;
          host_result.ack_ns = $realtime;
        end
        reg_results.push_back(host_result);
        reg_completed++;
      end
      host_state = HOST_IDLE;
      host_req = 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (reg_commands.size() > 0) begin
            reg_command_t command;
            command = reg_commands.pop_front();
            host_req = 1'b1;
            host_we = command.write;
            host_addr = command.address;
            host_wdata = command.data;
            host_result.rdata = '0;
            host_result.aborted = 1'b0;
            host_result.request_ns = $realtime;
            host_result.ack_ns = 0.0;
            host_wait = 0;
            host_state = HOST_WAIT_ACK;
          end
        end
        HOST_WAIT_ACK: begin
          if (reg_ack === 1'b1) begin
            host_result.rdata = reg_rdata;
            host_result.ack_ns = $realtime;
            if (host_we && reg_rdata !== 32'h0)
              fail($sformatf("write to 0x%03h acknowledged with reg_rdata 0x%08h, expected 0", host_addr, reg_rdata));
            host_req = 1'b0;
            host_wait = 0;
            host_state = HOST_WAIT_RELEASE;
          end else if (++host_wait == host_timeout) begin
            fail($sformatf("register access to 0x%03h had no reg_ack after %0d reg_clk cycles", host_addr,
                           host_timeout));
            finish_run();
          end
        end
        HOST_WAIT_RELEASE: begin
          if (reg_ack === 1'b1 && host_result.request_ns < core_reset_fall_ns && reg_edges_after_fall > 4
              && reg_rdata !== 32'h0)
            fail($sformatf("reg_rdata is 0x%08h with reg_ack high %0d reg_clk edges after rst_n fell, expected 0",
                           reg_rdata, reg_edges_after_fall));
          if (reg_ack === 1'b0) begin
            reg_results.push_back(host_result);
            reg_completed++;
            host_state = HOST_IDLE;
          end else if (++host_wait == host_timeout) begin
            fail($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell", host_timeout));
            finish_run();
          end
        end
        default: host_state = HOST_IDLE;
      endcase
    end
  end

  // With reg_req low the other inputs carry changing values, which the device must ignore
  int unsigned idle_random = 5;

  always @(negedge reg_clk) begin
    idle_random = next_random(idle_random);
    reg_req <= host_req;
    if (host_req) begin
      reg_we <= host_we;
      reg_addr <= host_addr;
      reg_wdata <= host_wdata;
    end else begin
      reg_we <= idle_random[0];
      reg_addr <= idle_random[13:2];
      reg_wdata <= idle_random ^ 32'h5A5A_C3C3;
    end
  end

  // reg_ack and reg_rdata change only at rising edges of reg_clk, except that reg_ack falls with reg_rst_n
  always @(reg_ack or reg_rdata) begin
    if (reg_armed && $realtime != reg_edge_ns && !(reg_rst_n === 1'b0 && reg_ack === 1'b0))
      fail($sformatf("reg_ack or reg_rdata changed %0.3f ns after a reg_clk edge (reg_ack %b, reg_rdata 0x%08h)",
                     $realtime - reg_edge_ns, reg_ack, reg_rdata));
  end

  // Observer state, used by the page checks and the plans
  bit observer_abort = 1'b0;
  bit observer_running = 1'b0;
  bit stall_on_extraction = 1'b0;
  int extraction_ends = 0;
  longint unsigned extraction_start_cycle[$];
  longint unsigned extraction_end_cycle[$];

  // Bounds of each extraction's start and end in the current plan, from the STATUS polls around them: the
  // first cycle of the previous poll and the last cycle of the poll that saw the change
  longint unsigned start_earliest[$];
  longint unsigned start_latest[$];
  longint unsigned end_earliest[$];
  longint unsigned end_latest[$];

  // A K = 1 rebuild held by pred_ready while the next extraction runs
  bit hold_after_single = 1'b0;
  int held_extraction = -1;
  bit held_rebuild_seen = 1'b0;
  bit held_extraction_ended = 1'b0;
  longint unsigned held_from = 0;
  longint unsigned held_until = 0;

  // Register accesses from the test
  bit retry_aborted = 1'b0;
  logic [31:0] written_paths = PATHS_RESET;
  logic [31:0] written_target_slot = TARGET_SLOT_RESET;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output reg_result_t result);
    int ticket;
    reg_command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    ticket = reg_issued;
    reg_issued++;
    reg_commands.push_back(command);

    // Wait on reg_completed itself, not on its comparison with the local ticket.  The simulator inlines
    // every call of this task, so a comparison gives each call its own trigger, and the several hundred
    // of them are evaluated at every time step.
    while (reg_completed <= ticket)
      @(reg_completed);
    result = reg_results[ticket];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_result_t result;
    do begin
      reg_access(1'b1, address, data, result);
      if (result.aborted && !retry_aborted)
        fail($sformatf("write of 0x%08h to 0x%03h was cut by reg_rst_n", data, address));
    end while (result.aborted && retry_aborted);
    if (address == REG_PATHS)
      written_paths = data;
    if (address == REG_TARGET_SLOT)
      written_target_slot = data;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_result_t result;
    do begin
      reg_access(1'b0, address, '0, result);
      if (result.aborted && !retry_aborted)
        fail($sformatf("read of 0x%03h was cut by reg_rst_n", address));
    end while (result.aborted && retry_aborted);
    data = result.rdata;
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned unknown bits %08h", address, data));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    check(seen === expected, $sformatf("%s: register 0x%03h expected 0x%08h, seen 0x%08h", what, address,
                                       expected, seen));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // Case files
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

  task automatic load_case(input string name, output int index);
    string path;
    int lines;
    int grids;
    int first;
    int grid;
    int base;
    index = cases_used;
    cases_used++;

    path = {"tests/cases/", name, ".job.hex"};
    require_file(path);
    foreach (job_word[i])
      job_word[i] = '1;
    $readmemh(path, job_word);
    lines = int'(job_word[0]);
    grids = int'(job_word[1]);
    if (grids > CASE_GRIDS || stream_used + lines > STREAM_WORDS || expectations_used + grids > EXPECTATIONS
        || job_word[2 + 6 * grids] === '1 || $isunknown(job_word[2 + 6 * grids])) begin
      fail($sformatf("%s is incomplete or too large for the bench", path));
      finish_run();
    end
    case_first_segment[index] = segments_used;
    case_first_grid[index] = expectations_used;

    path = {"tests/cases/", name, ".srs.hex"};
    require_file(path);
    stream_word[stream_used + lines - 1] = '1;
    $readmemh(path, stream_word, stream_used, stream_used + lines - 1);
    if (stream_word[stream_used + lines - 1] === '1 || $isunknown(stream_word[stream_used + lines - 1]))
      fail($sformatf("%s holds fewer than %0d beats", path, lines));

    base = expectations_used * PREDICTION_BEATS;
    path = {"tests/cases/", name, ".pred.hex"};
    require_file(path);
    expect_prediction[base + grids * PREDICTION_BEATS - 1] = '1;
    $readmemh(path, expect_prediction, base, base + grids * PREDICTION_BEATS - 1);
    if (expect_prediction[base + grids * PREDICTION_BEATS - 1] === '1
        || $isunknown(expect_prediction[base + grids * PREDICTION_BEATS - 1]))
      fail($sformatf("%s holds fewer than %0d beats", path, grids * PREDICTION_BEATS));

    base = expectations_used * MAX_PATHS;
    path = {"tests/cases/", name, ".paths.hex"};
    require_file(path);
    expect_entry[base + grids * MAX_PATHS - 1] = '1;
    $readmemh(path, expect_entry, base, base + grids * MAX_PATHS - 1);
    if (expect_entry[base + grids * MAX_PATHS - 1] === '1 || $isunknown(expect_entry[base + grids * MAX_PATHS - 1]))
      fail($sformatf("%s holds fewer than %0d entries", path, grids * MAX_PATHS));

    first = stream_used;
    grid = 0;
    for (int i = stream_used; i < stream_used + lines; i++) begin
      if (stream_word[i][128]) begin
        segment_first[segments_used] = first;
        segment_count[segments_used] = i + 1 - first;
        segment_grid[segments_used] = -1;
        if (i + 1 - first == GRID_BEATS) begin
          int slot;
          slot = expectations_used + grid;
          segment_grid[segments_used] = slot;
          expect_segment[slot] = segments_used;
          expect_paths_written[slot] = int'(job_word[3 + 6 * grid]);
          expect_target_slot[slot] = int'(job_word[4 + 6 * grid]);
          expect_paths[slot] = int'(job_word[5 + 6 * grid]);
          expect_saturations[slot] = longint'(job_word[6 + 6 * grid]) + longint'(job_word[7 + 6 * grid])
                                     + longint'(job_word[8 + 6 * grid]);
          expect_name[slot] = $sformatf("%s grid %0d", name, grid);
          grid++;
        end
        segments_used++;
        first = i + 1;
      end
    end
    if (grid != grids || first != stream_used + lines)
      fail($sformatf("case %s: the bench splits %0d grids from the stream, the job file names %0d", name, grid,
                     grids));
    stream_used += lines;
    expectations_used += grids;
  endtask

  function automatic int grid_segment(input int index, input int grid);
    return expect_segment[case_first_grid[index] + grid];
  endfunction

  function automatic int case_segment(input int index, input int segment);
    return case_first_segment[index] + segment;
  endfunction

  // Jobs and plans.  A plan is a list of segments, sent back to back or each accepted grid after the
  // previous grid's extraction has ended.
  int plan_segments[$];
  int plan[$];
  int plan_gap_percent = 0;
  int plan_long_gap = 0;
  bit plan_hold_last = 1'b0;
  int plan_grid_base = 0;
  bit full_page_reads = 1'b0;

  function automatic srs_job_t segment_job(input int segment);
    srs_job_t job;
    job.first = segment_first[segment];
    job.count = segment_count[segment];
    job.expectation = segment_grid[segment];
    job.gap_percent = plan_gap_percent;
    job.long_gap_at = (plan_long_gap > 0) ? test_range(1, segment_count[segment] - 1) : -1;
    job.long_gap = plan_long_gap;
    job.last_beat_after = 0;
    return job;
  endfunction

  task automatic apply_settings(input int expectation);
    if (written_paths != expect_paths_written[expectation])
      reg_write(REG_PATHS, expect_paths_written[expectation]);
    if (written_target_slot != expect_target_slot[expectation])
      reg_write(REG_TARGET_SLOT, expect_target_slot[expectation]);
  endtask

  function automatic logic [31:0] entry_amplitude(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // Path table of the frozen page, read through the register port.  Reads cut short by a core reset
  // return 0 and are not judged.
  task automatic observe_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (!observer_abort)
      check(seen === expected, $sformatf("%s: register 0x%03h expected 0x%08h, seen 0x%08h", what, address,
                                         expected, seen));
  endtask

  task automatic check_page(input int expectation, input bit full, input string what);
    int count;
    int picks[$];
    count = expect_paths[expectation];
    observe_expect(REG_PATH_TABLE + 12'h00C, count,
                   $sformatf("%s: PATH_COUNT of %s", what, expect_name[expectation]));
    if (full) begin
      for (int k = 0; k < count; k++)
        picks.push_back(k);
    end else if (count > 0) begin
      picks.push_back(0);
      if (count > 2)
        picks.push_back(test_range(1, count - 2));
      if (count > 1)
        picks.push_back(count - 1);
    end
    foreach (picks[i]) begin
      int k;
      logic [11:0] base;
      logic [67:0] entry;
      k = picks[i];
      base = REG_PATH_TABLE + 12'(16 * k);
      entry = expect_entry[expectation * MAX_PATHS + k];
      observe_expect(base, entry[31:0],
                     $sformatf("%s: PATH_GEOMETRY[%0d] of %s", what, k, expect_name[expectation]));
      observe_expect(base + 12'h004, entry_amplitude(entry[49:32]),
                     $sformatf("%s: PATH_AMPLITUDE_I[%0d] of %s", what, k, expect_name[expectation]));
      observe_expect(base + 12'h008, entry_amplitude(entry[67:50]),
                     $sformatf("%s: PATH_AMPLITUDE_Q[%0d] of %s", what, k, expect_name[expectation]));
    end
  endtask

  // Observer: polls STATUS, counts extraction starts and ends (page changes), writes the next grid's
  // settings once an extraction has ended, and checks each frozen page.  The next extraction cannot end
  // sooner than a last pass (1,024 cycles) later, which bounds the read-out below.

  task automatic observe(input int grids, input int first_prediction);
    logic [31:0] status;
    logic [31:0] after;
    bit page;
    bit extracting;
    longint unsigned deadline;
    longint unsigned poll_begin;
    longint unsigned previous_begin;
    observer_running = 1'b1;
    reg_read(REG_STATUS, status);
    page = status[STATUS_PAGE];
    extracting = status[STATUS_EXTRACTING];
    deadline = cycle + 40000;
    previous_begin = cycle;
    while (extraction_ends < grids && !observer_abort) begin
      poll_begin = cycle;
      reg_read(REG_STATUS, status);
      if (observer_abort)
        break;
      if (status[STATUS_EXTRACTING] && !extracting) begin
        extraction_starts++;
        extraction_start_cycle.push_back(cycle);
        start_earliest.push_back(previous_begin);
        start_latest.push_back(cycle);
        if (stall_on_extraction)
          ready_low_until = cycle + longint'(test_range(800, 3000));
        if (hold_after_single && held_extraction < 0 && extraction_starts >= 2
            && expect_paths[plan[extraction_starts - 2]] == 1
            && predictions_done == first_prediction + extraction_starts - 2) begin
          held_extraction = extraction_starts - 1;
          held_from = cycle;
          ready_low_until = '1;
        end
      end
      extracting = status[STATUS_EXTRACTING];
      if (held_extraction >= 0 && !held_extraction_ended && extraction_ends == held_extraction
          && status[STATUS_EXTRACTING] && status[STATUS_REBUILDING])
        held_rebuild_seen = 1'b1;
      if (status[STATUS_PAGE] != page) begin
        int ended;
        ended = extraction_ends;
        extraction_ends++;
        extraction_end_cycle.push_back(cycle);
        end_earliest.push_back(previous_begin);
        end_latest.push_back(cycle);
        page = status[STATUS_PAGE];
        deadline = cycle + 40000;
        if (ended == held_extraction) begin
          held_extraction_ended = 1'b1;
          held_until = cycle;
          check(pred_ready === 1'b0, "pred_ready rose before the held extraction ended");
          ready_low_until = cycle + longint'(test_range(100, 400));
        end
        if (ended + 1 < plan.size() && !observer_abort)
          apply_settings(plan[ended + 1]);
        check_page(plan[ended], full_page_reads || ended + 1 == grids, $sformatf("grid %0d", ended));
        reg_read(REG_STATUS, after);
        if (!observer_abort)
          check(after[STATUS_PAGE] == page, $sformatf("grid %0d: the frozen page changed while it was read", ended));
      end
      previous_begin = poll_begin;
      if (cycle > deadline) begin
        fail($sformatf("no extraction ended within 40000 cycles (%0d of %0d seen)", extraction_ends, grids));
        break;
      end
    end
    observer_running = 1'b0;
  endtask

  // Runs the plan.  Back to back, every segment is queued at once; otherwise each accepted grid (with
  // the segments before it) is queued once the previous grid's extraction has ended.
  bit plan_running = 1'b0;
  bit plan_abort = 1'b0;
  bit plan_jobs_pushed = 1'b0;
  longint unsigned plan_beats_base = 0;

  function automatic longint unsigned taken_base();
    return plan_beats_base;
  endfunction

  task automatic run_plan(input bit back_to_back, input int timeout_cycles);
    int first_prediction;
    int grids;
    longint unsigned deadline;
    plan_running = 1'b1;
    plan_abort = 1'b0;
    observer_abort = 1'b0;
    extraction_starts = 0;
    extraction_ends = 0;
    start_earliest.delete();
    start_latest.delete();
    end_earliest.delete();
    end_latest.delete();
    plan_beats_base = beats_taken;
    plan_grid_base = grid_last_cycle.size();
    first_prediction = predictions_done;
    deadline = cycle + longint'(timeout_cycles);
    plan.delete();
    foreach (plan_segments[i])
      if (segment_grid[plan_segments[i]] >= 0)
        plan.push_back(segment_grid[plan_segments[i]]);
    grids = plan.size();
    if (grids > 0)
      apply_settings(plan[0]);
    fork
      if (grids > 0)
        observe(grids, first_prediction);
      begin
        if (!plan_jobs_pushed) begin
          int queued;
          queued = 0;
          foreach (plan_segments[i]) begin
            if (!back_to_back && segment_grid[plan_segments[i]] >= 0)
              while (extraction_ends < queued && cycle < deadline && !plan_abort)
                @(posedge clk);
            if (!plan_abort) begin
              srs_job_t job;
              job = segment_job(plan_segments[i]);
              if (plan_hold_last && job.expectation >= 0)
                job.last_beat_after = queued;
              srs_jobs.push_back(job);
            end
            if (segment_grid[plan_segments[i]] >= 0)
              queued++;
          end
        end
        while ((predictions_done < first_prediction + grids || srs_jobs.size() > 0 || source_active)
               && cycle < deadline && !plan_abort)
          @(posedge clk);
        if (cycle >= deadline)
          observer_abort = 1'b1;
      end
    join
    plan_jobs_pushed = 1'b0;
    if (!plan_abort)
      check(predictions_done == first_prediction + grids,
            $sformatf("%0d of %0d predictions arrived within %0d cycles", predictions_done - first_prediction,
                      grids, timeout_cycles));
    plan_running = 1'b0;
  endtask

  // Register state after a core reset
  task automatic configure();
    written_paths = PATHS_RESET;
    written_target_slot = TARGET_SLOT_RESET;
    reg_write(REG_CONTROL, 32'h1);
  endtask

  task automatic check_counters(input int grids, input int predictions, input string what);
    reg_expect(REG_GRIDS, grids, {what, ": GRIDS"});
    reg_expect(REG_PREDICTIONS, predictions, {what, ": PREDICTIONS"});
  endtask

  // Reset values of the register map, before CONTROL.enable is set
  task automatic check_reset_values(input string what);
    reg_expect(REG_ID, ID_VALUE, {what, ": ID"});
    reg_expect(REG_CONTROL, 32'h0, {what, ": CONTROL"});
    reg_expect(REG_PATHS, PATHS_RESET, {what, ": PATHS"});
    reg_expect(REG_TARGET_SLOT, TARGET_SLOT_RESET, {what, ": TARGET_SLOT"});
    reg_expect(REG_STATUS, 32'h0, {what, ": STATUS"});
    reg_expect(REG_SATURATIONS, 32'h0, {what, ": SATURATIONS"});
    reg_expect(REG_ERROR, 32'h0, {what, ": ERROR"});
    reg_expect(REG_TRANSFORM_CYCLES, 32'h0, {what, ": TRANSFORM_CYCLES"});
    check_counters(0, 0, what);
    reg_expect(REG_PATH_TABLE, 32'h0, {what, ": PATH_GEOMETRY[0]"});
    reg_expect(REG_PATH_TABLE + 12'h00C, 32'h0, {what, ": PATH_COUNT"});
  endtask

  // With no grid in flight the design must go idle
  task automatic check_idle_status(input string what);
    logic [31:0] status;
    wait_cycles(200);
    reg_read(REG_STATUS, status);
    check(status[3:1] == 3'b000,
          $sformatf("%s: STATUS 0x%02h, expected transforming, extracting and rebuilding clear", what, status));
  endtask

  // Startup
  task automatic start_up();
    #(period_ns * 6.3);
    reg_rst_n = 1'b1;
    #(period_ns * 4.7);
    rst_n = 1'b1;
    wait_cycles(8);
    core_armed = 1'b1;
    wait_reg_cycles(2);
    reg_armed = 1'b1;
  endtask

  // Runs
  task automatic print_figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  function automatic longint cycle_ns(input longint unsigned at);
    return longint'((real'(at) + 0.5) * period_ns);
  endfunction

  // Core reset at a random point of a cycle.  The observer stops, and the source either restarts or goes on
  // with the rest of its grid as an estimator that is not reset would.
  task automatic core_reset(input int hold_cycles, input bit restart_source);
    observer_abort = 1'b1;
    plan_abort = 1'b1;
    #(period_ns * (0.1 + 0.8 * real'(test_range(0, 99)) / 100.0));
    rst_n = 1'b0;
    srs_jobs.delete();
    if (restart_source)
      source_flush = 1'b1;
    else
      source_job.expectation = -1;
    wait_cycles(hold_cycles);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  // The first access sets CONTROL.enable, so that the waiting estimator gets its first beat in as early
  // as the ports allow
  task automatic after_core_reset(input string what);
    reg_result_t first_result;
    @(posedge rst_n);
    reg_access(1'b1, REG_CONTROL, 32'h1, first_result);
    check(!first_result.aborted, {what, ": the CONTROL write in the first reg_clk cycle after the reset was cut"});
    reg_expect(REG_CONTROL, 32'h1, {what, ": CONTROL written in the first reg_clk cycle after the core reset"});
    reg_expect(REG_ID, ID_VALUE, {what, ": ID after the core reset"});
    reg_expect(REG_PATHS, PATHS_RESET, {what, ": PATHS after the core reset"});
    reg_expect(REG_TARGET_SLOT, TARGET_SLOT_RESET, {what, ": TARGET_SLOT after the core reset"});
    reg_expect(REG_TRANSFORM_CYCLES, 32'h0, {what, ": TRANSFORM_CYCLES after the core reset"});
    reg_expect(REG_PATH_TABLE + 12'h00C, 32'h0, {what, ": PATH_COUNT after the core reset"});
    check_counters(0, 0, {what, " core reset"});
  endtask

  task automatic wait_plan_idle();
    while (observer_running || plan_running)
      @(posedge clk);
  endtask

  task automatic wait_source_idle();
    while (source_active || srs_jobs.size() > 0)
      @(posedge clk);
  endtask

  // Workload: four grids back to back with different paths and target slots, K = 16 and then a write of
  // K = 1 while the third grid's page is rebuilt
  task automatic run_workload();
    logic [31:0] transform_cycles;
    int workload;
    int single;
    watchdog_cycles = 70000;
    load_case("workload", workload);
    load_case("single", single);
    configure();
    plan_segments = {grid_segment(workload, 0), grid_segment(workload, 1), grid_segment(workload, 2),
                     grid_segment(single, 0)};
    run_plan(1'b1, 65000);
    reg_read(REG_TRANSFORM_CYCLES, transform_cycles);
    check(transform_cycles > 0, "TRANSFORM_CYCLES is 0 after four grids");
    check_counters(4, 4, "workload");
    print_figure("transform_cycles", longint'(transform_cycles));
    if (prediction_last_cycle.size() == 4 && grid_last_cycle.size() >= 1) begin
      print_figure("grid_interval_cycles", prediction_last_cycle[2] - prediction_last_cycle[1]);
      print_figure("prediction_latency_cycles", prediction_last_cycle[0] - grid_last_cycle[0]);
      print_figure("prediction_stream_cycles", prediction_last_cycle[0] - prediction_first_cycle[0] + 1);
      if (extraction_start_cycle.size() > 1 && extraction_end_cycle.size() > 1)
        print_figure("extraction_cycles", extraction_end_cycle[1] - extraction_start_cycle[1]);
      print_figure("workload_start_ns", cycle_ns(first_beat_cycle));
      print_figure("workload_end_ns", cycle_ns(prediction_last_cycle[3]));
    end
  endtask

  // Stalls: gaps on srs_valid, pred_ready at 70%, and pred_ready low for long stretches from each
  // extraction start.  The first grid has K = 1, so its rebuild waits for the second grid's transform and
  // runs at full rate beside the second extraction, through which pred_ready is held low.
  task automatic run_stalls();
    int workload;
    int single;
    int quarter;
    watchdog_cycles = 90000;
    load_case("workload", workload);
    load_case("single", single);
    load_case("quarter", quarter);
    configure();
    plan_gap_percent = 25;
    plan_long_gap = 700;
    ready_percent = 70;
    stall_on_extraction = 1'b1;
    hold_after_single = 1'b1;
    plan_segments = {grid_segment(single, 0), grid_segment(workload, 0), grid_segment(workload, 1),
                     grid_segment(quarter, 0)};
    run_plan(1'b1, 85000);
    check_counters(4, 4, "stalls");
    check(held_extraction == 1,
          "the second extraction started after the K = 1 grid's prediction, so the stall was not reached");
    check(held_rebuild_seen, "STATUS never showed the K = 1 rebuild beside the next extraction");
    check(held_extraction_ended && held_until - held_from < 12000,
          $sformatf("the extraction beside the held K = 1 rebuild took %0d cycles with pred_ready low",
                    held_until - held_from));
    $display("stall with pred_ready low: extraction %0d ran from cycle %0d to %0d beside the K = 1 rebuild",
             held_extraction, held_from, held_until);
  endtask

  // Turn: grids whose paths lie in banks p and p + 4 alone, each extraction overlapping the next grid's
  // turn pass.  Each grid after the first holds its last beat until the previous extraction has started.
  // The next grid's turn pass then starts at least 3,072 cycles (passes 1 to 3) after that beat.  It also
  // ends at least 3,072 cycles (passes 5 to 7) before that grid's own extraction starts, which in turn
  // starts after the previous extraction has ended.  Both bounds are taken from the STATUS polls.
  task automatic check_turn_overlap(input int grid);
    longint unsigned last_beat;
    longint signed earliest_turn;
    longint signed latest_turn_end;
    last_beat = grid_last_cycle[plan_grid_base + grid + 1];
    earliest_turn = longint'(last_beat) + 3072;
    latest_turn_end = longint'(start_latest[grid + 1]) - 3072;
    $display("turn overlap: extraction %0d from cycle %0d..%0d to %0d..%0d, grid %0d last beat %0d, %s %0d to %0d",
             grid, start_earliest[grid], start_latest[grid], end_earliest[grid], end_latest[grid], grid + 1,
             last_beat, "its turn pass within", earliest_turn, latest_turn_end);
    check(longint'(start_latest[grid]) <= earliest_turn,
          $sformatf("extraction %0d may have started after grid %0d's turn pass began", grid, grid + 1));
    check(latest_turn_end <= longint'(end_earliest[grid]),
          $sformatf("grid %0d's turn pass may have ended after extraction %0d", grid + 1, grid));
  endtask

  task automatic run_turn();
    int pairs;
    longint total;
    watchdog_cycles = 95000;
    load_case("pairs", pairs);
    configure();
    total = 0;
    plan_hold_last = 1'b1;
    for (int episode = 0; episode < 2; episode++) begin
      if (episode == 0)
        plan_segments = {grid_segment(pairs, 0), grid_segment(pairs, 1)};
      else
        plan_segments = {grid_segment(pairs, 2), grid_segment(pairs, 0)};
      run_plan(1'b1, 45000);
      if (start_latest.size() == 2 && end_earliest.size() == 2 && grid_last_cycle.size() == plan_grid_base + 2)
        check_turn_overlap(0);
      else
        fail($sformatf("turn episode %0d did not see two extractions and two grids", episode));
      foreach (plan[i])
        total += expect_saturations[plan[i]];
    end
    plan_hold_last = 1'b0;
    reg_expect(REG_SATURATIONS, total[31:0], "SATURATIONS after the four grids");
    check_counters(4, 4, "turn");
  endtask

  // K: writes above 16 and unmapped addresses, then K = 1, 16 and 0 back to back
  task automatic run_k();
    int workload;
    int single;
    int misplaced;
    int first_prediction;
    longint unsigned stream_cycles;
    watchdog_cycles = 60000;
    load_case("single", single);
    load_case("workload", workload);
    load_case("misplaced", misplaced);
    configure();
    reg_write(REG_PATHS, 32'd17);
    reg_expect(REG_PATHS, 32'd16, "PATHS after a write of 17");
    reg_write(REG_PATHS, 32'd31);
    reg_expect(REG_PATHS, 32'd16, "PATHS after a write of 31");
    reg_write(REG_PATHS, 32'd5);
    reg_expect(REG_PATHS, 32'd5, "PATHS after a write of 5");
    reg_write(12'h200, 32'hFFFF_FFFF);
    reg_expect(12'h200, 32'h0, "unmapped address 0x200");
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'hFFC, 32'h0, "unmapped address 0xFFC");
    reg_expect(12'h028, 32'h0, "unmapped address 0x028");
    first_prediction = predictions_done;
    plan_segments = {grid_segment(single, 0), grid_segment(workload, 2), grid_segment(misplaced, 1)};
    run_plan(1'b1, 55000);
    check_counters(3, 3, "k");

    // K = 0 rebuild at the rate of port 8, with no refine traffic beside it
    if (prediction_last_cycle.size() == first_prediction + 3) begin
      stream_cycles = prediction_last_cycle[first_prediction + 2] - prediction_first_cycle[first_prediction + 2]
                      + 1;
      $display("K = 0 prediction: %0d cycles from the first to the last beat", stream_cycles);
      check(stream_cycles <= ZERO_PATH_STREAM_CYCLES,
            $sformatf("the K = 0 prediction took %0d cycles from the first to the last beat, expected at most %0d",
                      stream_cycles, ZERO_PATH_STREAM_CYCLES));
    end else begin
      fail("the K = 0 prediction was not seen");
    end
  endtask

  // One bank: sixteen paths whose neighbourhoods each lie in one bank, so that the extraction is as long as it
  // gets, and a second grid whose transform starts beside that extraction
  task automatic run_one_bank();
    logic [31:0] transform_cycles;
    int one_bank;
    watchdog_cycles = 60000;
    load_case("one_bank", one_bank);
    configure();
    plan_segments = {grid_segment(one_bank, 0), grid_segment(one_bank, 1)};
    run_plan(1'b1, 55000);
    reg_read(REG_TRANSFORM_CYCLES, transform_cycles);
    $display("one bank: TRANSFORM_CYCLES %0d, extraction %0d cycles", transform_cycles,
             extraction_end_cycle[0] - extraction_start_cycle[0]);
    check(transform_cycles <= 8192, $sformatf("the second grid's transform took %0d cycles", transform_cycles));
    check_counters(2, 2, "one_bank");
  endtask

  // Edges: wrap on every axis and bank boundaries, neighbouring paths, both saturation rails of the first and
  // the second butterfly stage, negative Doppler at a fractional target slot; full path tables and the
  // saturation count
  task automatic run_edges();
    int edges;
    int rails;
    int negative_doppler;
    int quarter;
    int second_stage;
    longint total;
    watchdog_cycles = 95000;
    load_case("edges", edges);
    load_case("rails", rails);
    load_case("negative_doppler", negative_doppler);
    load_case("quarter", quarter);
    load_case("second_stage", second_stage);
    configure();
    full_page_reads = 1'b1;
    plan_segments = {grid_segment(edges, 0), grid_segment(rails, 0), grid_segment(negative_doppler, 0),
                     grid_segment(quarter, 0), grid_segment(second_stage, 0)};
    run_plan(1'b0, 90000);
    total = 0;
    foreach (plan[i])
      total += expect_saturations[plan[i]];
    reg_expect(REG_SATURATIONS, total[31:0], "SATURATIONS after the five grids");
    reg_write(REG_SATURATIONS, 32'h0);
    reg_expect(REG_SATURATIONS, 32'h0, "SATURATIONS after a write");
    check_counters(5, 5, "edges");
  endtask

  // Framing: srs_last early and late around good grids, ERROR.framing, then CONTROL.enable cleared in
  // mid-fill
  task automatic run_framing();
    int misplaced;
    int single;
    int quarter;
    longint unsigned taken;
    watchdog_cycles = 60000;
    load_case("misplaced", misplaced);
    load_case("single", single);
    load_case("quarter", quarter);
    configure();
    plan_segments = {case_segment(misplaced, 0), case_segment(misplaced, 1), case_segment(misplaced, 2),
                     case_segment(misplaced, 3)};
    fork
      run_plan(1'b1, 40000);
      begin
        int done;
        @(posedge clk);
        done = jobs_done;
        while (jobs_done < done + 1)
          @(posedge clk);
        wait_cycles(40);
        reg_expect(REG_ERROR, 32'h1, "ERROR after an early srs_last");
        reg_write(REG_ERROR, 32'h0);
        reg_expect(REG_ERROR, 32'h1, "ERROR after a write of 0");
        reg_write(REG_ERROR, 32'h1);
        reg_expect(REG_ERROR, 32'h0, "ERROR after a write of 1");
        while (jobs_done < done + 2)
          @(posedge clk);
        wait_cycles(40);
        reg_expect(REG_ERROR, 32'h0, "ERROR after a good grid");
        while (jobs_done < done + 3)
          @(posedge clk);
        wait_cycles(40);
        reg_expect(REG_ERROR, 32'h1, "ERROR after a late srs_last");
        reg_write(REG_ERROR, 32'h1);
      end
    join
    reg_expect(REG_ERROR, 32'h0, "ERROR after the last good grid");
    check_counters(2, 2, "framing");

    // The grid being filled completes, and the next waits for CONTROL.enable
    plan_segments = {grid_segment(single, 0)};
    fork
      run_plan(1'b1, 30000);
      begin
        @(posedge clk);
        while (beats_taken < taken_base() + 2000)
          @(posedge clk);
        reg_write(REG_CONTROL, 32'h0);
      end
    join
    taken = beats_taken;
    srs_jobs.push_back(segment_job(grid_segment(quarter, 0)));
    wait_cycles(1500);
    check(beats_taken == taken, $sformatf("%0d SRS beats were taken with CONTROL.enable clear", beats_taken - taken));
    plan_segments = {grid_segment(quarter, 0)};
    plan_jobs_pushed = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    run_plan(1'b1, 30000);
    check_counters(4, 4, "framing");
  endtask

  // Core reset alone in mid register access: the open access completes with 0, an access made in reset
  // waits for its end, and one in the first reg_clk cycle after it sees the reset values
  task automatic reset_access_sweep();
    reg_result_t open_result;
    reg_result_t held_result;
    reg_result_t first_result;
    for (int i = 0; i < 8; i++) begin
      bit write;
      bit held;
      string access_kind;
      write = (i % 2) == 0;
      held = (i % 4) < 2;
      access_kind = "read";
      if (write)
        access_kind = "write";
      fork
        reg_access(write, write ? REG_PATHS : REG_TARGET_SLOT, 32'd3 + i, open_result);
        begin
          wait (reg_req === 1'b1);
          #(1.1 + 3.3 * i);
          rst_n = 1'b0;
                wait_cycles(48);
          #(period_ns * 0.29);
          rst_n = 1'b1;
          if (!held)
            reg_access(1'b0, REG_PATHS, '0, first_result);
        end
        if (held) begin
          wait (rst_n === 1'b0);
          wait_cycles(12);
          reg_access(1'b0, REG_ID, '0, held_result);
        end
      join
      check(!open_result.aborted, "an access open at a core reset was cut");

      // Acknowledged by the fourth reg_clk edge after the fall: the value or 0, later: 0
      if (open_result.ack_ns > core_reset_fall_ns) begin
        logic [31:0] value;
        value = write ? 32'h0 : TARGET_SLOT_RESET;
        if (open_result.ack_ns <= fourth_edge_ns + 0.001)
          check(open_result.rdata === 32'h0 || open_result.rdata === value,
                {$sformatf("%s open when rst_n fell %0.1f ns after reg_req, acknowledged by the fourth reg_clk edge: ",
                           access_kind, core_reset_fall_ns - open_result.request_ns),
                 $sformatf("reg_rdata 0x%08h, expected 0x%08h or 0", open_result.rdata, value)});
        else
          check(open_result.rdata === 32'h0,
                {$sformatf("%s open when rst_n fell %0.1f ns after reg_req (reg_ack seen %0.1f ns after the fall): ",
                           access_kind, core_reset_fall_ns - open_result.request_ns,
                           open_result.ack_ns - core_reset_fall_ns),
                 $sformatf("reg_rdata 0x%08h, expected 0", open_result.rdata)});
      end
      if (held) begin
        check(held_result.ack_ns > core_reset_rise_ns,
              $sformatf("an access made in core reset was acknowledged %0.1f ns before rst_n rose",
                        core_reset_rise_ns - held_result.ack_ns));
        check(held_result.rdata === ID_VALUE,
              $sformatf("ID read during a core reset: expected 0x%08h, seen 0x%08h", ID_VALUE, held_result.rdata));
        reg_expect(REG_PATHS, PATHS_RESET, "PATHS after a core reset in mid-access");
      end else begin
        check(first_result.rdata === PATHS_RESET,
              $sformatf("PATHS read in the first reg_clk cycle after a core reset: expected %0d, seen 0x%08h",
                        PATHS_RESET, first_result.rdata));
      end
      reg_expect(REG_TARGET_SLOT, TARGET_SLOT_RESET, "TARGET_SLOT after a core reset in mid-access");
    end
  endtask

  // Core reset of one to five clk cycles, falling after reg_req rises and before the port has passed the write
  // to the core.  The write may or may not be carried out before the reset, and TARGET_SLOT then holds its
  // reset value in either case.
  task automatic short_reset_access_sweep();
    reg_result_t open_result;
    for (int i = 0; i < 12; i++) begin
      real pulse_ns;
      pulse_ns = period_ns * (1.0 + 0.4 * real'(i));
      reg_write(REG_TARGET_SLOT, 32'h0000_0100 + 32'(i));
      fork
        reg_access(1'b1, REG_TARGET_SLOT, 32'h0000_4100 + 32'(i), open_result);
        begin
          wait (reg_req === 1'b1);
          #(0.2 + 0.15 * real'(i % 6));
          rst_n = 1'b0;
          #(pulse_ns);
          rst_n = 1'b1;
        end
      join
      check(!open_result.aborted, "a write open at a short core reset was cut");
      wait_cycles(16);
      reg_expect(REG_TARGET_SLOT, TARGET_SLOT_RESET,
                 $sformatf("TARGET_SLOT after a %0.2f ns core reset that met a write", pulse_ns));
    end
  endtask

  // A write raised while the register port is in its own reset, after reg_req was low at the reset's first
  // edge, and a core reset that falls before the port is released.  The write was open when rst_n fell, so
  // TARGET_SLOT holds its reset value after both resets.
  task automatic port_reset_access_sweep();
    reg_result_t open_result;
    for (int i = 0; i < 8; i++) begin
      real core_hold_ns;
      core_hold_ns = period_ns * real'(1 + 4 * (i % 4) * (i % 4));
      reg_write(REG_TARGET_SLOT, 32'h0000_0200 + 32'(i));
      @(posedge reg_clk);
      #(0.9);
      reg_rst_n = 1'b0;
      wait_reg_cycles(1 + i % 2);
      host_raise_in_port_reset = 1'b1;
      fork
        reg_access(1'b1, REG_TARGET_SLOT, 32'h0000_4200 + 32'(i), open_result);
        begin
          wait (reg_req === 1'b1);
          #(0.3 + 0.45 * real'(i));
          rst_n = 1'b0;
          #(core_hold_ns);
          rst_n = 1'b1;
        end
        begin
          wait (reg_req === 1'b1);
          wait_reg_cycles(2 + i % 4);
          #(1.1);
          reg_rst_n = 1'b1;
          host_raise_in_port_reset = 1'b0;
        end
      join
      check(!open_result.aborted, "a write raised during a register port reset was cut");
      wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
      wait_cycles(16);
      reg_expect(REG_TARGET_SLOT, TARGET_SLOT_RESET,
                 $sformatf("TARGET_SLOT after a %0.2f ns core reset that fell after a write was raised in a register port reset",
                           core_hold_ns));
    end
  endtask

  // A register port reset that spans the release of a core reset, a write raised in the port reset more than
  // nine reg_clk edges after rst_n rose, and a second core reset that falls before the port is released.  The
  // write was open when the second core reset fell and waited for no earlier one, so TARGET_SLOT holds its reset
  // value after the resets.
  task automatic port_reset_core_release_sweep();
    reg_result_t open_result;
    for (int i = 0; i < 8; i++) begin
      real second_hold_ns;
      second_hold_ns = period_ns * real'(1 + 4 * (i % 4) * (i % 4));
      reg_write(REG_TARGET_SLOT, 32'h0000_0300 + 32'(i));
      @(posedge reg_clk);
      #(0.9);
      rst_n = 1'b0;
      if (i % 2 == 0) begin
        wait_reg_cycles(2);
        #(0.7);
        reg_rst_n = 1'b0;
        wait_reg_cycles(2);
        #(0.5);
        rst_n = 1'b1;
      end else begin
        wait_cycles(20);
        #(period_ns * 0.29);
        rst_n = 1'b1;
        wait_reg_cycles(i % 4 - 1);
        #(1.3);
        reg_rst_n = 1'b0;
      end
      wait_reg_cycles(12 + 2 * i);
      host_raise_in_port_reset = 1'b1;
      fork
        reg_access(1'b1, REG_TARGET_SLOT, 32'h0000_4300 + 32'(i), open_result);
        begin
          wait (reg_req === 1'b1);
          #(0.3 + 0.45 * real'(i));
          rst_n = 1'b0;
          #(second_hold_ns);
          rst_n = 1'b1;
        end
        begin
          wait (reg_req === 1'b1);
          wait_reg_cycles(2 + i % 4);
          #(1.1);
          reg_rst_n = 1'b1;
          host_raise_in_port_reset = 1'b0;
        end
      join
      check(!open_result.aborted, "a write raised during a register port reset was cut");
      wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
      wait_cycles(16);
      reg_expect(REG_TARGET_SLOT, TARGET_SLOT_RESET,
                 $sformatf("TARGET_SLOT after a %0.2f ns core reset that fell after a write was raised in a register port reset that spanned an earlier core release",
                           second_hold_ns));
    end
  endtask

  task automatic run_reset_core();
    int workload;
    watchdog_cycles = 110000;
    load_case("workload", workload);
    reset_access_sweep();
    short_reset_access_sweep();
    port_reset_access_sweep();
    port_reset_core_release_sweep();
    configure();
    plan_segments = {grid_segment(workload, 0), grid_segment(workload, 1)};

    // Mid-fill of the second grid, while the first is in its first passes.  The estimator goes on with
    // the rest of the grid, which the design must discard.
    fork
      run_plan(1'b1, 30000);
      begin
        @(posedge clk);
        while (beats_taken < taken_base() + longint'(GRID_BEATS) + 2000)
          @(posedge clk);
        fork
          core_reset(30, 1'b0);
          after_core_reset("mid-fill");
        join
      end
    join
    wait_plan_idle();
    configure();
    wait_source_idle();
    wait_cycles(20);
    reg_expect(REG_ERROR, 32'h1, "ERROR after the rest of a grid cut by a core reset");
    reg_write(REG_ERROR, 32'h1);
    check_counters(0, 0, "after the mid-fill reset");

    // Mid-turn: about 3,600 cycles into the first grid's transform (pass 4)
    fork
      run_plan(1'b1, 30000);
      begin
        int grids;
        @(posedge clk);
        grids = grids_completed;
        while (grids_completed == grids)
          @(posedge clk);
        wait_cycles(3600);
        fork
          core_reset(25, 1'b1);
          after_core_reset("mid-turn");
        join
      end
    join
    wait_plan_idle();
    configure();
    check_counters(0, 0, "after the mid-turn reset");

    // Mid-extraction
    fork
      run_plan(1'b1, 30000);
      begin
        @(posedge clk);
        while (extraction_starts == 0)
          @(posedge clk);
        wait_cycles(test_range(10, 200));
        fork
          core_reset(25, 1'b1);
          after_core_reset("mid-extraction");
        join
      end
    join
    wait_plan_idle();
    configure();

    // Mid-gather, 100 beats into the first prediction
    fork
      run_plan(1'b1, 40000);
      begin
        int done;
        @(posedge clk);
        done = predictions_done;
        while (sink_beat < 100 && predictions_done == done)
          @(posedge clk);
        fork
          core_reset(25, 1'b1);
          after_core_reset("mid-gather");
        join
      end
    join
    wait_plan_idle();
    configure();
    check(predictions_cut > 0, "the mid-gather reset did not cut a prediction");

    // Then two grids, checked in full
    run_plan(1'b1, 40000);
    check_counters(2, 2, "after the core resets");
  endtask

  // Register port reset alone: in mid-access, then while grids run
  task automatic run_reset_reg();
    reg_result_t open_result;
    reg_result_t first_result;
    logic [31:0] previous_paths;
    int workload;
    watchdog_cycles = 45000;
    load_case("workload", workload);
    configure();
    for (int i = 0; i < 16; i++) begin
      logic [31:0] attempt;
      logic [31:0] next;
      logic [31:0] slot_value;
      logic [31:0] paths_seen;
      bit other_address;
      previous_paths = written_paths;
      attempt = 1 + i % 8;
      next = 9 + i % 8;
      slot_value = 32'h0300 + i;
      other_address = (i % 2) == 1;
      fork
        reg_access(1'b1, REG_PATHS, attempt, open_result);
        begin
          wait (reg_req === 1'b1);
          #(0.7 + 1.55 * i);
          reg_rst_n = 1'b0;
          wait_reg_cycles(3 + i % 3);
          #(1.3);
          reg_rst_n = 1'b1;
          if (other_address)
            reg_access(1'b1, REG_TARGET_SLOT, slot_value, first_result);
          else
            reg_access(1'b0, REG_PATHS, '0, first_result);
        end
      join
      check(!first_result.aborted, "the first access after a register port reset was cut");

      // The first access after the reset goes to another address every other time, so that a cut write
      // carried out late, or at the new access's address, shows in either register
      if (other_address) begin
        written_target_slot = slot_value;
        reg_read(REG_PATHS, paths_seen);
        reg_expect(REG_TARGET_SLOT, slot_value,
                   "TARGET_SLOT written in the first reg_clk cycle after a register port reset");
      end else begin
        paths_seen = first_result.rdata;
      end
      if (open_result.aborted)
        check(paths_seen === previous_paths || paths_seen === attempt,
              $sformatf("PATHS after a write cut by reg_rst_n: 0x%08h, expected %0d or %0d", paths_seen,
                        previous_paths, attempt));
      else
        check(paths_seen === attempt,
              $sformatf("PATHS after a completed write: 0x%08h, expected %0d", paths_seen, attempt));
      reg_write(REG_PATHS, next);
      reg_expect(REG_PATHS, next, "PATHS written after a register port reset");
      wait_cycles(60);
      reg_expect(REG_PATHS, next, "PATHS 60 cycles later (a cut write must not be repeated)");
      reg_expect(REG_TARGET_SLOT, written_target_slot, "TARGET_SLOT 60 cycles after a register port reset");
    end

    // Resets of the register port while grids run; the observer repeats its cut accesses
    retry_aborted = 1'b1;
    plan_segments = {grid_segment(workload, 0), grid_segment(workload, 1)};
    fork
      run_plan(1'b1, 40000);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(test_range(2500, 5000));
        #(0.9);
        reg_rst_n = 1'b0;
        wait_reg_cycles(test_range(2, 6));
        #(1.7);
        reg_rst_n = 1'b1;
      end
    join
    retry_aborted = 1'b0;
    check_counters(2, 2, "reset_reg");
  endtask

  // Idle: long enough for every bank's root clock gate to close, also in mid-fill, then register accesses
  // and a grid
  task automatic run_idle();
    int single;
    int negative_doppler;
    longint unsigned idle_start;
    watchdog_cycles = 45000;
    load_case("single", single);
    load_case("negative_doppler", negative_doppler);
    wait_cycles(600);
    configure();
    reg_expect(REG_ID, ID_VALUE, "ID after idle");
    plan_long_gap = 900;
    plan_segments = {grid_segment(single, 0)};
    fork
      run_plan(1'b1, 30000);
      begin
        while (source_gap < 300)
          @(posedge clk);
        reg_expect(REG_STATUS, 32'h1, "STATUS in a gap of the first grid's fill");
      end
    join
    plan_long_gap = 0;
    idle_start = cycle;
    wait_cycles(800);
    print_figure("idle_start_ns", cycle_ns(idle_start));
    print_figure("idle_end_ns", cycle_ns(cycle));
    reg_expect(REG_PATHS, 32'd1, "PATHS after idle");
    wait_cycles(400);
    plan_segments = {grid_segment(negative_doppler, 0)};
    run_plan(1'b1, 30000);
    check_counters(2, 2, "idle");
  endtask

  initial begin
    #0.001;
    start_up();
    check_reset_values("after reset");
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "turn": run_turn();
      "k": run_k();
      "edges": run_edges();
      "framing": run_framing();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "idle": run_idle();
      "one_bank": run_one_bank();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_idle_status("at the end");
    finish_run();
  end

endmodule
