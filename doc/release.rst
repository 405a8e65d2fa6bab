Release 1.3
===========

Release 1.3 of Gyrfalcon-CHP is commit ec170a6. It judges flat timing across both levels at SS and FF against
the top's own clock reference, shortens the top's clock and puts the registers behind the top's ports at that
reference, spaces the clock trunk against coupling, and mends the top's Liberty models at the resets. The RTL, the
interface, the die areas, the partition outline, the floorplan and the bank's layout are those of release 1.2.
Its layouts are those of run M20, whose whole sign-off passed at both levels with ``--record``
(``runs/top_clock_1_3.rst``). Release run R4 ran ``make signoff`` with the release bars in a clean clone of the
commit (``runs/release_1_3.rst``).

What changed
------------

- Flat timing: ``make measure-flat`` judges setup and hold at SS and FF in the functional and shift modes, and
  counts the top's port budgets from the top register nearest the mean over the top's own registers, as the
  top's sign-off and Liberty models do. The crosstalk analysis and the new bank views check count from the same
  reference (``doc/budgets.rst``, Top port reference). ``measure-flat-slow-hold-bad`` fails on hold at SS alone.
- The top's clock: clock gates with more than 96 registers get a clone for each share along the spine, with the
  same clock, enable and test enable. The registers behind the top's ports get clones of their gates and a
  buffer of their own, and lie within 4 ps of the top's mean at both corners at the clock stage. A delay buffer ahead of the tap or
  the H stays only where it brings the top's registers closer to their aim, so no buffer delays the banks any
  more. The clock's port net, root net and trunk keep a free track on each side on M4 to M7.
- The top's other settings: the quiet rule starts at M2, the inputs take no extra hold margin, and a port buffer
  may stand in a row that ends within 5 um of its port's line, which brings the buffer of ``reg_wdata[1]`` from
  184 um away to beside its pin.
- Views and checks: the top's Liberty models carry the reset pins' recovery arcs without clock latency, so that
  they agree with the constraints' bounds, and the Liberty check covers 91 ports with a limit of 5 ps. ``make
  measure-bank-views`` compares the bank's models with flat timing at every crossbar, fill, reset and scan data
  pin. The idle-power measurement gives a cloned gate the activity of the gate whose enable it shares. The
  README's picture of the top leaves the supply straps out.

Figures
-------

Release 1.2 is run M19, and its flat and crosstalk figures were measured again on a rebuild of its layouts with
the checks of this release. Release 1.3 is run M20. The bank is the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2
     - Release 1.3
   * - sign-off, setup at SS and hold at FF, bank
     - 0 or more
     - +28.2 ps, +5.0 ps
     - +28.2 ps, +5.0 ps
   * - sign-off, setup at SS and hold at FF, top
     - 0 or more
     - +23.1 ps, +8.6 ps
     - +20.7 ps, +8.8 ps
   * - flat timing, release 1.2's check: setup at SS, hold at FF, hold at SS for information
     - 0 or more at FF
     - +12.1 ps, +1.5 ps, -7.6 ps
     -
   * - flat timing, setup at SS and FF
     - 0 or more
     - +20.8 ps, +155.6 ps
     - +16.3 ps, +151.0 ps
   * - flat timing, hold at SS and FF
     - 0 or more
     - +16.3 ps, +3.6 ps
     - +16.3 ps, +5.0 ps
   * - mean clock arrival at the top's registers, views without driver, SS, TT, FF
     -
     - 532.6, 396.5, 318.0 ps
     - 504.3, 372.2, 296.9 ps
   * - mean clock arrival at the bank clock pins, SS and FF
     -
     - 242.1 ps, 153.2 ps
     - 221.6 ps, 140.4 ps
   * - registers behind the top's ports against the top's mean, SS and FF (clock stage)
     -
     - 38 and 43 ps behind at SS on the two failing paths (flat)
     - 2.2 ps ahead, 3.7 ps behind
   * - bound with coupling (own estimate), setup at SS and hold at FF: bank; top on views; flat
     -
     - +9.6, -3.1; -40.2, -8.3; -115.3, -8.3 ps
     - +9.6, -3.1; -53.8, -1.3; -77.7, -1.3 ps
   * - switching windows (own estimate), setup at SS and hold at FF: bank; top on views; flat
     - 0 or more, an aim
     - +11.4, -2.0; -40.2, -7.7; -114.8, -7.7 ps
     - +11.4, -2.0; -53.1, -0.5; -76.4, -0.6 ps
   * - noise screen, nets above a third (own check): bank; top
     - none
     - 0 of 732; 6 of 2,157
     - 0 of 732; 5 of 2,618
   * - top cells, finished; hold buffers; balance buffers; gate clones
     -
     - 60,385; 6,026; 579 and one ahead of the H; none
     - 59,624; 5,090; 727; 80
   * - top cell area; wire length; SLVT
     - SLVT 28%
     - 8,719.9 um2; 539,949 um; 0.0%
     - 8,659.2 um2; 539,688 um; 2.1%
   * - power at full load, TT: top with its banks; the top's clock cells alone (propagated activity)
     -
     - 592.0 mW; 4.6 mW
     - 593.1 mW; 5.9 mW
   * - idle power, propagated activity, drained idle (an estimate)
     - 15% of full load
     - 3.3% (12.7 of 383.1 mW)
     - 3.6% (13.7 of 384.2 mW)
   * - idle power, recorded activity, drained idle and stalled fill (an estimate)
     - 15% of full load
     - 6.6%, 6.7%
     - 7.2%, 7.2%
   * - static IR drop at the top (3 mW per SRAM, an estimate)
     - 2%
     - 1.37%
     - 1.37%

