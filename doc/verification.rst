Verification
============

The top-level testbench ``gyrfalcon_tb`` (tb/gyrfalcon_tb.sv) drives ``gyrfalcon`` through its ports only and
checks every output against the reference model's cases in tests/cases/. It was written from the specification
and the model, not from the RTL. The SRAM macro and the clock-gate cell run as the behavioural models
tb/fakeram_256x64.sv and tb/ICGx2_ASAP7_75t_L.sv. tests/bench.f lists the sources for a local build.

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
       an accepted grid and queues its expected prediction.
   * - Prediction sink
     - ``clk``
     - Drives ``pred_ready`` (always, at random, or low for long stretches) and compares every beat with the
       model's prediction of the oldest accepted grid.
   * - Register host
     - ``reg_clk``
     - Carries out four-phase accesses from a queue and records the data, the times of request and
       acknowledge, and whether a reset cut the access.
   * - Observer
     - register port
     - Polls ``STATUS``. Each change of ``STATUS.page`` marks the end of an extraction. The observer then writes
       ``PATHS`` and ``TARGET_SLOT`` for the next grid, while the current page is being rebuilt, and reads the
       frozen page (``PATH_COUNT`` and path entries) to compare it with the model.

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
  of ``reg_req``. Read data is never unknown.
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

The eight runs below take 29,000 to 81,000 cycles each and about 20 seconds together on the RTL in Verilator.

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
     - Four grids at K = 16, 1, 16 and 1, with a quarter of the SRS cycles idle and one gap of 700 cycles per
       grid, ``pred_ready`` high 70% of the cycles and low for 800 to 3,000 cycles from each extraction start,
       so that a K = 16 rebuild is held while the next extraction runs.
     - R3, ``pred_ready`` low for any time without loss
     - workload, single, quarter
   * - ``k``
     - ``PATHS`` written with 17 and 31 reads back 16, reset values, unmapped addresses read 0 and ignore
       writes. Then K = 1, K = 16 and K = 0 back to back (K = 0 gives 512 beats of zeros and
       ``PATH_COUNT`` 0).
     - R3, K limits of the interface
     - single, workload, misplaced
   * - ``edges``
     - Paths that wrap on every axis, at delays 3/4 and 27/28 (bank boundaries), in neighbouring bins and at
       Doppler bin 4 (K written as 20); both saturation rails; a path at -1 Doppler bin at target slot 8.4; a
       quarter-bin path. Each grid is sent once the previous extraction has ended, every page is read in full,
       and ``SATURATIONS`` equals the model's total, then reads 0 after a write.
     - R5, R6, C1
     - edges, rails, negative_doppler, quarter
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
       acknowledged with data 0, an access made during the reset is acknowledged only after it, an access in
       the first ``reg_clk`` cycle after it reads the reset value, and a write cut by the reset is not
       repeated. Then ``rst_n`` in mid-fill (the estimator goes on with the rest of the grid, which must be
       discarded with ``ERROR.framing``), in the turn pass, in mid-extraction and in mid-gather. After each, the
       first ``reg_clk`` cycle brings a ``CONTROL`` write, so that the held SRS beat can enter at once, and
       the registers read their reset values. Finally two grids are checked in full.
     - R7, C3, C4
     - workload
   * - ``reset_reg``
     - ``reg_rst_n`` alone at eight points of a ``PATHS`` write: the first access after the reset, in its first
       ``reg_clk`` cycle, reads the old or the new value (the new one if the write completed), and a later
       write is not overwritten by a repeat. Then four register port resets while two grids run, with the
       observer repeating its cut accesses; the core's results are unaffected.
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

Not checked
-----------

- Scan. ``scan_en`` is held at 0 and ``scan_out`` is not compared, since its value depends on the stitching.
- The internal links, stations and the bank command set, except through their effect at the ports. The link
  protocol and the corner turn are model-checked separately.
- ``STATUS`` bits other than ``extracting`` and ``page``, except at the end of a run and during a fill gap.
- Path table entries above K, whose value the interface leaves open.
- A rebuild at K below 8 that overlaps an extraction. The rebuild of a grid occupies the lanes, and the next
  grid's buffer cannot be filled and transformed before the short extraction of a K = 1 grid ends, so the
  bench has not found a way to reach this case at the ports.
