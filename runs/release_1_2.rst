Release run R3 (release 1.2)
============================

Release 1.2 is commit 2cfc77e. Run R3 cloned it into an empty folder and built both levels there from an empty
build folder with ``make bank bank-views gyrfalcon gyrfalcon-views THREADS=8``, then ran ``make signoff-bank
signoff-gyrfalcon measure THREADS=8 SIGNOFF_FLAGS="--release -j 14"``, which is ``make signoff`` with the
release bars less its first step of emptying the level folders, and ``make handoff`` in the same clone. A first
attempt of R3 in the same way was cut off during its measurements when its machine stopped; the run recorded
here started again on a new machine from an empty build folder and remade every stage.

Both levels took about 14 minutes to build at 8 threads: the bank from synthesis to its views in 9 minutes and
the top in 5. A second make call in the same build folder, for the bank's sign-off beside the top's build, ended at
once on a key file that both calls wrote, and the top's call then ran the bank's synthesis again, with the same
netlist. The stage keys of every later stage were unchanged, and a third make call before the sign-off reran
nothing but that synthesis. It left the finished DEF files of both levels byte for byte as
they were.

The release bars compare every recorded figure with ``runs/signoff.csv`` (written by the M19 runs) and count the
design's own bench alone for mutants and coverage. Both levels ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gyrfalcon: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that ``runs/signoff.csv`` records for M19 (45 figures: slack, cells, areas, wire length, power,
bench cycles, exceptions and endpoints) equals R3's to the digits recorded. Timing by mode and corner, worst slack
in ps. Setup figures that end at or start from an SRAM pin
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
     - +28.2
     - +135.7
     - +176.9
     - +15.9
     - +8.9
     - +5.0
     - +3,679
   * - top
     - +23.1
     - +109.7
     - +155.9
     - +17.9
     - +12.7
     - +8.6
     - +3,500

Worst paths::

    bank setup/func/SS  0.0282 ns, u_peak.sample[81]$_DFFE_PP_ to u_peak.power_key[122]$_DFF_P_
    bank hold/func/FF   0.0049 ns, g_lane[0].u_phase.nu[0]$_DFFE_PP_ to u_link.u_xbi.main_data[2]$_DFFE_PP_
    top  setup/func/SS  0.0231 ns, pred_ready to u_egress.u_output.main_data[115]$_DFFE_PP_
    top  hold/func/FF   0.0086 ns, u_egress.g_place[16].place_word[38]$_DFF_P_ to u_refine.u_pick.key[1][28]$_DFFE_PP_

The other figures of the release reports: IR drop 0.43% in the bank and 1.37% at the top, power at TT 72.7 mW
and 592.0 mW, cell area 7,005.35 and 8,719.86 um2, mutants caught 90% and 100% (control 85% and 95%, the
bench alone), line and branch coverage 99.9% and 99.5% in the bank and 99.2% and 96.9% at the top.

``make measure`` in the clone passed, every figure equal to M19's:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - bank read latency
     - 7 cycles in every bank, limit 9, PASS
   * - control outputs after reset
     - 0 unknown in about 8,300 samples a seed, PASS
   * - Vt mix
     - bank 3.0% and top 0.0% SLVT, limit 28%, PASS
   * - flat timing
     - setup +12.1 ps at SS, hold +1.5 ps at FF, 6,026 hold buffers at the top, PASS; hold at SS -7.6 ps,
       for information
   * - idle power, propagated
     - 3.3% in both windows (12.7 of 383.1 mW), every gate closed, PASS
   * - idle power, recorded
     - 6.6% drained and 6.7% in the stalled fill (12.7 of 190.7 mW), every gate closed, PASS
   * - scan shift
     - bank 5 chains and top 49 chains of up to 1,836 flops, 0 mismatches, PASS
   * - crosstalk with switching windows, our own estimate
     - bank +11.4 ps setup and -2.0 ps hold, top on the bank's views -40.2 and -7.7 ps, flat -114.8 and -14.3
       ps (bounds +9.6 and -3.1, -40.2 and -8.3, -115.3 and -15.5 ps), settled after two rounds, REPORTED
       without a limit

The sign-off runs took 15 and 20 minutes at ``-j 14``, ``make measure`` 44, most of it the netlist run of
``measure-idle-gate``, and the whole command 79 minutes. ``make measure-noise`` then ran in the clone, as the
hand-off's noise reports need, and failed as in M19: no bank net of 732 and 6 top nets of 2,157 above a third
of their capacitance in coupling, the worst 0.558 on a scan enable branch. ``make handoff`` then took 3
seconds, since the top's views had been made with the layouts, and gathered 49 files with a manifest that
names commit 2cfc77e. The hand-off SPEF ``bank_coupled.spef`` and ``gyrfalcon_coupled.spef`` keep their
couplings (1,065,984 coupling capacitors at the top), as the integration notes ask. The Liberty check reads
the top's model within 1.0 ps of flat timing on setup and 0.4 ps on hold on its ten stream ports.

The CI script ``.ci/run`` passed on a fresh clone of 2cfc77e with an empty home folder, 23 of 23 steps in 38
minutes beside R3.
