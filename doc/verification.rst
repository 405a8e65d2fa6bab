Verification
============

The top-level testbench ``gyrfalcon_tb`` (tb/gyrfalcon_tb.sv) drives ``gyrfalcon`` through its ports only and
checks every output against the reference model's cases in tests/cases/. It was written from the specification
and the model, not from the RTL. The SRAM macro and the clock-gate cell run as the behavioural models
tb/fakeram_256x64.sv and tb/ICGx2_ASAP7_75t_L.sv. tests/bench.f lists the sources for a local build. Two unit
benches cover what the ports of the top cannot pin down: tests/xbar_tb.sv the link rules of the crossbar and one
bank, and tests/bank_jobs_tb.sv a bank whose job queue is full (see the section on the unit benches below).

Structure
---------

The bench runs ``clk`` at ``+period_ns`` (678.168 ps by default) and ``reg_clk`` at 4 ns, started at a phase that
depends on ``+seed`` so that the two clocks drift against each other. Four processes do the work.

.. list-table::
   :header-rows: 1

   * - Process
     - Clock
     - Work
   * - SRS source
     - ``clk``
     - Sends stream segments of the cases, with idle cycles between beats where a run asks for them, and holds
       each beat until ``srs_ready`` takes it. A segment that ends on ``srs_last`` after exactly 4,096 beats is
       an accepted grid and queues its expected prediction. In the ``turn`` run a grid holds back its last beat
       until the observer has seen the previous grid's extraction start.
   * - Prediction sink
     - ``clk``
     - Drives ``pred_ready`` (always, at random, or low for long stretches) and compares every beat with the
       model's prediction of the oldest accepted grid.
   * - Register host
     - ``reg_clk``
     - Carries out four-phase accesses from a queue and records the data, the times of request and
       acknowledge, and whether a reset cut the access. While ``reg_req`` is low it drives changing values on
       ``reg_we``, ``reg_addr`` and ``reg_wdata``, which the interface leaves free then.
   * - Observer
     - register port
     - Polls ``STATUS``. Each change of ``STATUS.page`` marks the end of an extraction. The observer then writes
       ``PATHS`` and ``TARGET_SLOT`` for the next grid, while the current page is being rebuilt, and reads the
       frozen page (``PATH_COUNT`` and path entries) to compare it with the model. It keeps the first cycle of
       the poll before each start and end of an extraction and the last cycle of the poll that saw it, which
       bound the event from both sides.

The next extraction cannot end less than one last pass (1,024 cycles) after the previous one, so the settings
always land before the next grid's extraction starts, and a page read of up to 13 accesses finishes while the
page is still frozen. The observer reads ``STATUS.page`` again afterwards, and a change is an error. Between back
to back grids it reads the first, the last and one random path of a page. It reads the whole page for the last
grid of a plan and in the ``edges`` run.

Checks in every run
-------------------

- Each prediction beat equals the model's, and ``pred_last`` is 1 on beat 511 and on no other beat.
- A prediction never starts without an accepted grid waiting for it, and predictions come in grid order.
- ``srs_ready``, ``pred_valid`` and ``reg_ack`` are never unknown once the first reset has been released.
- ``srs_ready`` is 0 one picosecond after ``rst_n`` falls and at every edge while it is low, and no SRS beat
  is taken then. No prediction beat moves while ``rst_n`` is low.
- ``reg_ack`` is 0 one picosecond after ``reg_rst_n`` falls and at every ``reg_clk`` edge while it is low.
- Every register access is acknowledged within 400 ``reg_clk`` cycles, and ``reg_ack`` falls within 400 cycles
  of ``reg_req``. Read data is never unknown, and a write is acknowledged with ``reg_rdata`` 0.
- ``reg_ack`` and ``reg_rdata`` change only at rising edges of ``reg_clk``, except that ``reg_ack`` falls with
  ``reg_rst_n``. While ``reg_ack`` stays high past the fourth rising edge of ``reg_clk`` after ``rst_n`` fell,
  for an access made before the fall, ``reg_rdata`` is 0.
- Every register holds its reset value after the first reset (``CONTROL`` 0, ``PATHS`` 16, ``TARGET_SLOT``
  0x0800, ``ID``, and 0 elsewhere, the path table included).
- ``GRIDS`` and ``PREDICTIONS`` equal the bench's own counts at the end of a run, and 200 cycles after the last
  grid ``STATUS`` shows no transform, extraction or rebuild.
