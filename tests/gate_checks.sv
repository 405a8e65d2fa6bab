// Clock gate checks, attached to the design's gates by bind
`timescale 1ns / 1ps

// Results of the bound checks. A bench reads them before its verdict, because a report from final blocks would
// come after the verdict line.
package gate_checks_pkg;

  localparam int unsigned SHOWN_FAILURES = 20;

  int unsigned failures = 0;
  bit reported = 1'b0;

  // Rising edges of the core clock, counted by gate_time_base. Reading the simulation time in every monitor at
  // every edge would slow the bench down by half.
  longint unsigned core_cycles = 0;
  bit time_base = 1'b0;

  // Stall windows marked by a bench. Once a bench has marked one, only the closed runs inside the windows count,
  // so that a gate which stays open through a stall is not excused by a long closed run elsewhere.
  bit window_open = 1'b0;
  longint window_start = 0;
  int windows = 0;

  // Later failures are counted but not shown, since a stuck enable fails in every cycle
  function automatic void fail(input string what);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $error("%s", what);
  endfunction

  // Path of the instance that a checker at path is bound to
  function automatic string bound_to(input string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  // One record a gate, kept by its monitor. Closed runs are counted in core cycles, so a cycle in which the
  // gate's own clock stopped under a closed gate above counts as closed as well.
  class gate_record;
    string path;
    longint edge_cycle = -1;
    bit scan_at_edge = 1'b0;
    longint last_pulse = -1;
    longint longest_run = 0;
    longint window_run = 0;

    // A pulse in the previous cycle of the gate's clock if test_enable was 1 at its edge
    function void clock_edge(input bit scan);
      if (scan_at_edge && last_pulse < edge_cycle)
        fail($sformatf("%s: no gated clock pulse in a cycle with test_enable at 1", path));
      edge_cycle = longint'(core_cycles);
      scan_at_edge = scan;
    endfunction

    // Closed cycles from the last pulse, or from the window's start, up to cycle now
    function void close_run(input longint now);
      longint from;
      if (now - last_pulse - 1 > longest_run)
        longest_run = now - last_pulse - 1;
      if (window_open) begin
        from = (last_pulse + 1 > window_start) ? last_pulse + 1 : window_start;
        if (now - from > window_run)
          window_run = now - from;
      end
    endfunction

    function void pulse(input bit clock_low);
      longint now;
      now = longint'(core_cycles);
      if (clock_low)
        fail($sformatf("%s: gated clock rose while clk was low", path));
      else if (last_pulse == now)
        fail($sformatf("%s: two gated clock pulses in one cycle", path));
      close_run(now);
      last_pulse = now;
    endfunction

    function longint closed_run();
      if (windows > 0)
        return window_run;
      close_run(longint'(core_cycles));
      return longest_run;
    endfunction
  endclass

  gate_record gates [$];

  // Record of the gate whose monitor is at path
  function automatic gate_record add_gate(input string path);
    gate_record record;
    record = new();
    record.path = bound_to(path);
    gates.push_back(record);
    return record;
  endfunction

  function automatic void open_window();
    window_open = 1'b1;
    window_start = longint'(core_cycles);
  endfunction

  function automatic void close_window();
    foreach (gates[gate])
      gates[gate].close_run(longint'(core_cycles));
    window_open = 1'b0;
    windows++;
  endfunction

  function automatic bit closed_limit(output longint limit);
    limit = 0;
    return $value$plusargs("gate_closed_cycles=%d", limit);
  endfunction

  // With +gate_closed_cycles=N, one line a gate, and the number of gates whose longest closed run is under N
  function automatic int report_closed_runs();
    longint limit;
    int short_gates;
    short_gates = 0;
    reported = 1'b1;
    if (!closed_limit(limit))
      return 0;
    foreach (gates[gate]) begin
      longint run;
      run = gates[gate].closed_run();
      $display("GATE %s longest closed run %0d", gates[gate].path, run);
      if (run < limit) begin
        short_gates++;
        $display("clock gate %s: longest closed run %0d cycles%s, expected at least %0d", gates[gate].path, run,
                 (windows > 0) ? " in the stall" : "", limit);
      end
    end
    if (gates.size() == 0 || !time_base) begin
      short_gates++;
      $display("closed runs not measured: %0d gate monitors, core cycle count %s", gates.size(),
               time_base ? "running" : "missing");
    end
    return short_gates;
  endfunction

endpackage

// Core cycle count for the monitors
module gate_time_base (
  input logic clk
);

  initial
    gate_checks_pkg::time_base = 1'b1;

  always @(posedge clk)
    gate_checks_pkg::core_cycles <= gate_checks_pkg::core_cycles + 1;

  // Report at the end of the run, unless a bench has printed it before its verdict. It stands here and not in
  // the monitors, because a final block in every monitor slows the bench down by half.
  final begin
    longint limit;
    if (!gate_checks_pkg::reported && gate_checks_pkg::closed_limit(limit)) begin
      foreach (gate_checks_pkg::gates[gate]) begin
        longint run;
        run = gate_checks_pkg::gates[gate].closed_run();
        $display("GATE %s longest closed run %0d", gate_checks_pkg::gates[gate].path, run);
        if (run < limit)
          $error("clock gate %s: longest closed run %0d cycles, expected at least %0d",
                 gate_checks_pkg::gates[gate].path, run, limit);
      end
    end
  end

endmodule

// Every clock gate: with test_enable at 1 the gated clock follows clk, and the gated clock's pulses give the
// closed runs. A cycle counts as closed when the gated clock does not rise in it, which for a gate on the core
// clock means enable 0 at the rising edge. The work is done in the record, because the simulator runs every gate
// much slower once the gate and its monitor are too large to be merged into their parent.
module gate_monitor (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);

  gate_checks_pkg::gate_record record;

  initial
    record = gate_checks_pkg::add_gate($sformatf("%m"));

  always @(posedge clk)
    record.clock_edge(test_enable === 1'b1);

  // Only rises to 1 count, since the clock is unknown before the gate's enable is
  always @(posedge gated_clk)
    if (gated_clk === 1'b1)
      record.pulse(clk === 1'b0);

endmodule

// Relay station with gated data registers: every load that is used has its gate enabled, and each gate is enabled
// only while it can have a load
module relay_gate_checks (
  input logic clk,
  input logic reset_n,
  input logic in_valid,
  input logic aux_valid,
  input logic accept,
  input logic advance,
  input logic main_next,
  input logic main_enable
);

  string path;

  initial
    path = gate_checks_pkg::bound_to($sformatf("%m"));

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      if (main_next === 1'b1 && advance === 1'b1 && (aux_valid === 1'b1 || accept === 1'b1)
          && main_enable !== 1'b1)
        gate_checks_pkg::fail($sformatf("%s: the main register loads a word with its gate enable at %b", path,
                                        main_enable));
      if (accept === 1'b1 && (aux_valid === 1'b1 || advance === 1'b0) && main_enable !== 1'b1)
        gate_checks_pkg::fail($sformatf("%s: the auxiliary register loads a word with its gate enable at %b",
                                        path, main_enable));
      if (main_enable !== 1'b0 && in_valid !== 1'b1 && aux_valid !== 1'b1)
        gate_checks_pkg::fail($sformatf("%s: data gate enable at %b with no word offered or waiting", path,
                                        main_enable));
    end
  end

endmodule

bind gyrfalcon gate_time_base u_gate_time_base (
  .clk (clk)
);

bind clock_gate gate_monitor u_monitor (
  .clk         (clk),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind gated_relay_station relay_gate_checks u_gate_checks (
  .clk         (clk),
  .reset_n     (reset_n),
  .in_valid    (in_valid),
  .aux_valid   (aux_valid),
  .accept      (accept),
  .advance     (advance),
  .main_next   (main_next),
  .main_enable (data_enable)
);

// The enables of the units' own gates are checked by assertions in the RTL, which run in the design's bench too,
// since the sign-off does not let that bench bind a module into the design.
