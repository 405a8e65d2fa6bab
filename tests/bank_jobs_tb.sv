// Unit bench of a bank's job queue: a job command beyond the queue waits at the xbi link
`timescale 1ns / 1ps

module bank_jobs_tb;
  import gyrfalcon_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam longint unsigned WATCHDOG_CYCLES = 20000;
  localparam int REBUILD_WORDS = 128;
  localparam int FILL_BEATS = 512;
  localparam int MAX_WORDS = 1024;

  // Run options
  int unsigned seed = 1;
  real period_ns = 0.678168;

  // Pseudo-random numbers
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // Clock, cycle count and reporting
  logic clk = 1'b0;
  longint unsigned cycle = 0;
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = (seed * 32'h2545_F491) ^ 32'h1357_9BDF;
    if (random_state == 0)
      random_state = 1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string what);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR seed=%0d cycle=%0d: %s", seed, cycle, what);
  endfunction

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0 && checks > 0) begin
      $display("bank_jobs_tb: %0d checks passed at cycle %0d", checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("bank_jobs_tb: %0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
      $error("bank_jobs_tb failed");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (!finished && cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: not finished after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (!finished && errors > ERROR_LIMIT)
      finish_run();
  end

  // Bank
  logic         rst_n = 1'b0;
  logic [2:0]   bank_id = '0;
  logic         fill_valid = 1'b0;
  logic [2:0]   fill_bank = '0;
  logic         fill_buf = 1'b0;
  logic [8:0]   fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         xbi_valid = 1'b0;
  logic [63:0]  xbi_data = '0;
  logic [3:0]   xbi_src = SPINE_PORT;
  logic [1:0]   xbi_kind = '0;
  wire          xbi_stop;
  wire          xbo_valid;
  wire [63:0]   xbo_data;
  wire [3:0]    xbo_dest;
  wire [1:0]    xbo_kind;
  logic         xbo_stop = 1'b1;
  wire [BANK_SCAN_CHAINS-1:0] scan_out;

  bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_id    (bank_id),
    .fill_valid (fill_valid),
    .fill_bank  (fill_bank),
    .fill_buf   (fill_buf),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .xbi_valid  (xbi_valid),
    .xbi_data   (xbi_data),
    .xbi_src    (xbi_src),
    .xbi_kind   (xbi_kind),
    .xbi_stop   (xbi_stop),
    .xbo_valid  (xbo_valid),
    .xbo_data   (xbo_data),
    .xbo_dest   (xbo_dest),
    .xbo_kind   (xbo_kind),
    .xbo_stop   (xbo_stop),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Port 8 sender: keeps its word while it sees stop, and notes the cycle in which each word moved
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  kind;
  } link_word_t;

  link_word_t send_queue [$];
  int         pushed = 0;
  int         taken = 0;
  longint     taken_cycle [MAX_WORDS];
  logic       sender_valid = 1'b0;
  link_word_t sender_word = '0;
  bit         sender_taken = 1'b0;

  function automatic int push_word(input logic [1:0] kind, input logic [63:0] data);
    link_word_t word;
    word.kind = kind;
    word.data = data;
    send_queue.push_back(word);
    pushed++;
    return pushed - 1;
  endfunction

  function automatic int push_command(input logic [63:0] data);
    return push_word(KIND_CONTROL, data);
  endfunction

  always @(posedge clk) begin
    sender_taken = sender_valid && xbi_stop === 1'b0;
    if (sender_taken) begin
      if (taken < MAX_WORDS)
        taken_cycle[taken] = longint'(cycle);
      taken++;
      void'(send_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (!sender_valid || sender_taken) begin
      sender_valid = send_queue.size() > 0;
      if (sender_valid)
        sender_word = send_queue[0];
    end
    xbi_valid <= sender_valid;
    xbi_data <= sender_word.data;
    xbi_kind <= sender_word.kind;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(input int limit, input string what);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || sender_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(send_queue.size() == 0 && !sender_valid, $sformatf("%s: words still unsent after %0d cycles", what, limit));
  endtask

  // Receiver at xbo, with stop at a chosen rate. Like the egress, it returns four credits for every four rebuild
  // words it takes.
  int stop_percent = 100;
  int rebuild_words_taken = 0;
  logic [63:0] data_log [$];
  logic [65:0] message_log [$];
  longint      message_cycle [$];
  int          data_before_message [$];

  always @(negedge clk)
    xbo_stop <= chance(stop_percent);

  always @(posedge clk) begin
    if (rst_n && !finished) begin
      if ($isunknown(xbo_valid) || $isunknown(xbi_stop))
        fail("xbo_valid or xbi_stop is unknown");
      if (xbo_valid === 1'b1 && xbo_stop === 1'b0) begin
        checks++;
        if (xbo_dest !== SPINE_PORT)
          fail($sformatf("word %016h of kind %0d sent to port %0d, expected port 8", xbo_data, xbo_kind, xbo_dest));
        if (xbo_kind === KIND_DATA) begin
          data_log.push_back(xbo_data);
          rebuild_words_taken++;
          if (rebuild_words_taken % 4 == 0)
            void'(push_command(credit_command(4)));
        end else begin
          message_log.push_back({xbo_kind, xbo_data});
          message_cycle.push_back(longint'(cycle));
          data_before_message.push_back(data_log.size());
        end
      end
    end
  end

  task automatic clear_logs();
    data_log.delete();
    message_log.delete();
    message_cycle.delete();
    data_before_message.delete();
  endtask

  task automatic wait_messages(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (message_log.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(message_log.size() >= count,
          $sformatf("%s: %0d status words and reports after %0d cycles, expected %0d", what, message_log.size(),
                    limit, count));
  endtask

  // Commands
  function automatic logic [63:0] rebuild_command(input int paths, input logic [15:0] slot);
    return {OP_REBUILD, 39'h0, 5'(paths), slot};
  endfunction

  function automatic logic [63:0] last_pass_command(input bit buffer);
    return {OP_LAST_PASS, 59'h0, buffer};
  endfunction

  function automatic logic [63:0] credit_command(input int words);
    return {OP_CREDIT, 56'h0, 4'(words)};
  endfunction

  task automatic push_credits(input int words);
    while (words > 0) begin
      void'(push_command(credit_command((words > 15) ? 15 : words)));
      words -= (words > 15) ? 15 : words;
    end
  endtask

  function automatic bit is_status(input logic [65:0] message, input logic [3:0] code);
    return message[65:64] == KIND_STATUS && message[63:60] == code;
  endfunction

  function automatic bit is_peak(input logic [65:0] message);
    return message[65:64] == KIND_CONTROL && message[63:60] == OP_PEAK;
  endfunction

  // Both buffers get the same grid, so the two last passes must give the same status and report
  task automatic fill_buffers();
    logic [127:0] beats [FILL_BEATS];
    for (int b = 0; b < FILL_BEATS; b++)
      beats[b] = {next_random(), next_random(), next_random(), next_random()};
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int b = 0; b < FILL_BEATS; b++) begin
        @(negedge clk);
        fill_valid <= 1'b1;
        fill_bank <= bank_id;
        fill_buf <= 1'(buffer);
        fill_addr <= 9'(b);
        fill_data <= beats[b];
      end
    end
    @(negedge clk);
    fill_valid <= 1'b0;
  endtask

  // All sixteen entries get a position and an amplitude, so terms beyond K are known as well
  task automatic write_paths();
    for (int k = 0; k < 16; k++) begin
      logic [17:0] amplitude_i;
      logic [17:0] amplitude_q;
      amplitude_i = 18'(int'(next_random() % 40000) - 20000);
      amplitude_q = 18'(int'(next_random() % 40000) - 20000);
      void'(push_command({OP_PATH_GEOMETRY, 4'(k), 24'h0, next_random()}));
      void'(push_command({OP_PATH_AMPLITUDE, 4'(k), 20'h0, amplitude_q, amplitude_i}));
    end
  endtask

  // Reference rebuild with one job open and random stops at xbo
  int          paths;
  logic [15:0] slot;
  logic [63:0] reference_words [$];
  logic [65:0] reference_status;

  task automatic reference_rebuild();
    clear_logs();
    stop_percent = 20 + 10 * int'(seed % 4);
    void'(push_command(credit_command(4)));
    void'(push_command(rebuild_command(paths, slot)));
    wait_messages(1, 4000, "reference rebuild");
    wait_cycles(40);
    check(message_log.size() == 1 && is_status(message_log[0], STATUS_REBUILD_DONE),
          "the reference rebuild did not end with exactly one STATUS_REBUILD_DONE");
    check(data_log.size() == REBUILD_WORDS,
          $sformatf("the reference rebuild sent %0d words, expected %0d", data_log.size(), REBUILD_WORDS));
    reference_words = data_log;
    reference_status = (message_log.size() > 0) ? message_log[0] : '0;
    stop_percent = 0;
  endtask

  // Four job commands back to back: the first runs, two wait in the queue, and the fourth must wait at the head of
  // the xbi station until the first job's status word has left. The first job gets all its credits beforehand,
  // because the credits returned while it runs wait behind the fourth command.
  task automatic full_queue();
    int held;
    longint first_status;
    clear_logs();
    push_credits(REBUILD_WORDS - 4);
    wait_sent(200, "credits");

    void'(push_command(rebuild_command(paths, slot)));
    void'(push_command(last_pass_command(1'b0)));
    void'(push_command(last_pass_command(1'b1)));
    held = push_command(rebuild_command(paths, slot));
    void'(push_command(credit_command(4)));
    void'(push_command(credit_command(4)));
    wait_messages(6, 8000, "four jobs");
    wait_cycles(100);

    check(message_log.size() == 6, $sformatf("%0d status words and reports for four jobs, expected 6",
                                             message_log.size()));
    if (message_log.size() == 6) begin
      check(is_status(message_log[0], STATUS_REBUILD_DONE) && is_status(message_log[1], STATUS_TRANSFORM_DONE)
            && is_peak(message_log[2]) && is_status(message_log[3], STATUS_TRANSFORM_DONE)
            && is_peak(message_log[4]) && is_status(message_log[5], STATUS_REBUILD_DONE),
            "status words and reports not in job order: rebuild, last pass, last pass, rebuild");
      check(message_log[0] == reference_status && message_log[5] == reference_status,
            "a rebuild's status word differs from the reference rebuild's");
      check(message_log[1] == message_log[3] && message_log[2] == message_log[4],
            "the last passes of two equal buffers gave different status words or reports");
      check(data_before_message[0] == REBUILD_WORDS && data_before_message[4] == REBUILD_WORDS,
            "the first rebuild's words are not all ahead of its status word, or the last passes sent data words");
    end
    check(data_log.size() == 2 * REBUILD_WORDS,
          $sformatf("two rebuilds sent %0d words, expected %0d", data_log.size(), 2 * REBUILD_WORDS));
    for (int w = 0; w < data_log.size() && w < 2 * REBUILD_WORDS && w < 2 * reference_words.size(); w++)
      check(data_log[w] == reference_words[w % REBUILD_WORDS],
            $sformatf("rebuild word %0d is %016h, expected %016h as in the reference rebuild", w, data_log[w],
                      reference_words[w % REBUILD_WORDS]));

    // Back-pressure at the link
    first_status = (message_cycle.size() > 0) ? message_cycle[0] : longint'(cycle);
    check(taken == pushed, $sformatf("%0d of %0d words taken at xbi", taken, pushed));
    if (taken == pushed) begin
      $display("bank %0d: fourth job command taken at cycle %0d, first status word at %0d, next word but one at %0d",
               bank_id, taken_cycle[held], first_status, taken_cycle[held + 2]);
      check(taken_cycle[held] < first_status && taken_cycle[held + 1] < first_status,
            "the fourth job command or the word behind it did not enter the xbi station while the first job ran");
      check(taken_cycle[held + 2] > first_status,
            $sformatf("xbi took a word at cycle %0d while a job command waited at a full queue (status at %0d)",
                      taken_cycle[held + 2], first_status));
      check(taken_cycle[held + 2] <= first_status + 8,
            $sformatf("xbi stayed stopped until cycle %0d after the first job's status word at %0d",
                      taken_cycle[held + 2], first_status));
    end
    check(xbi_stop === 1'b0, "xbi_stop is still high after every job has ended");
  endtask

  // The seed is read before the clock starts
  initial begin
    @(posedge clk);
    bank_id = 3'(seed * 3 + 2);
    paths = 2 + int'(seed % 4);
    slot = 16'(16'h0700 + (next_random() % 32'h0300));
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
    for (int waited = 0; waited < 20 && xbi_stop !== 1'b0; waited++)
      @(posedge clk);
    check(xbi_stop === 1'b0, "xbi_stop stays high after reset");

    fill_buffers();
    write_paths();
    wait_sent(200, "path entries");
    reference_rebuild();
    full_queue();
    finish_run();
  end

endmodule