- A watchdog ends the run with an error after a fixed number of cycles.

A run prints ``BENCH PASS`` as its last line only when it made at least one check and none failed. Otherwise
it prints ``BENCH FAIL`` and raises an error, and after 20 errors it stops at once. A missing or short case file
fails the run.

Runs
----

Each run is one entry of the bench's plusargs, ``+test=NAME +seed=N``, started from the project root because
the cases are read from tests/cases/. A local build and run look like this::

  verilator --binary --timing -Wno-fatal -j 4 --top-module gyrfalcon_tb -f tests/bench.f --Mdir build/bench/rtl
  build/bench/rtl/Vgyrfalcon_tb +test=workload +seed=1 +period_ns=0.678168

The ten runs below take 30,000 to 84,000 cycles each and 14 seconds together on the RTL in the sign-off's
Verilator build of the bench (17 seconds in its build for mutants). The bank's sign-off also runs the two seeds of ``bank_jobs_tb`` (section
"Unit benches"), about 4,900 cycles each, which count only for its coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - What it does and checks
     - Covers
     - Cases
   * - ``workload``
     - Four grids back to back with different paths and target slots (8.4, 9.5, 8.25 and 9.0 occasions),
       K = 16 for three and then K = 1, written while the third grid's page is rebuilt. Predictions and frozen
       pages against the model, ``TRANSFORM_CYCLES`` read and printed. The first extraction overlaps the next
       grid's turn pass. This run gives the activity for power.
     - R2, R4, R8, throughput
     - workload, single
   * - ``stalls``
     - Four grids at K = 1, 16, 16 and 1, with a quarter of the SRS cycles idle and one gap of 700 cycles per
       grid, ``pred_ready`` high 70% of the cycles and low for 800 to 3,000 cycles from each extraction start,
       so that a K = 16 rebuild is held while the next extraction runs. The K = 1 grid comes first, so its
       rebuild waits for the second grid's transform and then runs at full rate beside the second extraction.
       ``pred_ready`` is held low from that extraction's start until it has ended. The run fails unless that
       extraction started before the K = 1 prediction was complete, a ``STATUS`` poll showed it beside a
       rebuild, and it ended within 12,000 cycles with ``pred_ready`` still low.
     - R3 and its counterexample, ``pred_ready`` low for any time without loss
     - workload, single, quarter
   * - ``turn``
     - Two episodes from idle, each two grids at K = 16 whose paths lie in the delays of banks p and p + 4
       alone: banks 2 and 6 followed by banks 1 and 5, then bank 6 alone followed by banks 2 and 6. Every refine read and cancellation of the first grid lands on the two slot-4 partners while the
       second grid's turn pass runs, which is the slot rule's counterexample. The second grid holds its last
       beat until the first extraction has started, so its turn pass cannot start before 3,072 cycles (passes
       1 to 3) after that beat. Its turn pass also ends at least 3,072 cycles (passes 5 to 7) before its own
       extraction starts, which comes after the first extraction has ended. The run checks from the
       ``STATUS`` polls that this window lies inside the first extraction, and prints it. Predictions, pages
       and ``SATURATIONS`` (rail values in bank 5's antennas) against the model.
     - Slot rule, R4, rescan of written blocks
     - pairs
   * - ``one_bank``
     - Two grids back to back at K = 16 from idle. Each of the first grid's sixteen paths has its 3 x 3 x 3
       neighbourhood in one bank, so every path takes the longest report time and the extraction about 7,260
       cycles. The second grid's transform becomes due as that extraction starts, with no rebuild between
       them. The run checks that ``TRANSFORM_CYCLES`` of the second grid is at most 8,192 (7,700 on the RTL, 8,332
       without the sequencer's hold), and predictions and pages against the model.
     - C6, longest extraction beside a transform
     - one_bank
   * - ``k``
     - ``PATHS`` written with 17 and 31 reads back 16, reset values, unmapped addresses read 0 and ignore
       writes. Then K = 1, K = 16 and K = 0 back to back (K = 0 gives 512 beats of zeros and
       ``PATH_COUNT`` 0). A rebuild of K = 0 takes one cycle a sample like K = 1, so port 8 paces it at 1,024
       cycles plus its start and last row, and nothing else uses port 8 after the last grid. Its prediction
       must take at most 1,200 cycles from the first to the last beat (1,025 measured).
     - R3, K limits of the interface
     - single, workload, misplaced
   * - ``edges``
     - Paths that wrap on every axis, at delays 3/4 and 27/28 (bank boundaries), in neighbouring bins and at
       Doppler bin 4 (K written as 20); both saturation rails of the first butterfly stage; a path at -1
       Doppler bin at target slot 8.4; a quarter-bin path; both rails of I and Q at the second stage's rotated
       output in every bank, where lane 1 runs that stage, four saturations a bank. Each grid is sent once the
       previous extraction has ended, every page is read in full, and ``SATURATIONS`` equals the model's total,
       then reads 0 after a write.
     - R5, R6, C1
     - edges, rails, negative_doppler, quarter, second_stage
   * - ``framing``
     - A grid with an early ``srs_last`` (64 beats), a good grid with K written as 31, a grid whose ``srs_last``
       comes 16 beats late, and a good grid with K = 0. ``ERROR.framing`` is 1 after each misplaced
       ``srs_last``, a write of 0 leaves it, a write of 1 clears it, and a good grid leaves it clear. Then
       ``CONTROL.enable`` is cleared in mid-fill: that grid completes and is predicted, no beat is taken for
       1,500 cycles, and the next grid goes through once the bit is set again.
     - C3, ``CONTROL`` and ``ERROR`` of the interface
     - misplaced, single, quarter
   * - ``reset_core``
     - ``rst_n`` alone at eight points of a register access (1 to 25 ns after ``reg_req``): the open access is
       acknowledged, with its value or 0 if ``reg_ack`` is seen by the fourth rising edge of ``reg_clk`` after
       the fall and with 0 after it, an access made during the reset is acknowledged only after it, an access in
       the first ``reg_clk`` cycle after it reads the reset value, and a write cut by the reset is not
       repeated. Then ``rst_n`` in mid-fill (the estimator goes on with the rest of the grid, which must be
       discarded with ``ERROR.framing``), in the turn pass, in mid-extraction and in mid-gather. After each, the
       first ``reg_clk`` cycle brings a ``CONTROL`` write, so that the held SRS beat can enter at once, and
       the registers read their reset values. Then eight writes of ``TARGET_SLOT`` raised while ``reg_rst_n`` is
       low, after the port has seen ``reg_req`` low in that reset, with a core reset of 1 to 37 ``clk`` cycles
       falling 0.3 to 3.5 ns after ``reg_req`` and the port released two to five ``reg_clk`` edges after
       ``reg_req``: ``TARGET_SLOT`` reads its reset value after each. Then eight more such writes, raised 12 to
       26 ``reg_clk`` edges after ``rst_n`` rose in a ``reg_rst_n`` reset that began in that core reset or up
       to two edges after its release, with a second core reset of 1 to 37 ``clk`` cycles falling 0.3 to 3.5 ns
       after ``reg_req``: ``TARGET_SLOT`` reads its reset value after each. Finally two grids are checked in
       full.
     - R7, C3, C4
     - workload
   * - ``reset_reg``
     - ``reg_rst_n`` alone at 16 points of a ``PATHS`` write (0.7 to 24 ns after ``reg_req``): ``PATHS`` then
       holds the old or the new value (the new one if the write completed). The first access after the reset,
       in its first ``reg_clk`` cycle, is a read of ``PATHS`` or, every other time, a write of ``TARGET_SLOT``,
       which must take effect without changing ``PATHS``. A later write is not overwritten by a repeat. Then four
       register port resets while two grids run, with the observer repeating its cut accesses; the core's
       results are unaffected.
     - R7
     - workload
   * - ``idle``
     - 600 idle cycles after reset, a register access, a grid with a 900-cycle gap in mid-fill (``STATUS`` reads
       filling alone in the gap), 800 idle cycles, register accesses and a second grid. Idle is long enough for
       every bank's root clock gate to close. The run prints ``idle_start_ns`` and ``idle_end_ns`` for the
       idle-power window.
     - R1
     - single, negative_doppler

Figures
-------

The ``workload`` run prints these lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``transform_cycles``
     - ``TRANSFORM_CYCLES`` after the last grid, the specification's figure of at most 8,192
   * - ``grid_interval_cycles``
     - cycles between the last beats of the second and third predictions, with grids back to back at K = 16
   * - ``extraction_cycles``
     - the second grid's extraction at K = 16, from ``STATUS`` polls (about 30 cycles of resolution)
   * - ``prediction_latency_cycles``
     - from the last SRS beat of the first grid to the last beat of its prediction
   * - ``prediction_stream_cycles``
     - from the first to the last beat of the first prediction
   * - ``workload_start_ns``, ``workload_end_ns``
     - the first SRS beat and the last prediction beat, a window for power

Every run also prints ``cycles``, its length.

Protocol counterexamples
------------------------

Each counterexample of the protocol models has a test. At the top level the bench sees the links only through
the ports and the ``STATUS`` polls, so the crossbar unit bench takes the cases that need a link held at a chosen
state.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Counterexample
     - Test
     - Evidence that the case was reached
   * - Corner turn without the slot rule
     - ``turn``: the first grid's refine reads and cancellations go to banks 2 and 6 alone during the second
       grid's turn pass. ``xbar_tb``: 127 slot-1 words reach bank 0, four slot-2 words from bank 6 are
       offered, and they must wait while port 8's words to bank 0 and bank 0's slot-1 words to bank 1 pass.
     - ``turn`` prints the window of the turn pass and checks it against the extraction. ``xbar_tb`` checks
       that bank 6's input station stops.
   * - Bank that holds a read while ``xbo`` is full (R4)
     - ``turn``: a whole extraction of 16 paths, 27 reads and 27 writes each, in bank 6 alone or in banks 2 and
       6 by turns, spans the second grid's turn pass, so the slot-4 partners take reads while the other
       trails. ``xbar_tb``: eight reads reach a bank whose ``xbo_stop`` is held.
     - as above, and ``xbi_stop`` never rises in ``xbar_tb``
   * - Response queue shorter than the credits
     - ``xbar_tb``: ``READ_CREDITS`` reads with ``xbo_stop`` held for 60 cycles, then all eight responses in
       tag order with their bins and the written samples, and three more rounds with ``xbo_stop`` random
     - no response leaves while ``xbo_stop`` is held, and one waits at ``xbo``
   * - Egress without credits (R3)
     - ``stalls``: the K = 1 rebuild at full rate beside the next extraction, with ``pred_ready`` low throughout
     - a ``STATUS`` poll with extracting and rebuilding set before the K = 1 prediction is complete
   * - Received word that ignores the write-back's SRAM, and read and write-back on one SRAM
     - the bank's own assertion of one request per SRAM and cycle, which fails any run of either bench
     - every run with a turn pass, ``turn`` with banks that drift apart
   * - Station stop taken from the present fill
     - ``xbar_tb``: every output that sees stop must keep its word, and no word may be lost or repeated under
       random stops
     - stops of 10% to 66% at the eight outputs

The top level cannot show which slot a given burst of reads meets. The ``turn`` run shows that the second
grid's whole turn pass lies inside the first extraction, during which the refine engine reads and writes the
two banks in bursts of 27 words about every 400 cycles.

Unit benches
------------

Crossbar
~~~~~~~~

``xbar_tb`` (tests/xbar_tb.sv, sources in tests/xbar.f) holds the crossbar and, beside it, one bank (bank 5)
with the SRAM and clock-gate models. It drives both at their ports only, from the link rules of the
specification. ``make test-xbar`` runs it in the four-state simulator with seeds 1, 2 and 3, and fails unless
each log ends with ``BENCH PASS``. It is not part of the sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - What it does and checks
   * - slot order
     - The case of the table above, then the 128th slot-1 word, after which the four slot-2 words follow.
   * - two turns
     - Every bank sends its 7 x 128 turn words twice, in slot order, with 20% idle cycles, 4% words to port 8
       among them and 300 words from the refine engine, the sequencer and the egress to random banks. Each
       output must take all 128 words of slot s before any of slot s + 1, in order and from the right source,
       and start again at slot 1 after slot 7. Every port 8 word arrives once and in order per unit and bank.
   * - priorities
     - With bank 3's output stopped and full, a turn word, a command and a refine word wait for it. The refine
       word goes first, then the command, then the turn word. Four words offered to port 8 in one cycle put the
       response and the report ahead of the rebuild word and the status word.
   * - response queue
     - Eight cancellation writes to bank 5 (two of the bins share an SRAM word), then four rounds of eight reads
       as in the table above.

Each check was seen to fail on a bad input: senders that ignore stop lose words and break the order, a
receiver model that ends a slot after 127 words fails the slot-order check, and a ninth read beyond the credits
gives nine responses. At the top level, the ``turn`` check failed when a third grid was chained (that grid
could fill only after the first extraction had ended, so its turn pass could outlast the second extraction),
and the ``stalls`` checks fail when the K = 1 grid comes second. The ``k`` run fails on a bank that spends 16
cycles on each sample of a K = 0 rebuild (4,047 cycles for the prediction), and the ``edges`` run fails on a
lane 1 in bank 0 whose positive Q rail gives 0xFFFF, through both the prediction and the path table. The check that ``reg_ack`` and ``reg_rdata``
change only at ``reg_clk`` edges fails on the earlier register port, which cleared its read data with the
asynchronously asserted core reset.

Job queue
~~~~~~~~~

``bank_jobs_tb`` (tests/bank_jobs_tb.sv, sources in tests/bank_jobs.f) drives one bank, instantiated as ``dut``,
at its ports only. It fills through the fill port, sends words on ``xbi`` as port 8 does, and takes the words on
``xbo`` with a receiver that returns four credits for every four rebuild words, as the egress does. The seed
picks the bank number, K, the target slot, the grid and the path entries (bank 5 and K = 3 for seed 1, bank 0
and K = 4 for seed 2). ``make test-bank-jobs`` runs seeds 1 and 2 in the four-state simulator, and the bank's
sign-off runs the same two seeds as an extra bench, so that they count for its coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - What it does and checks
   * - setup
     - Both buffers get the same random grid through the fill port, and all 16 path entries a random position
       and amplitude.
   * - reference rebuild
     - One ``OP_REBUILD`` with four credits to start and ``xbo_stop`` high in 30% (seed 1) or 40% (seed 2) of
       the cycles. It must send 128 words and one ``STATUS_REBUILD_DONE``, which are kept as the reference.
   * - full queue
     - With the first job's 128 credits in hand, ``OP_REBUILD``, ``OP_LAST_PASS`` on buffer 0, ``OP_LAST_PASS``
       on buffer 1, a second ``OP_REBUILD`` and two ``OP_CREDIT`` words go out back to back, and ``xbo`` never
       stops. The fourth job command and the word behind it must enter the ``xbi`` station while the first job
       runs. The next word must wait at the link until the first status word has left, and must enter within 8
       cycles of it. The status words and reports must come in job order (rebuild, last pass and its report,
       last pass and its report, rebuild). Both rebuilds must send the reference's 128 words and status word,
       no word may leave during the last passes, and the two last passes must give equal status words and
       reports.

The first job holds all its credits beforehand, because the credits returned while it runs wait behind the
fourth command (:doc:`bank`, section "Job queue"). Both seeds pass in the four-state simulator and in the
sign-off's build. In both, the fourth command entered the station at cycle 1,657, the first status word arrived
at cycle 2,185, and the station took the next word at cycle 2,187.

``make test-bank-jobs-bad`` runs the bench on tests/cases/bank_jobs_overrun.sv, a ``bank_ctrl`` that takes a job
command into a full queue, and must fail. It fails with seed 1: the fourth command overwrote the second job in
the queue, so the bank ran three rebuilds (384 words, five status words and reports), and the station took the
next word at cycle 1,659, before the first status word. The same fault in a copy of the RTL with its assertion
raises the assertion's error at the fourth command in both simulators.

Top clock gates
~~~~~~~~~~~~~~~

The top's clock gates change nothing at the ports when they work, so they are checked inside the design. Each
unit that has gates carries assertions on their enables in its RTL, in the style of the bank's job queue check,
and these run in every RTL run of the design's own bench (the sign-off's mutant runs leave assertions out). A load of a register behind a gate must fall inside the
gate's enable, wherever the enable is a wider expression than the load, and with the refine engine idle its 15
gates must be closed. The sequencer's broadcast gate and the egress's place gates have the same kind of idle
check. Each assertion was seen to fail on a copy of the RTL with one enable narrowed or widened. The design's
bench cannot bind a module into the design, since the sign-off counts a ``bind`` in its files as reaching inside
it, which is why these checks live in the RTL.

``top_gates_tb`` (tests/top_gates_tb.sv, sources in tests/top_gates.f) is an extra bench of the top with the
case ``single``. tests/gate_checks.sv binds a monitor to every ``clock_gate``, top and bank, and a check of the
enable to every ``gated_relay_station``. The monitor checks that a gate passes every clock edge while its test
enable is 1 and never a pulse while ``clk`` is low, and it counts the longest run of closed cycles inside the
bench's stall. ``make test-top-gates`` runs both tests in the four-state simulator as a CI step. The bench is not
an extra bench of the top's sign-off, because the sign-off's mutant runs read the RTL flattened, where the bound
monitors find no ``clock_gate`` to attach to and the bench fails with no mutant on. So the bench catches no
mutant in the sign-off's draw, and mutants there are judged by the design's own bench alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it does and checks
   * - ``stalled_fill``
     - 2,048 beats, a stall of 1,500 cycles with nothing else in flight, then the rest of the grid.
       ``srs_ready`` stays high and the first beat after the stall is taken in the cycle it is offered. Every
       gate must stay closed for at least 1,200 cycles of the stall, and the prediction and the counters must
       match the case.
   * - ``drained``
     - A grid to its last prediction beat, 2,000 idle cycles, then the same grid again. Every gate must stay
       closed for at least 1,700 cycles of the idle stretch. The first beat after it is taken at once, a
       register read takes the same number of ``reg_clk`` edges as one before the stretch, and the second
       grid's first prediction beat comes as many cycles after its first beat as the first grid's did (11,952
       for this case).

Every one of the 372 gates (296 in the banks, 76 at the top) closed in both stalls, for at least 1,493 of the
1,500 stalled cycles and 1,995 of the 2,000 idle ones. ``make test-top-gates-bad`` runs the drained test with
tests/cases/top_gate_open.sv, a station whose gate enable is stuck at 1, and passes only when the bench fails
on that gate's enable check and on its closed run. Both tests take about 6 s in the four-state simulator.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The design's bench meets the register port's crossing at a few chosen points. ``reg_port_tb``
(tests/reg_port_tb.sv, sources in tests/reg_port.f) drives ``reg_port`` alone with random accesses and 20,000
random scenarios a run: core resets of one ``clk`` cycle to several ``reg_clk`` cycles at any phase of an access,
two or three core resets in quick succession, resets at chosen phases of the flag's round trip, a core reset as
the host raises its next access while the port still closes the last one, port resets alone, twice in a row and
together with core resets. A model of the core carries out each access after a random delay. The checks follow
:doc:`interface`, section "Resets", and :doc:`top`, section "Register port":

- a request that the ``reg_clk`` side raised before the fourth rising edge of ``reg_clk`` after a core reset fell
  is never carried out after that reset, nor is an access whose ``reg_req`` rose before the fall, unless it was
  waiting for an earlier core reset that the port still held;
- an access is carried out at most once, in order, as the host made it, and never after its ``reg_ack``; a write
  is acknowledged with ``reg_rdata`` 0, a read with the value carried out or, after a core reset, with 0;
- ``reg_ack`` and ``reg_rdata`` change only at ``reg_clk`` edges, ``reg_ack`` is low in a port reset, and an
  access open at a port reset is never acknowledged;
- every access ends within 40 ``reg_clk`` cycles and 60 ``clk`` cycles of its ``reg_req`` or of the last reset,
  and no output or state of the crossing is unknown after power-up;
- the port sees a core reset's flag clear within 12 rising edges of ``reg_clk`` after the spine's ``reset_n``
  rises, also with a port reset in that time, since the bench takes the stretch in which the port holds a core
  reset from the port's own flag. The run reports the largest count with and without a port reset, and the edges
  at which the ``clk`` side clears the flag. On the RTL before commit 1724fa8, which held the round trip through a
  port reset, this check fails in all seven runs (up to 23 edges with a port reset).

``make test-reg-port`` runs seeds 1 to 4 with the wrapper's two-stage synchronizer, at ``reg_clk`` periods of 4,
9.7, 41.3 and 59.8 ns, and seeds 5 to 7 at 4, 9.7 and 41.3 ns with tests/cases/sync_bit_late.sv in its place,
whose first stage takes a change that comes less than 0.3 ns before an edge at that edge or the next. The seven
runs take about 15 s. ``make test-reg-port-bad`` runs seed 1 on tests/cases/reg_port_one_way.sv, a port whose
flag clears at the first ``clk`` edge after the reset with the request seen low, and passes only when the bench
fails on a request carried out after the core reset that it raced.

The bench leaves some cases out. The host never raises ``reg_req`` while a port reset is asserted (the design's
bench run ``reset_core`` holds eight such writes, at ``reg_clk`` 4 ns), and two port
resets always have a ``reg_clk`` edge out of reset between them. The port reset lasts two to six edges, so a
long port reset over a core reset's release is not drawn. The bench reads about 25
internal signals of ``reg_port`` (request, flag, probe, answer and the state in the unknown-value check), and
the late synchronizer model never gives an unknown value. Its coverage is not measured.

Mutants out of reach
--------------------

Some mutants change nothing at the ports, or only in a state that the top never reaches. The sign-off's proof
does not always settle them on a design of this size, so they are listed here with the reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - A lane's top output flags saturation (bit 16 of ``top_i_sum`` or ``top_q_sum``) stuck at 0
     - The top output is (a + b + 1) / 2 of two 16-bit samples, rounded down, which always lies in range, and
       the rebuild sets the sum to 0. The flag is always 0.
   * - Bits 0 to 6 of a rebuild phase inverted
     - The table index is bits 17 to 8 of the phase plus 128, and a carry into bit 8 depends on bit 7 alone.
   * - Entry 15 of the path store also written by a write of entry 11
     - The sequencer sends a page's entries from 0 to K - 1 in order, and a term of path K or above has zero
       amplitude. Entry 15 is used only at K = 16, when it is written after entry 11.
   * - An SRAM enabled in every cycle, or the bank's root clock gate held open
     - The extra reads are taken by no pass, response, merge or peak search slot, and the gate's only effect
       is power. The idle-power measurement sees the open gate.
   * - A bank's ``job_buffer`` set to 1 in every idle cycle of its control that starts no transform or last
       pass (the hold arm of the ``start_last`` branch)
     - ``job_buffer`` is loaded as a transform or last pass starts and holds until the job ends. It selects the
       buffer only for the pass's reads, writes and received turn words, and for the read select two cycles
       behind a read. The pass control issues these only while it runs, which lies inside the control's
       ``TRANSFORM`` and ``LAST`` states. A rebuild uses no SRAM, and the refine engine's accesses and the
       rescan take ``searched_buffer``.
   * - The register port's ``access_address``, ``access_write`` and ``access_write_data`` also loaded in
       ``CORE_ACKED`` (``core_state[1]`` stuck at 0 in their load condition)
     - In ``CORE_ACKED`` the access has been carried out, so ``access_valid`` is 0 and the register block has
       no read pending. The block decodes the three only for a write on ``access_valid`` or a pending read, and
       the path index they select reaches only the read data (the sequencer reads the path table with its own
       index). ``CORE_ACKED`` leads only to ``CORE_IDLE``, and the next access loads all three again at the
       edge at which ``access_valid`` rises, so what the extra loads write is never used.

The bank's sign-off run of lock, design, bench, coverage and mutants with ``bank_jobs_tb`` as an extra bench
gave the figures below, with the ``second_stage`` case that has rails in every bank. The control draw held the
mutant that lets a job command pass a full queue (``job_command && job_full`` stuck at 0 in ``head_accept``), and
``bank_jobs_tb`` caught it with seed 1. The five survivors are those of the table (path store entry 15, rebuild
phase bit 6, ``top_q_sum`` bit 16, an SRAM enable stuck at 1 and an ``xbi_valid`` that keeps the root gate
awake).

A release counts the design's own bench alone, so in the release run of commit de7a858 that mutant survived
too, and the bank caught 17 of 20 control mutants there. ``gyrfalcon_tb`` never fills a bank's job queue (see
below), so only the unit bench reaches it.

