Release run R4 (release 1.3)
============================

Release 1.3 is commit ec170a6. Run R4 cloned it into an empty folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS="--release -j 14"`` there, as the README gives it to a new user: both levels from an empty build
folder, the whole sign-off of each with the release bars, then ``make measure``. ``make measure-noise`` and
``make handoff`` followed in the same clone. CI ran beside it on other clones.

The top's clock stage came out as in M20: 67 gate clones by region and 13 for the port registers, 727 delay
buffers balancing 158 branches, no delay ahead of the tap or the H. The release bars compare every recorded
figure with ``runs/signoff.csv`` (written by the M20 runs) and count the design's own bench alone for mutants and
coverage. Both levels ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gyrfalcon: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that ``runs/signoff.csv`` records for M20 equals R4's to the digits recorded. Timing by mode and
corner, worst slack in ps. Setup figures that end at or start from an SRAM pin rest on the SRAM's typical-only
view and are estimates.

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
     - +20.7
     - +109.1
     - +152.5
     - +27.7
     - +14.6
     - +8.8
     - +3,617

Worst paths::

    bank setup/func/SS  0.0282 ns, u_peak.sample[81]$_DFFE_PP_ to u_peak.power_key[122]$_DFF_P_
    bank hold/func/FF   0.0050 ns, g_lane[0].u_phase.nu[0]$_DFFE_PP_ to u_link.u_xbi.main_data[2]$_DFFE_PP_
    top  setup/func/SS  0.0207 ns, pred_ready to u_egress.prediction_done$_SDFF_PP0_
    top  hold/func/FF   0.0088 ns, u_ingest.beat_data[26]$_DFF_P_ to u_ingest.beat_data[23]$_DFF_P_ (scan input)

The other figures of the release reports: IR drop 0.43% in the bank and 1.37% at the top, power at TT 72.7 mW
and 593.1 mW, cell area 7,005.35 and 8,659.2 um2, mutants caught 90% and 100% (control 85% and 95%, the bench
alone), line and branch coverage 99.9% and 99.5% in the bank and 99.2% and 96.9% at the top.

``make measure`` in the clone passed, every figure equal to that of the same measurements on M20's own build
folder, whose layouts R4 rebuilt byte for byte (the finished DEF and netlist of each level have the same
checksums):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - bank read latency
     - 7 cycles in every bank, limit 9, PASS
   * - control outputs after reset
     - 0 unknown in about 8,300 samples a seed, PASS
   * - Vt mix
     - bank 3.0% and top 2.1% SLVT, limit 28%, PASS
   * - flat timing, both modes
     - setup +16.3 ps at SS and +151.0 ps at FF, hold +16.3 ps at SS and +5.0 ps at FF, PASS
   * - idle power, propagated
     - 3.6% in both windows (13.7 of 384.2 mW), every gate closed, PASS
   * - idle power, recorded
     - 7.2% drained and 7.2% in the stalled fill (13.7 of 191.8 mW), every gate closed, PASS
   * - scan shift
     - bank 5 chains and top 49 chains of up to 1,836 flops, 0 mismatches, PASS
   * - crosstalk with switching windows, our own estimate
     - bank +11.4 ps setup and -2.0 ps hold, top on the bank's views -53.1 and -0.5 ps, flat -76.4 and -0.6 ps
       (bounds +9.6 and -3.1, -53.8 and -1.3, -77.7 and -1.3 ps), settled after two rounds, REPORTED without a
       limit
   * - bank timing views, our own guard report
     - the models' slack less flat slack -2.1 to +24.9 ps on setup and -1.0 to +21.6 ps on hold, REPORTED

The whole command took 137 minutes on 15 cores, beside the two CI runs below: both levels built in about 25
minutes, the sign-off runs took about 15 and 40 minutes, and ``make measure`` 57, most of it the netlist runs of
``measure-idle-gate``. ``make measure-noise`` then ran in the clone, as the hand-off's noise reports need, and
failed as on M20: no bank net of 732 and 5 top nets of 2,618 above a third of their capacitance in coupling,
the worst 0.575 on a scan enable branch. ``make handoff`` gathered 49 files with a manifest that names commit
ec170a6. The hand-off does not carry the bank views check's report.

CI ran twice beside R4, each on a fresh clone with an empty home folder. On ec170a6 it passed 22 of 23 steps:
the top's equivalence (``equiv-gyrfalcon``) ended without an answer after 16 minutes, since 3,268 registers behind
the clock stage's 80 gate clones found no partner in the reference. Commit 0a850a8 folds each clone onto the RTL
gate whose enable, test enable and clock it shares before the comparison, which then proved the top equivalent
in under a minute on M20's netlist, and 6f59992 adds the folding's bad input to CI. On 6f59992 CI passed 24 of
24 steps in 40 minutes. The sign-off's own equivalence check passed on the release's layouts both times.
