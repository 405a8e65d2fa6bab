Whole sign-off of runs M16 and M17
==================================

Run M16 built both levels on commit cdeefd5, with the bank sized for 63% at the start and the east banks
mirrored (see :doc:`outline`). Its bank passed the whole sign-off. Its top failed two checks:

- electrical: the slew at ``input72/A``, the port buffer of ``scan_in[29]``, was 0.3306 ns against 0.32 at SS.
  ``scan_in[26]`` ran on the M7 track beside it for 182 um across a north bank, which raised the net's load
  from about 28 to 37.6 fF.
- ir: the bump map still held the rows of the larger die of M15, so one VDD point (y = 419 um) lay outside the
  new die's mesh.

We stopped that run once both had failed. Commit 3048eca gives every scan port net a non-default rule of double
spacing on M6 and M7 before global routing, and writes ``signoff/gyrfalcon_bumps.toml`` again from the new top
(1,920 points, by ``scripts/bump_map.py``). Run M17 rebuilt both levels on that commit. Its bank is the same
layout as M16's, byte for byte, and its top's largest scan port load is 23.8 fF.

M17 was built twice on commit 3048eca, the second time from an empty build folder on a new machine, and both
builds gave the same stage reports (bank 48,682 cells, +18.5 ps and +5.0 ps at the finish stage; top 57,511
cells, +15.4 ps and +3.0 ps). The whole sign-off runs below judged the second build. ``signoff run
signoff/bank.toml --record -j 14`` took 12 minutes and ``signoff run signoff/gyrfalcon.toml --record -j 14`` 24
minutes. Both ended in SIGNOFF PASS::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyrfalcon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Timing by mode and corner, worst slack in ps. The shift mode's hold equals the functional mode's, since both read
the same clock tree. Every setup figure that ends at or starts from an SRAM pin rests on the SRAM's typical-only
view and is an estimate.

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

Other figures of the two runs:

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
     - 611.6 mW, each bank at its own run's figure
   * - DRC deck, router rules, LVS
     - pass, 0, pass
     - pass, 0, pass
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.2%, 98.3%
   * - cells, synthesized with scan flops
     - 42,405
     - 48,464
   * - cells, finished (taps and fill aside)
     - 48,682
     - 57,511
   * - die
     - 92.664 x 181.44 um, 16,813 um2, against the specification's 17,460
     - 406.08 x 419.04 um, 170,164 um2, against 175,900

Against M15, the bank's setup slack rose from +23.8 to +24.7 ps and its hold slack at FF fell from +4.5 to +1.9
ps, on the fill inputs, whose budget allows a minimum delay of 0. The top's setup slack rose from +6.7 to +21.5
ps, with the routed repair's margin of 10 ps, and its worst path still starts at ``pred_ready``. The top's hold
slack fell from +9.3 to +8.3 ps, now on the register port's ``reg_addr`` input.

Surviving mutants. In the bank: path store entry 15, rebuild phase bit 6 and ``top_q_sum`` bit 16 (all), an
SRAM enable stuck at 1 and ``xbi_valid`` holding the root clock gate awake (control), each explained in the
verification plan. In the top: ``core_state`` bit 1 stuck at 0 in the register port's idle test
(``reg_port.sv`` line 212), the upper bound of a pass result's position stuck at 0 in bank 5
(``pass_control.sv`` line 186), and bank 1's ``job_buffer`` stuck at 1 on a last job (``bank_ctrl.sv`` line
164). The three top survivors had no test or written reason when this run was made.

The recorded figures of both levels went to ``runs/signoff.csv``. The DRC deck's note on the SRAM abstract (black boxes
taken as their LEF pins) holds here as in every earlier run: the SRAM cells are empty in the GDS.
