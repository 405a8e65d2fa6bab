Whole sign-off of run M15
=========================

Run M15 built both levels from an empty build folder on commit d028023, the RTL of commit 98ea73e with the
specification's outline ceilings copied in and the pending list emptied. Its layouts are those of M13's bank and
M14's top. ``signoff run signoff/bank.toml --record`` and then ``signoff run signoff/gyrfalcon.toml --record``
ran on 2026-12-22, the bank at 6 jobs (37 minutes beside the layout runs) and the top at 10 (62 minutes). Both
ended in SIGNOFF PASS::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyrfalcon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Timing by mode and corner, worst slack in ps (the shift mode's hold equals the functional mode's, since both
read the same clock tree):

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
     - +23.8
     - +138.6
     - +183.8
     - +11.4
     - +6.6
     - +4.5
     - +3,679
   * - top
     - +6.7
     - +92.2
     - +137.2
     - +29.7
     - +16.7
     - +9.3
     - +3,465

Worst paths::

    bank setup/func/SS  0.023757 ns, g_lane[0].u_lane.diff_i[11]$_DFF_P_/QN to g_lane[0].u_lane.product_ih_c[24]$_DFF_P_/D
    bank hold/func/FF   0.004503 ns, u_memory.g_sram[4].sram_write_data[37]$_DFF_P_/QN to u_memory.g_sram[4].u_sram.u_macro/wd_in[37]
    top  setup/func/SS  0.006741 ns, pred_ready to u_egress.u_output.aux_data[59]$_DFFE_PP_/D
    top  hold/func/FF   0.009341 ns, u_xbar.g_output[1].u_output.u_output.main_data[13]$_DFFE_PP_/QN to u_xbar.g_output[1].u_output.u_output.main_data[22]$_DFFE_PP_/SI

Other figures of the two runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Bank
     - Top
   * - IR drop, VDD and VSS (3 mW a SRAM, an estimate)
     - 0.41%, 0.42%
     - 1.28%, 1.34%
   * - power at TT, workload run
     - 72.5 mW
     - 614.3 mW, each bank at its own run's figure
   * - DRC deck, router rules, LVS
     - pass, 0, pass
     - pass, 0, pass
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.2%, 98.3%
   * - cells, buffers and ties aside
     - 42,031
     - 48,217
   * - die area
     - 17,454 um2, against the specification's 17,460
     - 175,889 um2, against 175,900

The top's setup slack is 6.7 ps, below the 10 ps that the flow keeps elsewhere. Its worst paths start at the
``pred_ready`` input, whose budget leaves 340 ps of the period, and fan out to the 260 registers of the egress
output stage. Both figures went to ``runs/signoff.csv``. The DRC deck's note on the SRAM abstract (black boxes
taken as their LEF pins) holds here as in every earlier run.