The flat check of release 1.2 counted the top's ports from the mean over every register, the banks' included,
and judged hold at FF alone. Measured as this release measures it, release 1.2's layouts pass too, so the
difference between the two releases' flat figures lies in the layouts, not the check. The clock clones and the
new port branches cost 148 more balance buffers than release 1.2 and 1.3 mW more clock power at full load, which
lifts idle power on recorded activity from 6.6% to 7.2% of full load. The
sign-off reads the top's mean clock arrival with the constraints' BUFx2 on ``clk``, 517.0 ps at SS against 545.3
ps before.

Open items and weaknesses
-------------------------

Those of release 1.2 stay, but for flat hold at SS, the fill bus gate's branch that set the top's clock, the
delay ahead of the banks, and the reset pins of the top's Liberty models, which are closed. Changed or added:

- The crosstalk-aware setup aim is missed at the top: -76.4 ps flat and -53.1 ps on the bank's views, on the
  crossbar's links to and from the outer banks and then the fill bus. Hold with windows is -0.6 ps flat, and the
  bank misses hold by 2.0 ps on its fill inputs. For this release three plans were tried on top of the new
  clock: a 60 ps transition budget at the bank's link inputs with repeaters on nets over 100 um (T38), the
  spaced clock trunk (T39, kept, for hold), and strong last drivers on every link (T40). The first and the last
  made setup with windows worse. A routed repair that reads the windowed analysis was not written, and no relay
  station on the outer banks' links was proposed.
- The noise screen fails at the top: 5 nets above a third, three scan enable branches and two synchronizer
  inputs, worst 0.575. Their causes were not moved or spaced one by one.
- The bank's timing models are optimistic at every crossbar and fill input, by up to 24.9 ps of setup at SS,
  because the top's derates do not reach the models' check arcs. Flat timing covers these paths, and the
  integration notes say so.
- The top's clock stage judges its branches on estimated wires: in the finished top of M20 the gated and free
  registers' means lie within 3 ps of each other, but the clock came out 13 ps longer than in trial T37, whose
  placement differed only by the port buffer rule.
- Liberty has no bounds, so the chip's SDC must carry the bounds on ``rst_n`` and ``reg_rst_n`` itself (the
  integration notes give the lines).
- CI failed one step on the release commit: the top's equivalence ended without an answer, since the
  registers behind the clock stage's gate clones found no partner in the reference. Commit 0a850a8 folds the
  clones back onto their RTL gates before the comparison, and CI passed on 6f59992, 24 of 24 steps in 40
  minutes beside the release run, against an aim of about 30.

Rebuilding the release
----------------------

Check out commit ec170a6 and run, from an empty build folder::

    make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"
    make measure-noise THREADS=8
    make handoff THREADS=8

The first command builds both levels, runs the whole sign-off of each with the release bars and then ``make
measure``. The second writes the noise screen's reports, which the hand-off carries; it exits with a failure,
since 5 top nets stay above the screen's threshold. The third gathers the views in ``build/handoff/`` with a
manifest. The layouts were made at 8 threads; other thread counts were not tried for this release and may give
other layouts. In release run R4 on 15 cores, beside two CI runs, the first command took 137 minutes, 57 of
them in ``make measure``.

