Clock gates at the top (T14 to T17, M18)
========================================

Release 1.0 missed one target: with activity recorded from the final netlists, idle standard-cell power was
18.8% of full load against the specification's 15%. The top's own cells drew 31.7 of the 39.3 mW in both idle
windows, because none of the top's 11,859 registers sat behind a clock gate (runs of ``make measure-idle-gate``
on the layouts of M17). We put 76 gates on the top's data registers, as the specification's section "Clock
gating at the top" plans, and built the top again. The bank's RTL stayed as it was, and so did its layout.

Trials
------

Each trial built the top from synthesis in a scratch folder on M17's bank. Slack is the finished top's stage
report, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers at the tree stage
     - Cells, finished
     - Setup, hold
   * - T14
     - the crossbar's stations gated, each gate's net a tree of its own
     - 
     - 64,246
     - +12.5 ps, +3.1 ps
   * - T15
     - T14 with the branches balanced (197 delay buffers)
     - 
     - 60,157
     - +13.2 ps, +3.1 ps
   * - T16
     - every unit gated, 98 gates, two a station
     - 9,668
     - 69,473
     - +11.8 ps, +4.9 ps
   * - T17
     - one gate a station and one for the fill bus, 76 gates
     - 11,457
     - 73,082
     - +10.6 ps, +4.6 ps
   * - M18
     - T17 with each branch's flops in runs of their own in the scan chains, and the ECO's port buffers
     - 3,800
     - 61,492
     - +12.5 ps, +3.4 ps

In T14 the tree builder built each gate's branch on its own, and the gated registers came out about 100 ps
behind the free ones (501 to 580 ps against 597 to 695 ps at one pair of stations, SS). The clock stage now hangs
the gates and one buffer for the free registers on the tap and puts delay buffers ahead of each early branch
until its mean arrival lies within half a buffer of the latest, which left 3.0 ps between gated and free
registers in T15.

T16 gated every unit and brought the propagated idle ratio to 3.3% and the recorded one to 6.4%, but the tree
stage found 4,935 hold misses and inserted 9,668 hold buffers. A probe of the tree stage before repair gave the
cause: 1,640 of the misses ended on the path table's frozen page, 1,464 on the egress's reorder buffer and 383
on the working page, nearly all at the scan input (``SI``) of a flop. The chains were stitched by location, so a
shift link often joined two flops on different gates' branches, which share little clock path. With 5% OCV on
some 150 ps of unshared tree a zero-delay link misses hold by about 20 ps. T17 first tried the other suspect,
the word that moves from a station's auxiliary register to its main register or from one fill bus column to the
next, and gave those one gate each, which did not help (11,457 hold buffers). M18 walks each branch's flops in a run of their own
within a chain, which took the tree stage's hold buffers to 3,800. The finished top still holds 6,377 hold
buffers against M17's 2,155, and 356 delay buffers balance its branches.

The first whole sign-off of M18's top then failed the electrical check's port buffer rule on ``reg_wdata[2]``,
which met logic without a buffer from placement on. The ECO stage's edit, which put the buffer back on
``pred_ready`` alone, now does so for every input that does not drive one buffer alone, and put seven back. A
second whole run failed the mutants check, because the sign-off runs the benches on the RTL as synthesis reads
it, flattened, where the new gate bench's bound monitors find no ``clock_gate`` and report that no gate closed.
That bench now runs in CI alone.

Sign-off of M18
---------------

``make signoff-bank signoff-gyrfalcon SIGNOFF_FLAGS="--record -j 14"`` judged M18 on commit db65bff (the bank in
its first run, the top in the third, after the two fixes above), beside other jobs, in 17 and 28 minutes. Both
ended in SIGNOFF PASS::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyrfalcon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank is M17's layout, byte for byte, and its figures are M17's but for its power, 72.1 against 72.2 mW,
since the fill bus now holds its last word between beats. Timing by mode and corner, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
     - shift setup SS
   * - bank
     - +24.7
     - +136.8
     - +182.8
     - +10.4
     - +3.3
     - +1.9
     - +3,678
   * - top, M17
     - +21.5
     - +105.5
     - +150.6
     - +28.5
     - +16.0
     - +8.3
     - +3,524
   * - top, M18
     - +13.7
     - +101.5
     - +147.1
     - +30.0
     - +16.4
     - +9.7
     - +3,493

