Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below comes with the case that fails, the fix that went into the
plan or the specification, and the test or run that covers it. Findings R1 to R9 come from the first review.
C1 to C4 come from a second reading of the plan against the requirements.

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
     - bench runs ``k`` and ``stalls``, protocol model of the messages
   * - R4
     - During a turn, refine reads reach a bank whose ``xbo`` holds a turn word for a trailing partner. If the
       bank stops ``xbi`` until ``xbo`` frees, both banks and then the crossbar stop for good.
     - high
     - Refine reads are answered from a response queue as deep as the read credits, and ``xbi_stop`` never
       follows ``xbo``.
     - protocol model of the messages, bench run ``workload``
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
     - protocol model of the messages (deadlock found without the rule, none with it)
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
       new accesses until the core is out of reset.
     - bench run ``reset_core``