Release 1.2
===========

Release 1.2 of Gyrfalcon-CHP is commit 2cfc77e. It adds a crosstalk analysis with switching windows and a noise
screen to the project's measurements, and hardens both layouts at the causes that they found. The RTL, the
interface, the die areas, the partition outline and the floorplan are those of release 1.1. Its layouts are
those of run M19, whose whole sign-off passed at both levels with ``--record`` (``runs/crosstalk.rst``). Release
run R3 built the commit in a clean clone from an empty build folder, passed the whole sign-off of both levels
with the release bars (SIGNOFF PASS, every recorded figure of M19 matched), passed ``make measure`` and gathered
the hand-off (``runs/release_1_2.rst``).

What changed
------------

- Measurements: ``make measure-crosstalk``, now part of ``make measure``, times each level and the flat top at
  SS for setup and FF for hold with every coupling counted twice or not at all where its aggressor can switch in
  the victim's window, and once elsewhere. ``make measure-noise`` lists the clock, reset, scan enable and
  synchronizer input nets with over a third of their capacitance in coupling. Both are our own estimates, not
  sign-off checks. The hand-off carries both levels' SPEF with couplings and these reports.
- Bank: spacing rules on its clocks, on nets whose pins span more than 80 um and on its scan enable and reset
  nets, and every repair counts switching neighbours at 1.5 times their coupling on the layout tool's model.
  The ECO stage clears the router's markers by padding the marked cell and routing its nets again.
- Top: its reset, scan enable and synchronizer nets, and the nets that routed repair adds to them, keep a free
  track on each side. Where the latest clock branch leaves the top's registers more than 15 ps behind the banks'
  port registers, a buffer goes ahead of the H. The top's views give the clock arrivals by group.
- The finish stage's report reads timing without the repairs' crosstalk factor, as the sign-off does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1, bank
     - Release 1.1, top
     - Release 1.2, bank
     - Release 1.2, top
   * - setup slack at SS (an estimate where SRAM paths bind)
     - 0 or more
     - +24.7 ps
     - +13.7 ps
     - +28.2 ps
     - +23.1 ps
   * - hold slack at FF
     - 0 or more
     - +1.9 ps
     - +9.7 ps
     - +5.0 ps
     - +8.6 ps
   * - flat timing across both levels
     - 0 or more
     -
     - setup +18.9 ps, hold +4.6 ps
     -
     - setup +12.1 ps, hold +1.5 ps
   * - setup and hold with coupling and switching windows (our own estimate)
     - 0 or more, an aim
     - -48.8 ps, -21.3 ps
     - views -35.4 ps, -4.2 ps; flat -120.8 ps, -13.4 ps
     - +11.4 ps, -2.0 ps
     - views -40.2 ps, -7.7 ps; flat -114.8 ps, -14.3 ps
   * - noise screen, nets above a third (our own check)
     - none
     - 3
     - 34
     - 0
     - 6
   * - static IR drop (3 mW per SRAM, an estimate)
     - bank 1%, top 2%
     - 0.43%
     - 1.36%
     - 0.43%
     - 1.37%
   * - idle power, recorded activity (an estimate)
     - 15% of full load
     -
     - 6.5%
     -
     - 6.7%
   * - power at full load, TT, workload run
     -
     - 72.1 mW
     - 586.7 mW
     - 72.7 mW
     - 592.0 mW
   * - SLVT share of cells
     - 28%
     - 1.5%
     - 1.4%
     - 3.0%
     - 0.0%
   * - cells, finished
     -
     - 48,682
     - 61,492
     - 49,549
     - 60,385
   * - wire length
     -
     - 295,606 um
     - 532,677 um
     - 308,809 um
     - 539,949 um

Open items and weaknesses
-------------------------

Those of release 1.1 stay, but for the bank's hold slack of +1.9 ps, which is now +5.0 ps. Added:

- The crosstalk-aware aim is missed at the top, on the crossbar's wires into the outer banks and the fill bus
  for setup and the top's clock root and trunk for hold, and in the bank by 2.0 ps of hold on its fill inputs.
  Spacing rules at the top and the layout tool's crosstalk-aware repair, in every stage or in the routed repair
  alone, did not meet it, nor did the spacing rules tried again on the layouts of M19 (trial T31). A routed
  repair on our own windowed parasitics has not been written.
- 6 top nets stay above a third in the noise screen. They carry the quiet rule, but their coupling lies on M1
  and M2, where the rule adds no spacing, and at their pins.