Worst paths of the top::

    setup/func/SS  0.01374 ns, pred_ready to u_egress.u_output.aux_data[110]$_DFFE_PP_/D
    hold/func/FF   0.009662 ns, u_egress.u_output.main_data[76]$_DFFE_PP_/QN to u_egress.u_output.main_data[104]$_DFFE_PP_/SI

The worst setup path still starts at ``pred_ready``. It lost 7.8 ps against M17, and the routed repair's margin
of 10 ps still holds. The worst hold path is now a shift link inside one gate's branch.

.. list-table::
   :header-rows: 1

   * - Check
     - Top, M17
     - Top, M18
   * - IR drop, VDD and VSS (3 mW a SRAM, an estimate)
     - 1.22%, 1.37%
     - 1.22%, 1.36%
   * - power at TT, workload run, each bank at its own run's figure
     - 611.6 mW
     - 586.7 mW
   * - DRC deck, router rules, LVS
     - pass, 0, pass
     - pass, 0, pass
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.2%, 98.3%
     - 99.2% (1,947 of 1,963), 96.9% (895 of 924)
   * - cells, synthesized with scan flops
     - 48,464
     - 46,610
   * - cells, finished (taps and fill aside)
     - 57,511
     - 61,492
   * - standard-cell area
     - 8,263 um2
     - 8,656 um2

The one surviving top mutant is bank 1's ``job_buffer`` on a last job, whose reason the verification plan gives.
The register port's idle test no longer survives, and another mutant was proved equivalent: ``!reset_n`` stuck at
1 in the sequencer's counter gate enable, which only opens that gate more often. The branch coverage fell by 1.4
points. Of the 29 branches not taken, five are the ``reset_seen`` arms of the new enable checks, which never see
a second reset, and ten are the ``else`` arms of load conditions kept inside gated processes, which the gate
clocks only while the condition holds (for example ``path_table.sv`` line 56 and ``refine_pick.sv`` line 49).

Idle power
----------

``make measure`` passed on M18 (``make measure-idle`` and ``make measure-idle-gate`` with the scripts of commit
cb12e94, 61 minutes beside other work). The M17 figures come from the same scripts on the activity recorded for
release 1.0. Recorded activity, standard cells at TT, mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Level
     - Clock
     - Sequential
     - Combinational
     - Leakage among them
     - Total
   * - full load, M17
     - top
     - 9.791
     - 21.643
     - 3.003
     - 0.076
     - 34.437
   * - full load, M18
     - top
     - 3.908
     - 3.578
     - 3.048
     - 0.089
     - 10.534
   * - full load, M17
     - banks
     - 36.513
     - 87.317
     - 50.642
     - 0.502
     - 174.471
   * - full load, M18
     - banks
     - 36.513
     - 87.173
     - 50.049
     - 0.504
     - 173.736
   * - drained idle, M17
     - top
     - 9.791
     - 21.842
     - 0.056
     - 0.087
     - 31.689
   * - drained idle, M18
     - top
     - 2.876
     - 1.339
     - 0.062
     - 0.102
     - 4.277
   * - drained idle, M17
     - banks
     - 2.717
     - 4.526
     - 0.374
     - 0.613
     - 7.617
   * - drained idle, M18
     - banks
     - 2.717
     - 4.527
     - 0.373
     - 0.612
     - 7.616

The stalled fill reads within 0.02 mW of drained idle at both levels. The ratios::

    idle power, drained, recorded: 6.5% of full load over 17730 cycles (11.893 of 184.269 mW, TT), limit 15%: PASS
    idle power, stalled fill, recorded: 6.5% of full load over 17730 cycles (11.901 of 184.269 mW, TT), limit 15%: PASS
    idle power, drained, propagated: 3.3% of full load over 17730 cycles (11.892 of 358.616 mW, TT), limit 15%: PASS
    idle power: 372 of 372 clock gates closed in drained idle, 372 of 372 in the stalled fill

against 18.8% and 10.2% in release 1.0. The bank read latency (7 cycles), the transform (7,468 cycles in the
workload run, 7,700 in ``one_bank``, the worst case) and the prediction latency (18,462 cycles) are as before.
Flat timing across both levels reads setup +18.9 ps and hold +4.6 ps (release 1.0: +18.9 ps and +5.2 ps).

Not run again on M18: the coupling-aware guard report and the SRAM path report (``runs/timing_guards.rst``,
M15 and M17).
