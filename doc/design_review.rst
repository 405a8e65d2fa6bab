Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below comes with the case that fails, the fix that went into the
plan or the specification, and the test or run that covers it. Findings R1 to R9 come from the first review.
C1 to C4 come from a second reading of the plan against the requirements. C5 to C15 come from a review of the
design as changed since, and C16 records the change that put a register at every SRAM input. C17 to C21 come
from a review of the clock gates added to the top after release 1.0, C22 to C25 from the crosstalk
analysis of release 1.1 and the runs that followed it (``runs/crosstalk.rst``), and C26 to C34 from the records
of release 1.2 and the runs for release 1.3 (``runs/top_clock_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the input stalled every bank's root gate closes and also stops its boundary registers, so the
       next fill beats and crossbar words are lost and a core reset cannot reach the bank.
     - high
     - Boundary stations, the reset pipeline register and the gate enable sit on an ungated branch. The gate
       opens while reset is asserted or a boundary register holds a valid word.
     - bench run ``idle``, idle-power measurement
   * - R2
     - Back to back, the rebuild of grid N reads paths that the extraction of grid N+1 is writing. A K
       write while busy has the same effect.
     - high
     - Two path-table pages. An ending extraction freezes its page with K and the target slot.
     - bench run ``workload`` (three grids with different paths, K write while busy)
   * - R3
     - At K below 8 the lanes outrun port 8, and with ``pred_ready`` low rebuild words block refine responses
       in port 8's capture register.
     - high
     - The rebuild stalls on back-pressure. The egress has a one-row reorder buffer and grants credits. Refine
       traffic has priority at port 8.
     - bench run ``stalls`` (a K = 1 rebuild beside the next extraction with ``pred_ready`` low), protocol model
       of the messages
   * - R4
     - During a turn, refine reads reach a bank whose ``xbo`` holds a turn word for a trailing partner. If the
       bank stops ``xbi`` until ``xbo`` frees, both banks and then the crossbar stop for good.
     - high
     - Refine reads are answered from a response queue as deep as the read credits, and ``xbi_stop`` never
       follows ``xbo``.
     - protocol model of the messages, bench run ``turn``, crossbar unit bench (response queue with ``xbo``
       held)
   * - R5
     - A scaled butterfly of 32,767 and -32,768 gives 32,768, and opposite full-scale corners give a Q of
       46,340 after the twiddle. Both wrap to the opposite sign.
     - medium
     - Every rounded stage output, the cancellation write-back and the rebuild output saturate. A sticky
       status register counts saturations.
     - model test, bench run ``edges``
   * - R6
     - A path at -1 Doppler bin is stored as bin 7, so at a target slot 8.4 occasions out the rebuilt phase is
       0.35 turn against a true 0.95.
     - medium
     - Doppler is stored signed from -4 to +4 bins. The target slot has eight fraction bits.
     - model test, bench run ``edges``
   * - R7
     - A core reset during a fill leaves ``srs_ready`` high for one more edge, and after release a bank can
       leave reset after the ingest sends its first beat.
     - medium
     - ``srs_ready``, ``reg_ack`` and station readiness drop with the asynchronous synchronizer output. Banks
       leave reset first and the spine units a fixed number of cycles later.
     - bench runs ``reset_core`` and ``reset_reg``
   * - R8
     - "LANES nearest 35,000 cells" can pick LANES = 1, which needs 14,590 cycles against 8,192.
     - high
     - LANES is 2 or 3, the nearer to 35,000 cells of the two.
     - synthesis record in runs/, ``transform_cycles`` figure of the workload
   * - R9
     - The spine tree balances crossbar stations to the bank clock pins, while the banks' port registers sit
       110 to 140 ps further down at FF, so about 1,700 bits miss hold.
     - medium
     - The top's boundary registers are balanced to the banks' port registers, using each bank pin's insertion
       delay per corner.
     - flat timing across both levels at SS and FF
   * - C1
     - A path 0.25 bin above a Doppler bin gives a Newton step of 0.02 bin on ``|x|^2``, so the rebuilt path is
       47 degrees out at t = 8 and cancellation leaves a false path behind.
     - high
     - A three-point complex estimator per axis replaces the Newton step (:doc:`arithmetic`).
     - model test of quarter-bin paths against the true channel, bench run ``edges``
   * - C2
     - Cancellation traffic lets banks drift apart during a turn. Two banks still in slot 4 each hold a slot-5
       word in ``xbi`` whose target is unread, and neither can send its slot-4 words.
     - high
     - A crossbar output into a bank admits turn words of slot s+1 only after all words of slot s have passed.
     - protocol model of the messages (deadlock found without the rule, none with it), bench run ``turn``,
       crossbar unit bench
   * - C3
     - After a core reset in mid-grid the estimator sends the rest of the old grid, and an ingest that only
       counts beats stays misaligned for good.
     - medium
     - A grid whose ``srs_last`` is not on beat 4,095 is discarded, beats through a late ``srs_last`` are
       dropped, and ``ERROR.framing`` is set (:doc:`interface`).
     - bench runs ``framing`` and ``reset_core``
   * - C4
     - A core reset that clears the acknowledge before ``reg_clk`` sees it makes the held request look new, so
       the write is repeated or the port hangs.
     - medium
     - A core-reset flag crosses to the register port, which completes the open access with data 0 and holds
       new accesses until the core is out of reset. The flag clears only after a round trip to the ``reg_clk``
       side, a probe and an answer each through a synchronizer, so a request that side raised before it saw the
       flag has ended or been withdrawn first, however short the reset (:doc:`top`, section "Register port").
     - bench run ``reset_core``, with twelve core resets of one to five ``clk`` cycles that meet a write of
       ``TARGET_SLOT``, and eight writes of ``TARGET_SLOT`` raised during a ``reg_rst_n`` reset that a core
       reset of 1 to 37 ``clk`` cycles follows before the port is released, and eight writes raised 12 to 26
       ``reg_clk`` edges after ``rst_n`` rose, in a ``reg_rst_n`` reset that began in that core reset or up to
       two edges after its release, that a second core reset of 1 to 37 ``clk`` cycles follows, on the RTL and
       on the netlists (gate-level bench); the register port unit bench (``make test-reg-port``) with random
       core and port resets at ``reg_clk`` periods of 4 to 60 ns, which checks that the port sees the flag clear
       within 12 ``reg_clk`` edges of the spine's release, also with a port reset in that time
   * - C5
     - If the sequencer sent ``OP_REBUILD`` when an extraction ends and the bank ran jobs oldest first, the
       rebuild would sit between passes 6 and 7 and ``TRANSFORM_CYCLES`` would reach 9,390 in steady state, and
       a stalled rebuild could take the next grid's paths.
     - high
     - The specification takes the sequencer's rules: one job at a time, a transform is one job, path words only
       while no rebuild runs, ``OP_LAST_PASS`` ahead of ``OP_REBUILD``. The bank's three open jobs are a bound
       never reached.
     - bench runs ``workload`` and ``stalls``, unit bench ``bank_jobs_tb``
   * - C6
     - The grid interval was not derived, and the extraction time E only in the refine engine's note.
     - medium
     - The cycle budget derives the transform, E (5,540 to 7,270 cycles at K = 16) with its margins, and the
       interval (about 9,470 to 10,160 cycles at K = 16). It found one more case: a transform that started
       together with the previous extraction, with no rebuild between them, waited for it before its last pass,
       and with every path in one bank ``TRANSFORM_CYCLES`` reached 8,332. The sequencer now holds such a
       transform until at most 13 paths are to go, and the same case takes 7,700.
     - bench runs ``workload`` (``transform_cycles``, ``grid_interval_cycles``, ``extraction_cycles``) and
       ``one_bank`` (fails at 8,332 without the hold)
   * - C7
     - The corner turn's 30 cycles for the last words were not derived, the bank's bench measured a turn pass
       of 1,217 cycles, and refine traffic during the turn was not budgeted.
     - medium
     - Budget rows for the last words (35 to 42 cycles over a plain pass on the top level) and for refine
       traffic (300 to 400 estimated, 366 measured). The transform measured 7,343 to 7,703 cycles.
     - bench run ``workload`` (``transform_cycles``), probe of the turn pass
   * - C8
     - The interface gave ``srs_ready`` as 1 while a buffer is free or filling, but it is 0 until
       ``CONTROL.enable`` is set and for three cycles after ``srs_last``.
     - medium
     - The interface states the ingest's rule.
     - bench runs ``framing`` and ``reset_core``
   * - C9
     - A core reset changed ``reg_rdata`` asynchronously while ``reg_ack`` was high, through a synchronizer of
       ``rst_n`` that gated it, so the host could take a mix of two words.
     - medium
     - ``reg_rdata`` comes straight from its register, cleared at a ``reg_clk`` edge once the core-reset flag is
       seen. The interface gives the value or 0, whole, up to the fourth edge after the fall and 0 after it.
     - bench run ``reset_core``, once its check allows the value up to the fourth edge, ``measure-xcheck``
   * - C10
     - Synthesis estimated ``xbo_valid`` 21 ps over its 358 ps output budget.
     - medium
     - None. Nothing sits between the ``xbo`` station's register and the port except the inverter after a
       QN-only flop. The estimate charges the bank's clock tree to the port, which also puts every ``xbo_data``
       bit 19 ps over. A routed bank with the same link port met ``xbo_valid`` with 100 ps to spare.
     - bank layout runs (port slack at SS)
   * - C11
     - The scan map in the design notes still had four chains a bank and 40 ports, although a bank has over
       8,300 flops.
     - medium
     - The interface holds the map: five chains a bank on bits 5p to 5p + 4, the top's ``clk`` chains on 40 to 47
       and its ``reg_clk`` chain on 48, 49 ports. LANES = 3 would need six chains a bank.
     - ``measure-scan``, the flow's chain check
   * - C12
     - The bank port budgets did not derive the outer banks' 180 um wire from the spine centre, and their split
       of the 658 ps did not add up.
     - low
     - The budget derives the wire (about 100 ps, 190 of the 300 ps outside) and the split. A wire station stays
       available through ``WIRE_STATIONS``, at nine cycles of read latency.
     - flat timing across both levels, top layout runs
   * - C13
     - The specification had the first word after a closed bank gate wait a cycle, and the refine note's loop
       table still used eight cycles of read latency.
     - low
     - The gate opens in the cycle in which the word sits in its boundary register. Both documents give seven
       cycles, and the loop table was measured again.
     - ``measure-latency``, bench run ``idle``
   * - C14
     - Read literally, the slot rule held slot 1 until slot 0's words had passed the crossbar, which they never do.
     - low
     - The count starts at slot 1 and wraps after slot 7.
     - crossbar unit bench (``make test-xbar``), protocol model of the messages
   * - C15
     - The interface left open a framing error in the cycle of a write that clears it, a ``SATURATIONS`` clear in
       the cycle of an increment, whether ``GRIDS`` counts a discarded grid, and a write open at ``reg_rst_n``.
     - low
     - The interface gives the RTL's outcome for each.
     - bench runs ``framing`` (``GRIDS``) and ``reset_reg`` (open write). The bench does not reach the two
       same-cycle cases.
   * - C16
     - The first routed bank missed setup by 163 ps, because the hold buffers for the SRAM's 50 ps hold landed on
       long request-multiplexer paths.
     - high
     - A register beside each SRAM drives every SRAM input, the lane output register goes so that a pass still
       writes 12 cycles after its read, and the wire stations go. The bank read latency is seven cycles.
     - ``measure-latency``, bank layout runs
   * - C17
     - In release 1.0 the top's 11,859 registers had no clock gate. With the stream stalled they and their tree
       drew 31.7 of the 39.3 mW of idle power, 18.8% of full load on recorded activity against the limit of 15%.
     - high
     - 76 gates at the top on the data registers of every unit, with enables from valid, busy and phase signals
       (specification, Clock gating at the top).
     - ``measure-idle``, ``measure-idle-gate``, top gate bench
   * - C18
     - A gate that never closes changes the idle ratio too little to fail it: the refine engine's working page
       gate held open gave 4.1% against 3.3%.
     - medium
     - The idle measurements fail unless every gate's output stays still through both idle windows.
     - ``measure-idle-top-bad``, ``measure-idle-gate-top-bad``
   * - C19
     - The tree builder balances each gated branch on its own, which left the gated registers about 100 ps behind
       the free ones.
     - high
     - The free registers hang behind a buffer of their own, and delay buffers go ahead of each early branch.
     - top layout runs, sign-off at both corners
   * - C20
     - A register that passes its word straight to one on another gate's branch, or a scan link between two
       branches, shares little clock path with it and needed hold buffers: 11,457 at the top's clock stage.
     - medium
     - A station's two registers and the fill bus columns share one gate, and the top's chains walk each
       branch in a run of its own, which left 3,800.
     - top layout run M18
   * - C21
     - With its station's data registers gated, ``pred_last`` held no known value after reset until the first
       beat.
     - medium
     - ``pred_last`` is 0 whenever ``pred_valid`` is 0, as the interface now states.
     - ``measure-xcheck``
   * - C22
     - Release 1.1 is timed with every coupling grounded. With switching windows its flat top reads -120.8 ps
       of setup and -13.4 ps of hold (run M18), on the crossbar's links into the outer banks, the fill bus and
       the clock.
     - high
     - A crosstalk analysis with switching windows in ``make measure``. The bank gets spacing rules on clocks
       and long nets and a crosstalk-aware repair, and reaches +11.4 ps of setup and -2.0 ps of hold. The
       top's own plans missed and the top stays open.
     - ``measure-crosstalk`` and its bad inputs, runs M18 and M19
   * - C23
     - A glitch on the scan enable, a reset behind its synchronizer or a synchronizer input is a failure, and 3
       bank nets and 34 top nets of M18 had over a third of their capacitance in coupling.
     - medium
     - Those nets and the buffer trees behind them keep a free track on each side, and at the top so do the nets
       that routed repair adds. The bank passes, 6 top nets stay above.
     - ``measure-noise`` and its bad input, runs M18, T29 and M19
   * - C24
     - The top's branches are balanced to the latest one. With a new bank the fill bus gate's branch came out
       67 ps later, the top's registers lay 53 ps behind the banks' and flat hold failed by 8.4 ps.
     - high
     - Buffers go ahead of the H until the banks are back at ``clock_alignment`` before the top's registers.
     - ``measure-flat``, runs T26, T28 and M19
   * - C25
     - The router left two end-of-line markers on M2 in the bank with spacing rules, and rerouting the marked
       nets left them in place.
     - medium
     - The ECO stage pads each marked cell, legalizes and routes the moved cells' nets again.
     - sign-off ``routing``, runs T29 and M19
   * - C26
     - Flat timing judged hold at FF only, and counted the top's port budgets from the mean over every register,
       the banks' included, 80 ps ahead of the top's own mean at SS. At SS it read -7.6 ps of hold on
       ``scan_in[40]`` and ``pred_ready`` (release 1.2).
     - high
     - Flat timing judges setup and hold at SS and FF in both modes, and every analysis counts the top's ports
       from the top's own reference register (the budgets document). M19 then reads +16.3 ps at SS.
     - ``measure-flat``, ``measure-flat-slow-hold-bad``, runs M19 rebuilt and M20
   * - C27
     - The fill bus column gate's branch, 564 registers over 340 um, set the top's clock latency, 545 ps at SS
       in the flat analysis, and a buffer ahead of the H delayed the banks to match it.
     - medium
     - Gates with more than 96 registers get a clone for each share by region.
     - the clock stage's report, runs T33 to T39 and M20
   * - C28
     - The registers behind the top's ports lay at the ends of deep gated branches, those of the two failing
       paths of C26 38 and 43 ps behind the top's mean, where each port budget loses that much on one side.
     - medium
     - The port registers get branches of their own (gate clones and a buffer), within 10 ps of the mean at
       both corners.
     - the clock stage's report, runs T34, T37 and M20
   * - C29
     - One delay buffer ahead of the H moved the banks 20 to 40 ps past the clock stage's aim.
     - low
     - A delay buffer ahead of the tap or the H stays only where it brings the alignment closer to its aim.
     - the clock stage's report, runs T36, T37 and M20
   * - C30
     - The port buffer of ``reg_wdata[1]`` stood 184 um from its pin, and its slew read 330.5 ps against the
       limit of 320 ps in trial T37 (just under it in M19).
     - medium
     - A row that ends within 5 um of a port's line counts as straight in from the port.
     - sign-off ``electrical``, runs T39 and M20
   * - C31
     - The long links lose most of their setup margin to coupling: with windows the flat top of release 1.2
       reads -114.8 ps, on the crossbar links of the outer banks and the fill bus, and its clock root and trunk
       limit hold.
     - high
     - The clock trunk and root net are spaced, which brings windowed hold to -0.6 ps flat. The setup miss stays
       open after three plans (link budget and repeaters, trunk spacing, strong link drivers).
     - ``measure-crosstalk``, runs T37 to T40 and M20
   * - C32
     - The bank's timing views are optimistic at every bank input, by up to 25 ps of setup at SS, because the
       top's derate applies to the views' delay arcs but not to their check arcs.
     - medium
     - Reported by a guard report, and stated in the integration notes. Flat timing covers these paths.
     - ``measure-bank-views`` and its bad input
   * - C33
     - The top's Liberty models credited the reset pins with the macro's clock insertion delay, which the
       constraints' bound on ``rst_n`` and ``reg_rst_n`` ignores, so a chip was allowed 85 to 527 ps too much.
     - medium
     - The reset pins' arcs are written with ideal clocks, and the integration notes give the chip's bounds.
     - ``measure-liberty`` and ``measure-liberty-bad``
   * - C34
     - The noise screen's nets above a third lay on M1 and M2, where the quiet rule added no spacing.
     - low
     - The quiet rule starts at M2. Nets stay above the screen, see the release notes.
     - ``measure-noise``, runs T37 and M20