- The windows do not separate rise from fall, the FF windows are stretched with SS figures, and the coupling
  between the top's wires and the bank's wires below them is not extracted.
- Flat hold at SS without coupling reads -7.6 ps. Flat timing checks hold at FF only.
- The top's clock latency is set by the fill bus gate's branch, and the banks are delayed to match it.

Rebuilding the release
----------------------

Check out commit 2cfc77e and run, from an empty build folder::

    make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"
    make measure-noise THREADS=8
    make handoff THREADS=8

The first command builds both levels, runs the whole sign-off of each with the release bars and then ``make
measure``. In release run R3 on 15 cores its steps took 14 minutes of layout, 15 and 20 minutes of sign-off and
44 minutes of measurements. The second writes the noise screen's reports, which the hand-off carries; it exits
with a failure, since 6 top nets stay above the screen's threshold. The third gathers the views in
``build/handoff/`` with a manifest. The layouts were made at 8 threads; other thread counts were not tried for
this release and may give other layouts.

Release 1.1
===========

Release 1.1 of Gyrfalcon-CHP is commit cb12e94. It puts 76 clock gates on the top level's data registers, so that
idle power meets the specification's 15% on activity recorded from the netlists as well, which release 1.0
missed (18.8%). The banks, the interface, the outline and the views are those of release 1.0, and the bank's
layout is the same byte for byte. Both levels passed the sign-off command's whole run with its release bars on
that commit, with nothing on the pending list, and every measurement of ``make measure`` passed on the same
layouts, ``measure-idle-gate`` included. The run is release run R2, recorded in ``runs/release_1_1.rst``, and
its layouts are those of run M18 (``runs/top_gates.rst``).

What changed
------------

- RTL: a clock gate on each group of data registers of the crossbar stations, the refine engine, the egress,
  the fill bus, the ingest, the sequencer and the registers (specification, Clock gating at the top), with
  assertions on the enables. ``pred_last`` is now 0 whenever ``pred_valid`` is 0. The bank's RTL is unchanged.
- Layout: the top's clock stage builds a tree below each gate and balances the branches, the top's scan chains
  walk each branch in a run of its own, and the ECO stage puts back any input port buffer that repair took out.
- Checks: the idle measurements fail unless every gate stays closed through both idle windows, with bad inputs
  for one top gate; a bench of the top's gates runs in CI.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0, top
     - Release 1.1, bank
     - Release 1.1, top
   * - setup slack at SS (an estimate where SRAM paths bind)
     - 0 or more
     - +21.5 ps
     - +24.7 ps
     - +13.7 ps
   * - hold slack at FF
     - 0 or more
     - +8.3 ps
     - +1.9 ps
     - +9.7 ps
   * - flat timing across both levels
     - 0 or more
     - setup +18.9 ps, hold +5.2 ps
     -
     - setup +18.9 ps, hold +4.6 ps
   * - static IR drop (3 mW per SRAM, an estimate)
     - bank 1%, top 2%
     - 1.37%
     - 0.43%
     - 1.36%
   * - idle power, recorded activity (an estimate)
     - 15% of full load
     - 18.8%
     -
     - 6.5% (11.9 of 184.3 mW)
   * - idle power, propagated activity (an estimate)
     - 15% of full load
     - 10.2%
     -
     - 3.3% (11.9 of 358.6 mW)
   * - power at full load, TT, workload run
     -
     - 611.6 mW
     - 72.1 mW
     - 586.7 mW
   * - bank read latency, farthest bank
     - 9 cycles
     - 7 cycles
     -
     - 7 cycles
   * - SLVT share of cells
     - 28%
     - 1.4%
     - 1.5%
     - 1.4%
   * - cells, synthesized and finished
     -
     - 48,464 and 57,511
     - 42,405 and 48,682
     - 46,610 and 61,492
   * - mutants caught, all and control, own bench alone
     - 85%, 70%
     - 97%, 95%
     - 90%, 85%
     - 100%, 95%
   * - coverage, lines and branches
     - 90%
     - 99.2%, 98.3%
     - 99.9%, 99.5%
     - 99.2%, 96.9%

Open items and weaknesses
-------------------------

Those of release 1.0 below stay, but for the idle-power miss, which is closed. Added:

- The top has 6,377 hold buffers against 2,155, most on shift links between registers of different clock
  branches, and 356 delay buffers balance the branches. The top's setup slack fell from +21.5 to +13.7 ps.