.. list-table::
   :header-rows: 1

   * - Figure
     - With ``bank_jobs_tb``
     - ``gyrfalcon_tb`` alone
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 18 of 20
     - 17 of 20
   * - line coverage
     - 99.9% (745 of 746)
     - 99.9%
   * - branch coverage
     - 99.5% (407 of 409)
     - 99.5%

The top's sign-off run of bench, coverage and mutants gave the figures below, in run M18 with the top's clock
gates, against release 1.0's run M17. In M18 the one survivor is bank 1's ``job_buffer`` (the fifth row of the
table above). The register port's access registers, the sixth row, were caught this time, and the draw also held
``!reset_n`` stuck at 1 in the sequencer's counter gate enable, which the sign-off proved to change no output: it
only opens that gate more often. The branch coverage fell because of the new checks' ``reset_seen`` arms and the
``else`` arms of load conditions inside gated processes (``runs/top_gates.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gyrfalcon_tb``, M17
     - ``gyrfalcon_tb``, M18
   * - mutants caught, all
     - 29 of 30
     - 30 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - line coverage
     - 99.2% (1,878 of 1,893)
     - 99.2% (1,947 of 1,963)
   * - branch coverage
     - 98.3% (878 of 893)
     - 96.9% (895 of 924)

Continuous integration
----------------------

``make test`` runs the 26 steps of CI side by side (``TEST_JOBS``, 4 in ``.ci/run``), each in a make of its own
with its log in ``build/test/STEP.log``. The bank's flow starts first and the simulation steps run beside it. A
layout step starts once the steps whose files it reads have passed, and a step whose input step failed counts
as failed without starting. The summary gives each step's verdict, start and duration and the count of passed
and failed steps, and the run fails on any failure. ``.ci/run`` gives the layout runs 8 threads on a machine of
12 cores or more.

Most of the time goes to the two layouts and to the bench and mutant runs of ``function``. The table compares
``make test THREADS=3`` on commit feb5190, one step after another in a clean build (1-minute load 0.1 to 12.7),
with ``.ci/run`` with ``CI_THREADS=3`` on a fresh clone of commit f696b7b with an empty home folder, beside
other layout runs (load 8.2 to 33.3, mean 17.2 on 15 cores). The second run passed 24 of 24 steps in 36 minutes,
against 44 for the first. Its layouts were slowed by the mutant runs beside them and by the other jobs. The
layout figures at 3 threads equal run M20's (bank +23.7 ps and +4.9 ps, top +19.8 ps and +9.4 ps). On commit
cccf27c, with the register port's unit bench, its hold check and its bad input among the steps, ``.ci/run`` on a
fresh clone with an empty home folder passed 26 of 26 steps in 24 minutes at 6 layout threads beside ``make
measure``, and its finished bank and top DEFs are byte for byte those of run M24.

.. list-table::
   :header-rows: 1

   * - Step
     - One after another (min)
     - Side by side (min, start)
   * - ``function`` (bank 2.7, top 10.4 one after another)
     - 13.0
     - 20.6 at 0.0
   * - ``bank-finish`` (route 5.3, ECO 8.2 one after another)
     - 15.5
     - 25.4 at 0.0, placement included
   * - ``bank-views``
     - 0.3
     - 0.3 at 25.4
   * - ``gyrfalcon-finish`` (clock tree 6.4 one after another)
     - 9.9
     - 10.1 at 25.7, placement included
   * - ``early-bank``, ``early-gyrfalcon``
     - 1.1, 1.3
     - 2.3 at 2.1, 1.6 at 26.7
   * - ``equiv-bank``, ``equiv-gyrfalcon``, ``equiv-case``
     - 0.3, 0.5, 1.2
     - 0.3 at 25.4, 0.5 at 35.8, 1.4 at 25.7
   * - the other 15 steps
     - 0.9
     - 1.8 at 2.1 (``bank-check``), the rest under 0.3
   * - whole run
     - 44.0
     - 36.3

The longest path is now the bank's layout, its views, the top's layout and the top's equivalence. A run with a
failing step was seen once: ``make test`` with ``RTL_DIR`` set to an empty folder and
``TEST_EXTRA_STEPS=test-bank-jobs-bad``, ``function`` left out, gave 10 passed and 14 failed, with the bank's
synthesis failing, every layout step counted as failed without starting, and exit status 2.

Not checked
-----------

- Scan. ``scan_en`` is held at 0 and ``scan_out`` is not compared, since its value depends on the stitching.
- The internal links, stations and the bank command set, except through their effect at the ports and in the
  unit benches. The link protocol and the corner turn are model-checked separately.
- ``STATUS`` bits other than ``extracting``, ``rebuilding`` and ``page``, except at the end of a run and during
  a fill gap.
- Path table entries above K, whose value the interface leaves open.
- A full job queue at the top level, which the sequencer never fills, and a job command held at a full queue
  during a transform or a rebuild that lacks credits. ``bank_jobs_tb`` holds one only behind a rebuild that
  has all its credits.
