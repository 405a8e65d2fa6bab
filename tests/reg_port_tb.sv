// Unit bench of the register port crossing under random host traffic, core resets and port resets
`timescale 1ns / 1ps

module reg_port_tb;

  localparam real CLK_PERIOD_NS = 0.678168;
  localparam int ERROR_LIMIT = 20;
  localparam int WORDS = 4;

  // Deadlock bounds. An access must end within ACCESS_LIMIT_REG_CYCLES reg_clk cycles and ACCESS_LIMIT_CLK_CYCLES
  // clk cycles of its reg_req or of the last reset edge, whichever is later. The flag's round trip and one access
  // take about 20 reg_clk cycles.
  localparam int ACCESS_LIMIT_REG_CYCLES = 40;
  localparam int ACCESS_LIMIT_CLK_CYCLES = 60;
  localparam int ACK_FALL_LIMIT = 8;
  localparam int HOLD_LIMIT_EDGES = 12;

  // Design under test
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic reset_n = 1'b0;
  logic reg_reset_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire access_valid;
  wire access_write;
  wire [11:0] access_address;
  wire [31:0] access_write_data;
  logic access_done = 1'b0;
  logic [31:0] access_read_data = '0;

  reg_port dut (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  // Run options
  int unsigned seed = 1;
  real reg_period_ns = 4.0;
  int scenarios = 20000;
  bit started = 1'b0;

  int unsigned random_state = 32'h1357_9BDF;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 100000) / 100000.0;
  endfunction

  // Without +reg_period_ns the seed picks the reg_clk period: 4 ns, about 10 ns, about 40 ns, or any from 4 to
  // 60 ns. The odd values keep the two clocks from lining up.
  function automatic real period_for_seed();
    case ((seed - 1) % 4)
      0: return 4.0;
      1: return 9.7;
      2: return 41.3;
      default: return 4.0 + 56.0 * random_fraction();
    endcase
  endfunction

  initial begin : clocks
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scenarios=%d", scenarios));
    random_state = random_state ^ (seed * 32'h2545_F491);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = period_for_seed();
    $display("reg_port_tb: seed %0d, reg_clk period %0.3f ns, %0d scenarios", seed, reg_period_ns, scenarios);
    started = 1'b1;
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(0.05 + random_fraction() * reg_period_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Reporting
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR seed=%0d time=%0.3fns: %s", seed, $realtime, what);
  endfunction

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  // Accesses. reg_wdata carries the access number, for reads too, so that the core side can tell which access
  // it carries out.
  typedef struct {
    bit write;
    int index;
    real request_time;
    real raised_time;
    real ack_time;
    bit acked;
    bit aborted;
    bit ended;
    logic [31:0] read_data;
    bit carried;
    real carry_time;
    logic [31:0] carry_value;
  } access_t;

  access_t accesses [int];
  int next_id = 1;
  int current_id = 0;

  // Core resets: the fall, the second and fourth reg_clk edges after it, and the start of the stretch in which
  // the port holds core resets. That stretch runs from a fall until the reg_clk side has seen the flag clear, and
  // a fall inside it joins the earlier reset.
  real fall_time [$];
  real second_edge [$];
  real fourth_edge [$];
  int edges_after [$];
  real held_since [$];
  bit held = 1'b0;
  real held_start = 0.0;
  real last_reset_edge = 0.0;
  int core_resets = 0;
  int port_resets = 0;

  function automatic void note_core_reset_fall();
    if (!held) begin
      held = 1'b1;
      held_start = $realtime;
    end
    fall_time.push_back($realtime);
    second_edge.push_back(1.0e15);
    fourth_edge.push_back(1.0e15);
    edges_after.push_back(0);
    held_since.push_back(held_start);
    last_reset_edge = $realtime;
    core_resets++;
  endfunction

  always @(posedge reg_clk) begin
    for (int k = fall_time.size() - 1; k >= 0 && edges_after[k] < 4; k--) begin
      edges_after[k]++;
      if (edges_after[k] == 2)
        second_edge[k] = $realtime;
      if (edges_after[k] == 4)
        fourth_edge[k] = $realtime;
    end
    if (held && reset_n && !dut.core_reset_flag && !dut.core_reset_seen)
      held = 1'b0;
  end

  // Hold of a core reset: the port must see the flag clear within HOLD_LIMIT_EDGES rising edges of reg_clk after
  // reset_n rises, also when a port reset falls in that time, so that a port reset cannot lengthen the hold.
  // A later core reset restarts the count.
  int hold_edges = -1;
  bit hold_port = 1'b0;
  int hold_max [2] = '{0, 0};
  int hold_count [2] = '{0, 0};
  int clear_min = 1000;
  int clear_max = 0;

  always @(posedge reset_n) begin
    hold_edges = 0;
    hold_port = !reg_reset_n;
  end

  always @(negedge reset_n)
    hold_edges = -1;

  always @(posedge reg_clk)
    if (hold_edges >= 0) begin
      hold_edges++;
      if (!reg_reset_n)
        hold_port = 1'b1;
      if (hold_edges > HOLD_LIMIT_EDGES) begin
        fail($sformatf("the port still sees the flag of a core reset %0d rising edges of reg_clk after reset_n rose%s",
                       hold_edges, hold_port ? ", with a port reset in that time" : ""));
        hold_edges = -1;
      end
    end

  always @(negedge dut.core_reset_flag)
    if (hold_edges >= 0 && reset_n) begin
      if (hold_edges < clear_min)
        clear_min = hold_edges;
      if (hold_edges > clear_max)
        clear_max = hold_edges;
    end

  always @(negedge dut.core_reset_seen)
    if (hold_edges >= 0) begin
      checks++;
      hold_count[hold_port]++;
      if (hold_edges > hold_max[hold_port])
        hold_max[hold_port] = hold_edges;
      hold_edges = -1;
    end

  // An access made while the port held an earlier core reset waits for it, and the port may carry it out
  // after any later core reset that joins that one.
  function automatic bit waiting_at(input int id, input int k);
    return held_since[k] < fall_time[k] && accesses[id].request_time >= held_since[k];
  endfunction

  // Core side model: carries out an access, then answers after 1 to 4 cycles. A core reset returns the words
  // to their reset values.
  logic [31:0] words [WORDS];
  bit core_busy = 1'b0;
  int done_wait = 0;
  logic [31:0] done_value = '0;
  int last_carried = 0;
  int carried_count = 0;
  int waited_count = 0;

  function automatic logic [31:0] reset_value(input int index);
    return 32'h0000_0800 + index;
  endfunction

  task automatic carry_out();
    int id;
    int index;
    bit waited;
    id = int'(access_write_data);
    index = access_address[3:2];
    checks++;
    if (!accesses.exists(id) || accesses[id].request_time < 0.0) begin
      fail($sformatf("carried out an access that the host did not make (data %h, address %h)", access_write_data,
                     access_address));
      return;
    end
    if (accesses[id].carried) begin
      fail($sformatf("access %0d carried out twice", id));
      return;
    end
    if (id < last_carried)
      fail($sformatf("access %0d carried out after access %0d", id, last_carried));
    last_carried = id;
    carried_count++;
    accesses[id].carried = 1'b1;
    accesses[id].carry_time = $realtime;
    accesses[id].carry_value = access_write ? 32'h0 : words[index];
    if (access_write !== accesses[id].write || access_address !== 12'(accesses[id].index * 4))
      fail($sformatf("access %0d carried out as write %b to %h, made as write %b to %h", id, access_write,
                     access_address, accesses[id].write, 12'(accesses[id].index * 4)));
    if (accesses[id].ack_time >= 0.0)
      fail($sformatf("access %0d carried out after its reg_ack rose at %0.3f", id, accesses[id].ack_time));
    if (accesses[id].raised_time < 0.0) begin
      fail($sformatf("access %0d carried out without a request from the reg_clk side", id));
      return;
    end

    // A request raised before the reg_clk side could have seen a core reset is never carried out after it
    for (int k = fall_time.size() - 1; k >= 0 && fourth_edge[k] > accesses[id].raised_time; k--)
      if (fall_time[k] < $realtime)
        fail($sformatf({"access %0d: request raised at %0.3f before the fourth reg_clk edge after the core reset at ",
                        "%0.3f, carried out after that reset"}, id, accesses[id].raised_time, fall_time[k]));

    // Nor is an access that was open at a core reset and not waiting for an earlier one
    waited = 1'b0;
    for (int k = fall_time.size() - 1; k >= 0 && fall_time[k] > accesses[id].request_time; k--) begin
      if (fall_time[k] < $realtime) begin
        if (waiting_at(id, k))
          waited = 1'b1;
        else
          fail($sformatf({"access %0d: reg_req rose at %0.3f before the core reset at %0.3f and did not wait for an ",
                          "earlier one, carried out after that reset"}, id, accesses[id].request_time, fall_time[k]));
      end
    end
    if (waited)
      waited_count++;
  endtask

  always @(posedge clk) begin : core_model
    if (!reset_n) begin
      for (int i = 0; i < WORDS; i++)
        words[i] <= reset_value(i);
      core_busy <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid === 1'b1) begin
        if (core_busy)
          fail("access_valid while the previous access runs");
        carry_out();
        if (access_write)
          words[access_address[3:2]] <= access_write_data;
        core_busy <= 1'b1;
        done_value <= access_write ? 32'h0 : words[access_address[3:2]];
        done_wait = random_range(0, 3);
      end else if (core_busy) begin
        if (done_wait == 0) begin
          core_busy <= 1'b0;
          access_done <= 1'b1;
          access_read_data <= done_value;
        end else begin
          done_wait--;
        end
      end
    end
  end

  // Request and acknowledge of the current access
  always @(posedge dut.request)
    if (current_id > 0)
      accesses[current_id].raised_time = $realtime;

  always @(posedge reg_ack)
    if (current_id > 0 && accesses[current_id].ack_time < 0.0)
      accesses[current_id].ack_time = $realtime;

  // Host
  // Pins change at the falling edge of reg_clk and are sampled at the rising edge, as a synchronous host would.
  bit start_request = 1'b0;
  bit stopping = 1'b0;
  bit host_done = 1'b0;
  int ended_zero = 0;
  int aborted_count = 0;

  // reg_rdata while reg_ack is high, for an access open at a core reset: 0 from the fourth reg_clk edge after it
  function automatic void check_read_data(input int id, input logic [31:0] value);
    for (int k = fall_time.size() - 1; k >= 0 && fall_time[k] > accesses[id].request_time; k--)
      if (!waiting_at(id, k) && $realtime > fourth_edge[k] + 0.001 && value !== 32'h0)
        fail($sformatf({"access %0d: reg_rdata %h with reg_ack high after the fourth reg_clk edge after the ",
                        "core reset at %0.3f"}, id, value, fall_time[k]));
  endfunction

  // Outcome of an access that has ended. It is free to end with read data 0 and not be carried out if its reg_req
  // rose before the second reg_clk edge after a core reset that fell before reg_ack rose. Otherwise it is carried
  // out and returns its value.
  function automatic void judge(input int id);
    access_t a;
    bit excused;
    a = accesses[id];
    checks++;
    if (a.aborted)
      return;
    if (a.write && a.read_data !== 32'h0)
      fail($sformatf("write %0d acknowledged with reg_rdata %h", id, a.read_data));
    excused = 1'b0;
    for (int k = fall_time.size() - 1; k >= 0 && second_edge[k] > a.request_time; k--)
      if (fall_time[k] < a.ack_time)
        excused = 1'b1;
    if (!a.carried && a.read_data === 32'h0)
      ended_zero++;
    if (!excused && !a.carried)
      fail($sformatf("access %0d acknowledged but never carried out (reg_req at %0.3f, reg_ack at %0.3f)", id,
                     a.request_time, a.ack_time));
    else if (!excused && a.read_data !== a.carry_value)
      fail($sformatf("read %0d returned %h, expected %h", id, a.read_data, a.carry_value));
    else if (excused && !a.carried && a.read_data !== 32'h0)
      fail($sformatf("access %0d ended by a core reset with reg_rdata %h", id, a.read_data));
    else if (excused && a.carried && a.read_data !== 32'h0 && a.read_data !== a.carry_value)
      fail($sformatf("read %0d returned %h, expected 0 or %h", id, a.read_data, a.carry_value));
  endfunction

  task automatic scramble_pins();
    reg_we = next_random();
    reg_addr = next_random();
    reg_wdata = next_random();
  endtask

  task automatic run_access();
    int id;
    int wait_count;
    real limit;
    id = next_id++;
    accesses[id] = '{write: (random_range(0, 9) < 7), index: random_range(0, WORDS - 1), request_time: $realtime,
                     raised_time: -1.0, ack_time: -1.0, acked: 1'b0, aborted: 1'b0, ended: 1'b0,
                     read_data: '0, carried: 1'b0, carry_time: -1.0, carry_value: '0};
    current_id = id;
    reg_we = accesses[id].write;
    reg_addr = 12'(accesses[id].index * 4);
    reg_wdata = id;
    reg_req = 1'b1;

    // Wait for reg_ack or a port reset
    forever begin
      @(posedge reg_clk);
      if (reg_reset_n !== 1'b1) begin
        accesses[id].aborted = 1'b1;
        break;
      end
      if (reg_ack === 1'b1) begin
        accesses[id].acked = 1'b1;
        accesses[id].read_data = reg_rdata;
        check_read_data(id, reg_rdata);
        break;
      end
      limit = (accesses[id].request_time > last_reset_edge ? accesses[id].request_time : last_reset_edge)
              + ACCESS_LIMIT_REG_CYCLES * reg_period_ns + ACCESS_LIMIT_CLK_CYCLES * CLK_PERIOD_NS;
      if ($realtime > limit) begin
        fail($sformatf({"access %0d: no reg_ack %0d reg_clk cycles after its reg_req or the last reset (flag %b, ",
                        "probe %b, answer %b, reg_clk side state %0d)"},
                       id, ACCESS_LIMIT_REG_CYCLES, dut.core_reset_flag, dut.reset_probe, dut.reset_answer,
                       dut.host_state));
        finish_run();
      end
    end

    if (accesses[id].aborted) begin
      // The host either drops reg_req at once or keeps it high through the port reset
      aborted_count++;
      if (random_range(0, 1) == 0) begin
        while (reg_reset_n !== 1'b1) begin
          @(posedge reg_clk);
          check(reg_ack === 1'b0, $sformatf("access %0d: reg_ack high in a port reset", id));
        end
        repeat (random_range(0, 4)) begin
          @(posedge reg_clk);
          check(reg_ack === 1'b0, $sformatf("access %0d: reg_ack high after the port reset that ended it", id));
        end
      end
      @(negedge reg_clk);
      reg_req = 1'b0;
      scramble_pins();
    end else begin
      // Hold reg_req for up to three more cycles, watching for the late change of reg_rdata to 0
      repeat (random_range(0, 3)) begin
        @(posedge reg_clk);
        if (reg_reset_n !== 1'b1)
          break;
        if (reg_ack === 1'b1)
          check_read_data(id, reg_rdata);
      end
      @(negedge reg_clk);
      reg_req = 1'b0;
      scramble_pins();
      wait_count = 0;
      while (reg_ack !== 1'b0 && wait_count < ACK_FALL_LIMIT) begin
        @(posedge reg_clk);
        wait_count++;
        if (reg_ack === 1'b1)
          check_read_data(id, reg_rdata);
      end
      check(reg_ack === 1'b0, $sformatf("access %0d: reg_ack still high %0d reg_clk cycles after reg_req fell", id,
                                         ACK_FALL_LIMIT));
    end
    accesses[id].ended = 1'b1;
    judge(id);
  endtask

  // The host makes one access at a time with 0 to 3 idle cycles between them, and none while the port reset is
  // asserted. A new access that starts at once meets the port while it still closes the previous one.
  initial begin : host
    int idle;
    wait (reg_reset_n === 1'b1);
    while (!stopping) begin
      @(negedge reg_clk);
      while (reg_reset_n !== 1'b1)
        @(negedge reg_clk);
      start_request = 1'b0;
      run_access();
      idle = random_range(0, 5) < 2 ? 0 : random_range(1, 3);
      for (int i = 0; i < idle && !start_request; i++)
        @(negedge reg_clk);
    end
    host_done = 1'b1;
  end

  // Four-state check of the outputs and the crossing's state, from the end of power-up on
  bit armed = 1'b0;

  function automatic void check_known(input string side);
    if ($isunknown({reg_ack, reg_rdata, access_valid}))
      fail($sformatf("unknown output at %s: reg_ack %b, reg_rdata %h, access_valid %b", side, reg_ack, reg_rdata,
                     access_valid));
    if ($isunknown({dut.host_state, dut.request, dut.ack, dut.request_in, dut.request_released,
                    dut.request_early, dut.request_cut, dut.acknowledge_seen, dut.core_reset_seen,
                    dut.reset_probe_seen, dut.reset_answer, dut.reset_tick, dut.core_in_reset_seen}))
      fail($sformatf("unknown reg_clk side state at %s", side));
    if ($isunknown({dut.core_state, dut.request_seen, dut.core_reset_flag, dut.reset_probe, dut.reset_answer_seen,
                    dut.reset_tick_seen, dut.reset_tick_last, dut.tick_count, dut.acknowledge,
                    dut.request_dropped, dut.core_in_reset}))
      fail($sformatf("unknown clk side state at %s", side));
  endfunction

  always @(posedge reg_clk)
    if (armed)
      check_known("a reg_clk edge");

  always @(posedge clk)
    if (armed)
      check_known("a clk edge");

  // reg_ack and reg_rdata change only at rising edges of reg_clk, except that reg_ack falls with the port reset
  real last_reg_edge = -1.0;

  always @(posedge reg_clk)
    last_reg_edge = $realtime;

  always @(reg_rdata)
    if (armed && $realtime != last_reg_edge)
      fail($sformatf("reg_rdata changed to %h away from a reg_clk edge", reg_rdata));

  always @(reg_ack)
    if (armed && $realtime != last_reg_edge && !(reg_ack === 1'b0 && reg_reset_n === 1'b0))
      fail($sformatf("reg_ack changed to %b away from a reg_clk edge", reg_ack));

  // Resets
  // The core reset is driven as the spine's reset, from clk edges, for 1 clk cycle up to six reg_clk cycles. The
  // port reset is driven as its reset synchronizer's output: it falls at any time and lasts two to six reg_clk
  // edges.
  function automatic int core_reset_cycles();
    case (random_range(0, 3))
      0: return 1;
      1: return random_range(2, 12);
      2: return int'(reg_period_ns * (1.0 + 5.0 * random_fraction()) / CLK_PERIOD_NS) + 1;
      default: return random_range(1, 4);
    endcase
  endfunction

  // The host starts an access in the first reg_clk cycle after some resets end
  task automatic maybe_start_request();
    if (random_range(0, 2) == 0)
      start_request = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    reset_n <= 1'b0;
    note_core_reset_fall();
    repeat (cycles) @(posedge clk);
    reset_n <= 1'b1;
    last_reset_edge = $realtime;
    maybe_start_request();
  endtask

  task automatic port_reset_pulse();
    reg_reset_n = 1'b0;
    last_reset_edge = $realtime;
    port_resets++;
    repeat (random_range(2, 6)) @(posedge reg_clk);
    reg_reset_n <= 1'b1;
    last_reset_edge = $realtime;
    maybe_start_request();
  endtask

  task automatic wait_reg_cycles(input real cycles);
    #(cycles * reg_period_ns);
  endtask

  // Events inside the port that some scenarios aim at. A port that never shows the event is waited for at most
  // 40 reg_clk cycles.
  task automatic wait_for_event(input int which);
    fork
      begin
        case (which)
          0: @(negedge dut.core_reset_flag);
          1: @(edge dut.reset_probe);
          2: @(posedge dut.reset_answer);
          default: @(negedge reg_ack);
        endcase
      end
      wait_reg_cycles(40.0);
    join_any
    disable fork;
  endtask

  int scenario_count [11];

  initial begin : resets
    int kind;
    wait (started);

    // Power-up: both resets low for four reg_clk cycles and 24 clk cycles, then the core reset released up to
    // eight reg_clk cycles after the port reset, so that the first accesses wait for it
    note_core_reset_fall();
    fork
      repeat (4) @(posedge reg_clk);
      repeat (24) @(posedge clk);
    join
    @(posedge reg_clk);
    reg_reset_n <= 1'b1;
    wait_reg_cycles(8.0 * random_fraction());
    @(posedge clk);
    reset_n <= 1'b1;
    last_reset_edge = $realtime;
    @(posedge clk);
    armed = 1'b1;

    for (int s = 0; s < scenarios && !finished; s++) begin
      repeat (random_range(2, 50)) @(posedge reg_clk);
      wait_reg_cycles(random_fraction());
      kind = random_range(0, 10);
      scenario_count[kind]++;
      case (kind)
        0: core_reset_pulse(core_reset_cycles());
        1: begin
          // At a phase of an access
          wait (reg_req === 1'b1);
          wait_reg_cycles(4.0 * random_fraction());
          core_reset_pulse(core_reset_cycles());
        end
        2: begin
          // A second reset while the first one's flag makes its round trip
          core_reset_pulse(core_reset_cycles());
          wait_reg_cycles(5.0 * random_fraction());
          core_reset_pulse(core_reset_cycles());
        end
        3: begin
          // A second reset just after the flag clears
          core_reset_pulse(core_reset_cycles());
          wait_for_event(0);
          wait_reg_cycles(3.0 * random_fraction());
          core_reset_pulse(core_reset_cycles());
        end
        4: begin
          // Port reset alone, sometimes in an access
          if (random_range(0, 1) == 0) begin
            wait (reg_req === 1'b1);
            wait_reg_cycles(6.0 * random_fraction());
          end
          port_reset_pulse();
        end
        5: begin
          // Both resets at random offsets
          fork
            core_reset_pulse(core_reset_cycles());
            begin
              wait_reg_cycles(2.0 * random_fraction());
              port_reset_pulse();
            end
          join
        end
        6: begin
          // Resets at phases of the round trip, the second and third short
          core_reset_pulse(core_reset_cycles());
          wait_for_event(random_range(1, 2));
          wait_reg_cycles(2.0 * random_fraction());
          core_reset_pulse(random_range(1, 3));
          wait_reg_cycles(random_fraction());
          core_reset_pulse(random_range(1, 3));
        end
        7: begin
          // Three resets in quick succession
          repeat (3) begin
            core_reset_pulse(core_reset_cycles());
            wait_reg_cycles(3.0 * random_fraction());
          end
        end
        8: begin
          // A core reset as the host may raise its next access while the port still closes the last one
          wait_for_event(3);
          wait_reg_cycles(3.0 * random_fraction());
          core_reset_pulse(core_reset_cycles());
        end
        9: begin
          // A second port reset while the port recovers from the first. Two pulses with no reg_clk edge out of
          // reset between them count as one reset, so the second falls after that edge.
          port_reset_pulse();
          @(posedge reg_clk);
          wait_reg_cycles(6.0 * random_fraction());
          port_reset_pulse();
        end
        default: begin
          // A port reset, then a core reset soon after it
          port_reset_pulse();
          wait_reg_cycles(4.0 * random_fraction());
          core_reset_pulse(core_reset_cycles());
        end
      endcase
    end

    // Quiet end: every access must end, and nothing may be carried out afterwards
    stopping = 1'b1;
    wait (host_done);
    repeat (ACCESS_LIMIT_REG_CYCLES) @(posedge reg_clk);
    finish_run();
  end

  // The run may not last more than 150 reg_clk cycles a scenario
  initial begin : watchdog
    wait (started);
    #((150.0 * scenarios + 1000.0) * reg_period_ns);
    fail("watchdog: run not finished");
    finish_run();
  end

  always @(posedge reg_clk)
    if (!finished && errors > ERROR_LIMIT)
      finish_run();

  task automatic finish_run();
    int acknowledged = 0;
    if (finished)
      return;
    finished = 1'b1;
    for (int id = 1; id < next_id; id++) begin
      if (accesses[id].acked)
        acknowledged++;
      if (!accesses[id].ended && !stopping)
        continue;
      check(accesses[id].ended, $sformatf("access %0d never ended", id));
    end
    $display("reg_port_tb: %0d accesses, %0d acknowledged, %0d ended by a port reset, %0d carried out", next_id - 1,
             acknowledged, aborted_count, carried_count);
    $display("reg_port_tb: %0d ended with read data 0 and not carried out, %0d carried out after a later core reset",
             ended_zero, waited_count);
    $display("reg_port_tb: %0d core resets, %0d port resets, scenarios %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             core_resets, port_resets, scenario_count[0], scenario_count[1], scenario_count[2], scenario_count[3],
             scenario_count[4], scenario_count[5], scenario_count[6], scenario_count[7], scenario_count[8],
             scenario_count[9], scenario_count[10]);
    $display("reg_port_tb: hold of a core reset, at most %0d reg_clk edges from reset_n rising to the port seeing the flag clear (%0d holds), %0d with a port reset in that time (%0d holds)",
             hold_max[0], hold_count[0], hold_max[1], hold_count[1]);
    $display("reg_port_tb: the clk side clears the flag %0d to %0d reg_clk edges after reset_n rises", clear_min,
             clear_max);
    if (errors == 0 && checks > 0) begin
      $display("reg_port_tb: %0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("reg_port_tb: %0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
      $error("reg_port_tb failed");
    end
    $finish;
  endtask

endmodule