- The bench of the top's gates binds monitors into the design, which the sign-off's flattened mutant runs do not
  allow, so it runs in CI alone and catches no mutant of the sign-off's draw.
- The coupling-aware guard report and the SRAM path report were not run again on the layouts of M18.

Rebuilding the release
----------------------

Check out commit cb12e94 and run, from an empty build folder::

    make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"
    make handoff THREADS=8

The first command builds both levels, runs the whole sign-off of each with the release bars and then ``make
measure``, in about two hours on 15 cores. The second gathers the views in ``build/handoff/`` with a manifest.

Release 1.0
===========

Release 1.0 of Gyrfalcon-CHP is commit de7a858. It delivers the hard macro ``gyrfalcon`` (406.08 x 419.04 um,
eight copies of the hardened ``bank`` inside) on ASAP7 at 1,474.56 MHz, with the views that
:doc:`integration` lists. Both levels passed the sign-off command's whole run with its release bars on that
commit, with nothing on the pending list, and every measurement of ``make measure`` passed on the same layouts.
The run is release run R1, recorded in ``runs/release_1_0.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Bank
     - Top
   * - setup slack at SS (an estimate where SRAM paths bind)
     - 0 or more
     - +24.7 ps
     - +21.5 ps
   * - hold slack at FF
     - 0 or more
     - +1.9 ps
     - +8.3 ps
   * - flat timing across both levels
     - 0 or more
     -
     - setup +18.9 ps, hold +5.2 ps
   * - static IR drop (3 mW per SRAM, an estimate)
     - bank 1%, top 2%
     - 0.44%
     - 1.37%
   * - die area
     - bank 17,460 um2, top 175,900 um2
     - 16,813 um2
     - 170,164 um2
   * - bank read latency, farthest bank
     - 9 cycles
     -
     - 7 cycles
   * - idle power, activity propagated from the registers (an estimate)
     - 15% of full load
     -
     - 10.2%
   * - SLVT share of cells
     - 28%
     - 1.5%
     - 1.4%
   * - mutants caught, all and control, own bench alone
     - 85%, 70%
     - 90%, 85%
     - 97%, 95%
   * - coverage, lines and branches
     - 90%
     - 99.9%, 99.5%
     - 99.2%, 98.3%

Open items and weaknesses
-------------------------

- Idle power read with activity recorded in the final netlists is 18.8% of full load, in both the drained and
  the stalled-fill window, against the specification's 15%. This measurement came after the release (commit
  ce629b6) on the same layouts. Activity propagated from the registers gives 10.2%. A zero-delay simulation has
  no glitches, so the first figure errs high, and the propagation errs low. :doc:`measurements` gives the
  analysis.
- The SRAM macro has no layout and a typical-only timing view, derated by 10%. Every figure that rests on it,
  and the drop analysis with its assumed 3 mW per active SRAM, is an estimate. DRC and LVS cover what surrounds
  the SRAM cells, which are empty in every GDS.
- Cancelling only the 3 x 3 x 3 neighbourhood of each path leaves the kernel's side lobes. Dense grids at K = 16
  predict at -9 to -13 dB against the true channel in the model.
- Mutants survive in the bank (path store entry 15, rebuild phase bit 6, ``top_q_sum`` bit 16, an SRAM enable
  stuck at 1, ``xbi_valid`` keeping the root clock gate awake, and at a release the job-queue mutant, which only
  the unit bench of the job queue catches) and in the top (the register port's idle test and bank 1's
  ``job_buffer`` on a last job). :doc:`verification` gives the reason for each.
- The bank's hold slack at FF is +1.9 ps, on the fill inputs, and a coupling-aware bound of the timing is
  negative at both levels. No crosstalk analysis with timing windows was run.
- The top's Liberty model leaves out the exceptions between ``reg_clk`` and ``clk``, and its check against flat
  timing covers ten stream ports.

Rebuilding the release
----------------------

Check out commit de7a858 and run, from an empty build folder::

    make signoff-bank signoff-gyrfalcon measure THREADS=8 SIGNOFF_FLAGS="--release -j 14"
    make handoff THREADS=8

The first command is ``make signoff`` with the release bars and takes about an hour on 15 cores. The second
gathers the views in ``build/handoff/`` with a manifest that names the commit and the key of every stage. The
layout stages are deterministic for a fixed thread count, so the stage reports and the recorded figures repeat.
