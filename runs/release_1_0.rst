Release run R1 (release 1.0)
============================

Release 1.0 is commit de7a858. Run R1 cloned it into an empty folder, built both levels from an empty build
folder with ``make signoff-bank signoff-gyrfalcon measure THREADS=8 SIGNOFF_FLAGS="--release -j 14"``, which is
``make signoff`` with the release bars, and then ``make handoff`` in the same clone, which gathered 38 files
with a manifest that names commit de7a858 and reran no layout stage.
The release bars compare every recorded figure with ``runs/signoff.csv`` (written by the M17 runs) and count the
design's own bench alone for mutants and coverage. Both levels ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gyrfalcon: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first try passed ``--release --record`` together, which the sign-off command refuses ("CI and releases
compare figures with the record"), so the release ran without ``--record``. The layouts are those of run M17
(the same stage reports and the same recorded figures), so the targets table of the README holds for R1.

Timing by mode and corner, worst slack in ps. Setup figures that end at or start from an SRAM pin rest on the
SRAM's typical-only view and are estimates.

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
     - +21.5
     - +105.5
     - +150.6
     - +28.5
     - +16.0
     - +8.3
     - +3,524

Worst paths::

    bank setup/func/SS  0.02466 ns, u_peak.sample[34]$_DFF_P_/QN to u_peak.power_key[80]$_DFF_P_/D
    bank hold/func/FF   0.001945 ns, fill_data[92] to u_fill.data[92]$_DFF_P_/D
    top  setup/func/SS  0.021523 ns, pred_ready to u_egress.u_output.aux_data[44]$_DFFE_PP_/D
    top  hold/func/FF   0.008325 ns, reg_addr[0] to u_reg_port.held_address[0]$_DFFE_PP_/D

Other figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Bank
     - Top
   * - IR drop, VDD and VSS (3 mW a SRAM, an estimate)
     - 0.44%, 0.40%
     - 1.22%, 1.37%
   * - power at TT, workload run
     - 72.2 mW
     - 611.6 mW
   * - DRC deck, router rules, LVS
     - pass, 0, pass
     - pass, 0, pass
   * - mutants, all and control, own bench alone
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.2%, 98.3%
   * - die
     - 16,813 um2
     - 170,164 um2

At the release the bank's job-queue bench does not count, so the control mutant that lets a job command into a
full queue (``bank_ctrl.sv`` line 95) survives there, as it did before that bench was written. The survivors of
both levels are listed with their reasons in the verification plan. The top's mutant 25 of the M17 run (a pass
result's upper bound in bank 5) is caught now by the ``edges`` run, whose ``second_stage`` case drives the
second butterfly stage to saturation in every bank.

``make measure`` of the same run::

    bank read latency: worst 7 cycles (bank 3), farthest bank 3 7 cycles, limit 9 cycles: PASS
    control outputs after reset: 0 unknown in 8340 samples over 428 cycles, limit 0: PASS
    Vt mix: SLVT bank 1.5%, gyrfalcon 1.4%, limit 28% per level: PASS
    flat timing: setup WNS 18.9 ps at SS, hold WNS 5.2 ps at FF over 8 banks, limit 0 ps: PASS
    idle power: 10.2% of full load (39.305 of 383.820 mW, TT), limit 15%: PASS
    scan shift: 49 chains of up to 1836 flops, 0 mismatches in 10969 bits, limit 0: PASS

Commit de7a858 measures idle power in the drained window alone, with register activity from the RTL propagated
through the netlists. The stalled-fill window and the netlist-activity measurement came after the release
(commit ce629b6). On the same layouts they give 10.2% for both idle windows with propagated activity and 18.8%
with activity recorded from the netlists, against the specification's 15%. The second figure is a listed miss,
see the measurement plan's idle-power section.
