// Unit bench of the crossbar's slot order and port 8 traffic, and of a bank's response queue
`timescale 1ns / 1ps

module xbar_tb;
  import gyrfalcon_pkg::*;

  localparam real PERIOD_NS = 0.678168;
  localparam int TURN_WORDS = 128;
  localparam int SLOTS = 8;
  localparam int ERROR_LIMIT = 20;
  localparam longint unsigned WATCHDOG_CYCLES = 60000;

  // Senders: banks 0 to 7, then the refine engine, the sequencer and the egress at port 8
  localparam int REFINE = 8;
  localparam int COMMAND = 9;
  localparam int CREDIT = 10;
  localparam int SENDERS = 11;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  longint unsigned cycle = 0;
  int errors = 0;
  int checks = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string what);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR cycle=%0d: %s", cycle, what);
  endfunction

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("xbar_tb: %0d checks passed at cycle %0d", checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("xbar_tb: %0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
      $error("xbar_tb failed");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: not finished after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (errors > ERROR_LIMIT)
      finish_run();
  end

  int unsigned random_state = 32'h1357_9BDF;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h2545_F491);
    if (random_state == 0)
      random_state = 1;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Crossbar
  logic [7:0] bank_out_valid = '0;
  logic [7:0][63:0] bank_out_data = '0;
  logic [7:0][3:0] bank_out_dest = '0;
  logic [7:0][1:0] bank_out_kind = '0;
  wire [7:0] bank_out_stop;
  wire [7:0] bank_in_valid;
  wire [7:0][63:0] bank_in_data;
  wire [7:0][3:0] bank_in_src;
  wire [7:0][1:0] bank_in_kind;
  logic [7:0] bank_in_stop = '0;
  logic refine_valid = 1'b0;
  logic [63:0] refine_data = '0;
  logic [1:0] refine_kind = '0;
  logic [3:0] refine_dest = '0;
  wire refine_stop;
  logic command_valid = 1'b0;
  logic [63:0] command_data = '0;
  logic [2:0] command_dest = '0;
  wire command_stop;
  logic credit_valid = 1'b0;
  logic [63:0] credit_data = '0;
  logic [2:0] credit_dest = '0;
  wire credit_stop;
  wire spine_valid;
  wire [63:0] spine_data;
  wire [1:0] spine_kind;
  wire [3:0] spine_src;

  xbar u_xbar (
    .clk(clk),
    .reset_n(reset_n),
    .bank_out_valid(bank_out_valid),
    .bank_out_data(bank_out_data),
    .bank_out_dest(bank_out_dest),
    .bank_out_kind(bank_out_kind),
    .bank_out_stop(bank_out_stop),
    .bank_in_valid(bank_in_valid),
    .bank_in_data(bank_in_data),
    .bank_in_src(bank_in_src),
    .bank_in_kind(bank_in_kind),
    .bank_in_stop(bank_in_stop),
    .refine_valid(refine_valid),
    .refine_data(refine_data),
    .refine_kind(refine_kind),
    .refine_dest(refine_dest),
    .refine_stop(refine_stop),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_dest(command_dest),
    .command_stop(command_stop),
    .credit_valid(credit_valid),
    .credit_data(credit_data),
    .credit_dest(credit_dest),
    .credit_stop(credit_stop),
    .spine_valid(spine_valid),
    .spine_data(spine_data),
    .spine_kind(spine_kind),
    .spine_src(spine_src)
  );

  // Word contents.  A turn word carries its source, destination, turn, slot and index; a word from port 8
  // carries its unit and a count per unit and bank; a word to port 8 a count per bank.
  localparam logic [7:0] TAG_TURN = 8'hD1;
  localparam logic [7:0] TAG_PORT8 = 8'hE2;
  localparam logic [7:0] TAG_SPINE = 8'hB3;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0] dest;
    logic [1:0] kind;
  } link_word_t;

  // Ring buffers, since queues in an array lose their contents on pop_front in Verilator
  localparam int SEND_DEPTH = 4096;

  link_word_t send_buffer [SENDERS][SEND_DEPTH];
  int send_head [SENDERS];
  int send_tail [SENDERS];
  logic [SENDERS-1:0] sender_valid = '0;
  link_word_t sender_word [SENDERS];
  bit [SENDERS-1:0] sender_taken = '0;
  int sender_gap_percent = 0;

  int link_sent [8][8];
  int link_turn [8][8];
  int port8_sent [SENDERS][8];
  int port8_received [SENDERS][8];
  int spine_sent [8];
  int spine_received [8];
  int turn_at [8];
  int slot_at [8];
  int count_at [8];
  int turn_received [8];

  initial begin
    foreach (link_sent[i, j]) begin
      link_sent[i][j] = 0;
      link_turn[i][j] = 0;
    end
    foreach (port8_sent[i, j]) begin
      port8_sent[i][j] = 0;
      port8_received[i][j] = 0;
    end
    for (int i = 0; i < SENDERS; i++) begin
      send_head[i] = 0;
      send_tail[i] = 0;
    end
    for (int q = 0; q < 8; q++) begin
      spine_sent[q] = 0;
      spine_received[q] = 0;
      turn_at[q] = 0;
      slot_at[q] = 1;
      count_at[q] = 0;
      turn_received[q] = 0;
    end
  end

  function automatic int slot_of(input int source, input int destination);
    return (destination - source + SLOTS) % SLOTS;
  endfunction

  function automatic int send_count(input int sender);
    return send_tail[sender] - send_head[sender];
  endfunction

  task automatic send(input int sender, input link_word_t word);
    send_buffer[sender][send_tail[sender] % SEND_DEPTH] = word;
    send_tail[sender]++;
  endtask

  task automatic push_turn(input int source, input int destination, input int count);
    link_word_t word;
    for (int i = 0; i < count; i++) begin
      word.data = {TAG_TURN, 4'(source), 4'(destination), 8'(link_turn[source][destination]),
                   8'(slot_of(source, destination)), 16'h0, 16'(link_sent[source][destination])};
      word.dest = 4'(destination);
      word.kind = KIND_DATA;
      send(source, word);
      link_sent[source][destination]++;
      if (link_sent[source][destination] == TURN_WORDS) begin
        link_sent[source][destination] = 0;
        link_turn[source][destination]++;
      end
    end
  endtask

  task automatic push_port8(input int unit, input int destination, input logic [1:0] kind);
    link_word_t word;
    word.data = {TAG_PORT8, 4'(unit), 4'(destination), 14'h0, kind, 32'(port8_sent[unit][destination])};
    word.dest = 4'(destination);
    word.kind = kind;
    send(unit, word);
    port8_sent[unit][destination]++;
  endtask

  task automatic push_spine(input int source, input logic [1:0] kind);
    link_word_t word;
    word.data = {TAG_SPINE, 4'(source), 4'(SPINE_PORT), 14'h0, kind, 32'(spine_sent[source])};
    word.dest = SPINE_PORT;
    word.kind = kind;
    send(source, word);
    spine_sent[source]++;
  endtask

  function automatic bit sender_stop(input int sender);
    if (sender < 8)
      return bank_out_stop[sender] !== 1'b0;
    if (sender == REFINE)
      return refine_stop !== 1'b0;
    if (sender == COMMAND)
      return command_stop !== 1'b0;
    return credit_stop !== 1'b0;
  endfunction

  // A sender keeps its word while it sees stop
  always @(posedge clk) begin
    for (int i = 0; i < SENDERS; i++) begin
      sender_taken[i] = sender_valid[i] && !sender_stop(i);
      if (sender_taken[i])
        send_head[i]++;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < SENDERS; i++) begin
      if (!sender_valid[i] || sender_taken[i]) begin
        sender_valid[i] = send_count(i) > 0 && !chance(sender_gap_percent);
        if (sender_valid[i])
          sender_word[i] = send_buffer[i][send_head[i] % SEND_DEPTH];
      end
    end
    for (int b = 0; b < 8; b++) begin
      bank_out_valid[b] <= sender_valid[b];
      bank_out_data[b] <= sender_word[b].data;
      bank_out_dest[b] <= sender_word[b].dest;
      bank_out_kind[b] <= sender_word[b].kind;
    end
    refine_valid <= sender_valid[REFINE];
    refine_data <= sender_word[REFINE].data;
    refine_dest <= sender_word[REFINE].dest;
    refine_kind <= sender_word[REFINE].kind;
    command_valid <= sender_valid[COMMAND];
    command_data <= sender_word[COMMAND].data;
    command_dest <= sender_word[COMMAND].dest[2:0];
    credit_valid <= sender_valid[CREDIT];
    credit_data <= sender_word[CREDIT].data;
    credit_dest <= sender_word[CREDIT].dest[2:0];
  end

  // Receivers at the bank outputs stop at will
  int stop_percent [8];
  logic [7:0] held_valid = '0;
  logic [7:0][63:0] held_data;
  logic [7:0][3:0] held_src;
  logic [7:0][1:0] held_kind;
  int unsigned order_log [$];

  initial
    foreach (stop_percent[q])
      stop_percent[q] = 0;

  always @(negedge clk)
    for (int q = 0; q < 8; q++)
      bank_in_stop[q] <= chance(stop_percent[q]);

  task automatic receive_bank(input int q);
    logic [63:0] data;
    int source;
    data = bank_in_data[q];
    source = int'(bank_in_src[q]);
    if (source < 8) begin
      int slot;
      checks++;
      slot = slot_of(source, q);
      if (data[63:56] != TAG_TURN || data[55:52] != 4'(source) || data[51:48] != 4'(q)
          || bank_in_kind[q] != KIND_DATA)
        fail($sformatf("bank %0d received %016h from source %0d with kind %0d, not a turn word of that link", q,
                       data, source, bank_in_kind[q]));
      else if (slot != slot_at[q])
        fail($sformatf("bank %0d received a slot-%0d word (index %0d) while slot %0d has %0d of %0d words", q, slot,
                       data[15:0], slot_at[q], count_at[q], TURN_WORDS));
      else if (int'(data[47:40]) != turn_at[q] || int'(data[15:0]) != count_at[q])
        fail($sformatf("bank %0d slot %0d: turn %0d word %0d arrived, expected turn %0d word %0d", q, slot,
                       data[47:40], data[15:0], turn_at[q], count_at[q]));
      turn_received[q]++;
      order_log.push_back({4'(q), 4'(source), 24'(data[23:0])});
      count_at[q]++;
      if (count_at[q] == TURN_WORDS) begin
        count_at[q] = 0;
        slot_at[q]++;
        if (slot_at[q] == SLOTS) begin
          slot_at[q] = 1;
          turn_at[q]++;
        end
      end
    end else if (source == SPINE_PORT) begin
      int unit;
      checks++;
      unit = int'(data[55:52]);
      if (data[63:56] != TAG_PORT8 || unit < REFINE || unit > CREDIT || data[51:48] != 4'(q)
          || bank_in_kind[q] != data[33:32])
        fail($sformatf("bank %0d received %016h from port 8 with kind %0d, not a port 8 word for it", q, data,
                       bank_in_kind[q]));
      else if (int'(data[31:0]) != port8_received[unit][q])
        fail($sformatf("bank %0d: word %0d of unit %0d arrived, expected word %0d", q, data[31:0], unit,
                       port8_received[unit][q]));
      else
        port8_received[unit][q]++;
      order_log.push_back({4'(q), 4'(unit), 24'(data[23:0])});
    end else begin
      fail($sformatf("bank %0d received a word with source %0d", q, source));
    end
  endtask

  always @(posedge clk) begin
    if (reset_n) begin
      for (int q = 0; q < 8; q++) begin
        if ($isunknown(bank_in_valid[q]))
          fail($sformatf("bank_in_valid[%0d] is unknown", q));
        if (held_valid[q])
          check(bank_in_valid[q] === 1'b1 && bank_in_data[q] === held_data[q] && bank_in_src[q] === held_src[q]
                && bank_in_kind[q] === held_kind[q],
                $sformatf("output %0d changed its word while it saw stop", q));
        if (bank_in_valid[q] === 1'b1 && !bank_in_stop[q])
          receive_bank(q);
        held_valid[q] = bank_in_valid[q] === 1'b1 && bank_in_stop[q];
        held_data[q] = bank_in_data[q];
        held_src[q] = bank_in_src[q];
        held_kind[q] = bank_in_kind[q];
      end
    end
  end

  // Port 8's capture station takes a word in every cycle
  int unsigned spine_log [$];

  always @(posedge clk) begin
    if (reset_n) begin
      if ($isunknown(spine_valid))
        fail("spine_valid is unknown");
      if (spine_valid === 1'b1) begin
        int source;
        checks++;
        source = int'(spine_src);
        if (source > 7 || spine_data[63:56] != TAG_SPINE || spine_data[55:52] != spine_src
            || spine_kind != spine_data[33:32])
          fail($sformatf("port 8 received %016h from source %0d with kind %0d, not a word sent to it", spine_data,
                         source, spine_kind));
        else if (int'(spine_data[31:0]) != spine_received[source])
          fail($sformatf("port 8: word %0d of bank %0d arrived, expected word %0d", spine_data[31:0], source,
                         spine_received[source]));
        else
          spine_received[source]++;
        spine_log.push_back({4'(source), 2'(spine_kind), 26'(spine_data[25:0])});
      end
    end
  end

  function automatic bit senders_idle();
    for (int i = 0; i < SENDERS; i++)
      if (send_count(i) > 0 || sender_valid[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!senders_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(12);
    check(senders_idle(), $sformatf("%s: words still unsent after %0d cycles", what, limit));
  endtask

  function automatic bit all_received();
    for (int q = 0; q < 8; q++) begin
      if (spine_received[q] != spine_sent[q])
        return 1'b0;
      for (int u = REFINE; u <= CREDIT; u++)
        if (port8_received[u][q] != port8_sent[u][q])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // Slot order at one output: slot-2 words offered before the 128th slot-1 word wait, and port 8 words and
  // other outputs pass meanwhile
  task automatic test_slot_order();
    int waited;
    push_turn(7, 0, TURN_WORDS - 1);
    waited = 0;
    while (turn_received[0] < TURN_WORDS - 1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    check(turn_received[0] == TURN_WORDS - 1, "bank 7's first 127 slot-1 words did not reach bank 0");

    push_turn(6, 0, 4);
    wait_cycles(6);
    push_port8(REFINE, 0, KIND_ACCESS);
    push_port8(REFINE, 0, KIND_ACCESS);
    push_port8(COMMAND, 0, KIND_CONTROL);
    push_port8(REFINE, 0, KIND_ACCESS);
    push_port8(CREDIT, 0, KIND_CONTROL);
    push_turn(0, 1, TURN_WORDS);
    wait_cycles(200);
    check(turn_received[0] == TURN_WORDS - 1,
          $sformatf("bank 0 took %0d turn words, expected 127 while slot 1 lacks its last word", turn_received[0]));
    check(port8_received[REFINE][0] == 3 && port8_received[COMMAND][0] == 1 && port8_received[CREDIT][0] == 1,
          "port 8 words to bank 0 waited behind slot-2 turn words");
    check(bank_out_stop[6] === 1'b1, "bank 6's input station does not stop with slot-2 words held in it");
    check(turn_received[1] == TURN_WORDS, "bank 0's slot-1 words to bank 1 waited for bank 0's output");

    push_turn(7, 0, 1);
    waited = 0;
    while (turn_received[0] < TURN_WORDS + 4 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(turn_received[0] == TURN_WORDS + 4,
          $sformatf("bank 0 took %0d turn words after the 128th slot-1 word, expected 132", turn_received[0]));
  endtask

  // Two whole turns from every bank, with gaps, stops and port 8 traffic both ways
  task automatic test_turns();
    int base;
    sender_gap_percent = 20;
    foreach (stop_percent[q])
      stop_percent[q] = 10 + 8 * q;
    for (int b = 0; b < 8; b++) begin
      for (int turn = 0; turn < 2; turn++) begin
        for (int s = 1; s < SLOTS; s++) begin
          int destination;
          int count;
          destination = (b + s) % SLOTS;
          count = (link_turn[b][destination] > turn) ? 0 : TURN_WORDS - link_sent[b][destination];
          for (int i = 0; i < count; i++) begin
            push_turn(b, destination, 1);
            if (chance(4))
              push_spine(b, 2'(next_random() % 4));
          end
        end
      end
    end
    for (int i = 0; i < 300; i++) begin
      int unit;
      unit = REFINE + int'(next_random() % 3);
      push_port8(unit, int'(next_random() % 8), (unit != REFINE) ? KIND_CONTROL : 2'(next_random() % 3));
    end
    wait_idle(12000, "two turns");
    wait_cycles(40);
    for (int q = 0; q < 8; q++)
      check(turn_at[q] == 2 && slot_at[q] == 1 && count_at[q] == 0,
            $sformatf("bank %0d ends in turn %0d slot %0d with %0d words, expected two whole turns", q, turn_at[q],
                      slot_at[q], count_at[q]));
    check(all_received(), "a word to or from port 8 was lost");
    sender_gap_percent = 0;
    foreach (stop_percent[q])
      stop_percent[q] = 0;
  endtask

  // Priorities: into a bank the refine word, then the command station, then the turn word; into port 8
  // responses and reports ahead of rebuild words and status
  task automatic test_priorities();
    int first;
    int count;
    stop_percent[3] = 100;
    push_port8(REFINE, 3, KIND_ACCESS);
    push_port8(REFINE, 3, KIND_ACCESS);
    wait_cycles(12);
    first = order_log.size();
    push_turn(2, 3, 1);
    wait_cycles(4);
    push_port8(COMMAND, 3, KIND_CONTROL);
    wait_cycles(4);
    push_port8(REFINE, 3, KIND_ACCESS);
    wait_cycles(12);
    stop_percent[3] = 0;
    wait_cycles(30);
    count = order_log.size() - first;
    check(count == 5 && order_log[first + 2][27:24] == 4'(REFINE) && order_log[first + 3][27:24] == 4'(COMMAND)
          && order_log[first + 4][27:24] == 4'd2,
          "into bank 3 the refine word and then the command did not go ahead of a waiting turn word");
    check(turn_received[3] == 2 * 7 * TURN_WORDS + 1, "the turn word waiting for bank 3 was lost");

    first = spine_log.size();
    push_spine(2, KIND_DATA);
    push_spine(6, KIND_STATUS);
    push_spine(5, KIND_ACCESS);
    push_spine(1, KIND_CONTROL);
    wait_cycles(20);
    check(spine_log.size() - first == 4, "four words to port 8 did not arrive");
    if (spine_log.size() - first == 4)
      check(spine_log[first][27:26] inside {KIND_ACCESS, KIND_CONTROL}
            && spine_log[first + 1][27:26] inside {KIND_ACCESS, KIND_CONTROL},
            "a rebuild or status word went into port 8 ahead of a response or report waiting beside it");
  endtask

  // Bank
  logic bank_rst_n = 1'b0;
  logic xbi_valid = 1'b0;
  logic [63:0] xbi_data = '0;
  logic [3:0] xbi_src = '0;
  logic [1:0] xbi_kind = '0;
  wire xbi_stop;
  wire xbo_valid;
  wire [63:0] xbo_data;
  wire [3:0] xbo_dest;
  wire [1:0] xbo_kind;
  logic xbo_stop = 1'b1;
  wire [BANK_SCAN_CHAINS-1:0] bank_scan_out;

  localparam logic [2:0] BANK = 3'd5;

  bank u_bank (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK),
    .fill_valid(1'b0),
    .fill_bank(3'd0),
    .fill_buf(1'b0),
    .fill_addr(9'd0),
    .fill_data(128'd0),
    .xbi_valid(xbi_valid),
    .xbi_data(xbi_data),
    .xbi_src(xbi_src),
    .xbi_kind(xbi_kind),
    .xbi_stop(xbi_stop),
    .xbo_valid(xbo_valid),
    .xbo_data(xbo_data),
    .xbo_dest(xbo_dest),
    .xbo_kind(xbo_kind),
    .xbo_stop(xbo_stop),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(bank_scan_out)
  );

  typedef struct packed {
    logic [63:0] data;
    logic [1:0] kind;
  } bank_word_t;

  bank_word_t bank_queue [$];
  logic bank_sender_valid = 1'b0;
  bank_word_t bank_sender_word;
  bit bank_sender_taken = 1'b0;
  int bank_stop_percent = 100;
  bit xbi_stop_seen = 1'b0;
  logic [63:0] response_log [$];
  int other_words = 0;

  always @(posedge clk) begin
    bank_sender_taken = bank_sender_valid && xbi_stop === 1'b0;
    if (bank_sender_taken)
      bank_queue.delete(0);
    if (bank_rst_n) begin
      if ($isunknown(xbo_valid) || $isunknown(xbi_stop))
        fail("xbo_valid or xbi_stop of the bank is unknown");
      if (xbi_stop === 1'b1)
        xbi_stop_seen = 1'b1;
      if (xbo_valid === 1'b1 && xbo_stop === 1'b0) begin
        if (xbo_kind === KIND_ACCESS && xbo_dest === SPINE_PORT)
          response_log.push_back(xbo_data);
        else
          other_words++;
      end
    end
  end

  always @(negedge clk) begin
    if (!bank_sender_valid || bank_sender_taken) begin
      bank_sender_valid = bank_queue.size() > 0;
      if (bank_sender_valid)
        bank_sender_word = bank_queue[0];
    end
    xbi_valid <= bank_sender_valid;
    xbi_data <= bank_sender_word.data;
    xbi_kind <= bank_sender_word.kind;
    xbi_src <= SPINE_PORT;
    xbo_stop <= chance(bank_stop_percent);
  end

  function automatic logic [13:0] bin_of(input int delay, input int angle, input int doppler);
    return {5'(delay), 6'(angle), 3'(doppler)};
  endfunction

  task automatic bank_write(input logic [13:0] bin, input logic [31:0] sample);
    bank_word_t word;
    word.data = {ACCESS_WRITE, 49'h0, bin};
    word.kind = KIND_ACCESS;
    bank_queue.push_back(word);
    word.data = {32'h0, sample};
    word.kind = KIND_DATA;
    bank_queue.push_back(word);
  endtask

  task automatic bank_read(input logic [13:0] bin, input logic [3:0] tag);
    bank_word_t word;
    word.data = {ACCESS_READ, 43'h0, tag, 2'b00, bin};
    word.kind = KIND_ACCESS;
    bank_queue.push_back(word);
  endtask

  // Eight bins of bank 5, two of them in one SRAM word (angles 8 and 40 differ in the in-word bit)
  logic [13:0] test_bins [8];
  logic [31:0] test_samples [8];

  task automatic test_response_queue();
    int waited;
    test_bins[0] = bin_of(20, 3, 1);
    test_bins[1] = bin_of(21, 17, 6);
    test_bins[2] = bin_of(22, 40, 0);
    test_bins[3] = bin_of(23, 63, 7);
    test_bins[4] = bin_of(22, 8, 0);
    test_bins[5] = bin_of(21, 0, 3);
    test_bins[6] = bin_of(20, 33, 5);
    test_bins[7] = bin_of(23, 12, 2);
    for (int k = 0; k < 8; k++)
      test_samples[k] = {16'(-1000 * k - 7), 16'(1234 * k + 5)};

    waited = 0;
    while (xbi_stop !== 1'b0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(xbi_stop === 1'b0, "the bank's xbi_stop stays high after reset");
    bank_stop_percent = 0;
    for (int k = 0; k < 8; k++)
      bank_write(test_bins[k], test_samples[k]);
    while (bank_queue.size() > 0 || bank_sender_valid)
      @(posedge clk);
    wait_cycles(40);
    check(response_log.size() == 0 && other_words == 0, "the bank answered a cancellation write");

    // Rounds of eight reads: the first with xbo held stopped throughout, the others with random stops
    for (int round = 0; round < 4; round++) begin
      int order [8];
      bank_stop_percent = (round == 0) ? 100 : 25 * round;
      xbi_stop_seen = 1'b0;
      response_log.delete();
      for (int k = 0; k < 8; k++)
        order[k] = (k * (2 * round + 1) + round) % 8;
      wait_cycles(3);
      for (int k = 0; k < 8; k++)
        bank_read(test_bins[order[k]], 4'(k));
      if (round == 0) begin
        wait_cycles(60);
        check(response_log.size() == 0, "a response left while xbo_stop was held");
        check(xbo_valid === 1'b1, "no response waits at xbo while xbo_stop is held");
        check(!xbi_stop_seen, "the bank raised xbi_stop for eight reads while xbo was stopped");
        bank_stop_percent = 0;
      end
      waited = 0;
      while (response_log.size() < 8 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(30);
      check(response_log.size() == 8, $sformatf("round %0d: %0d responses to eight reads", round, response_log.size()));
      check(!xbi_stop_seen, $sformatf("round %0d: the bank raised xbi_stop while answering reads", round));
      for (int k = 0; k < 8 && k < response_log.size(); k++)
        check(response_log[k][51:48] == 4'(k) && response_log[k][45:32] == test_bins[order[k]]
              && response_log[k][31:0] == test_samples[order[k]],
              $sformatf("round %0d response %0d: tag %0d bin %04h sample %08h, expected tag %0d bin %04h sample %08h",
                        round, k, response_log[k][51:48], response_log[k][45:32], response_log[k][31:0], k,
                        test_bins[order[k]], test_samples[order[k]]));
    end
    check(other_words == 0, "the bank sent words other than read responses");
  endtask

  // The crossbar and the bank run side by side
  bit crossbar_done = 1'b0;
  bit bank_done = 1'b0;

  initial begin
    #(PERIOD_NS * 5.3);
    reset_n = 1'b1;
    bank_rst_n = 1'b1;
    wait_cycles(10);
    test_slot_order();
    test_turns();
    test_priorities();
    crossbar_done = 1'b1;
  end

  initial begin
    wait (bank_rst_n === 1'b1);
    wait_cycles(10);
    test_response_queue();
    bank_done = 1'b1;
  end

  initial begin
    wait (crossbar_done && bank_done);
    finish_run();
  end

endmodule
