Release run R2 (release 1.1)
============================

Release 1.1 is commit cb12e94. Run R2 cloned it into an empty folder and built both levels there from an empty
build folder with ``make bank bank-views gyrfalcon THREADS=8``, started on commit db65bff while run M18's top
sign-off was still recording, since the commits between change no layout input. The clone then moved to
cb12e94, which remade no stage, and ran ``make signoff-bank signoff-gyrfalcon measure THREADS=8
SIGNOFF_FLAGS="--release -j 14"``, which is ``make signoff`` with the release bars less its first step of
emptying the level folders. ``make handoff`` followed in the same clone. The finished DEF files of both levels
are byte for byte those of M18 in the project's own build folder.

The release bars compare every recorded figure with ``runs/signoff.csv`` (written by the M18 runs) and count the
design's own bench alone for mutants and coverage. Both levels ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gyrfalcon: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Timing by mode and corner, worst slack in ps, equal to M18's. Setup figures that end at or start from an SRAM pin
rest on the SRAM's typical-only view and are estimates.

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
   * - top
     - +13.7
     - +101.5
     - +147.1
     - +30.0
     - +16.4
     - +9.7
     - +3,493

Worst paths::

    bank setup/func/SS  0.02466 ns, u_peak.sample[34]$_DFF_P_/QN to u_peak.power_key[80]$_DFF_P_/D
    bank hold/func/FF   0.001945 ns, fill_data[92] to u_fill.data[92]$_DFF_P_/D
    top  setup/func/SS  0.01374 ns, pred_ready to u_egress.u_output.aux_data[110]$_DFFE_PP_/D
    top  hold/func/FF   0.009662 ns, u_egress.u_output.main_data[76]$_DFFE_PP_/QN to u_egress.u_output.main_data[104]$_DFFE_PP_/SI

``make measure`` in the clone:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - bank read latency
     - 7 cycles in every bank, limit 9, PASS
   * - control outputs after reset
     - 0 unknown in about 8,300 samples a seed, PASS
   * - Vt mix
     - bank 1.5% and top 1.4% SLVT, limit 28%, PASS
   * - flat timing
     - setup +18.9 ps at SS, hold +4.6 ps at FF, PASS
   * - idle power, propagated
     - 3.3% in both windows (11.9 of 358.6 mW), every gate closed, PASS
   * - idle power, recorded
     - 6.5% in both windows (11.9 of 184.3 mW), every gate closed, PASS
   * - scan shift
     - bank 5 chains and top 49 chains of up to 1,836 flops, 0 mismatches, PASS

The sign-off runs took 15 and 28 minutes and ``make measure`` 57, most of it the netlist run of
``measure-idle-gate``, 100 minutes for the whole command beside other work. ``make handoff`` then took 4 seconds,
since the top's views and the Liberty check had been made beside the measurements (``make gyrfalcon-views
measure-liberty``), and gathered 39 files with a manifest that names commit cb12e94. The Liberty check reads the
model within 1.3 ps of flat timing on setup and 0.5 ps on hold on its ten stream ports.

Every figure above equals the M18 record, so the README's targets table holds for R2. The CI script ``.ci/run``
passed on a fresh clone of cb12e94 with an empty home folder, 23 of 23 steps in 29 minutes beside R2.
