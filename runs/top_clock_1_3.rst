Flat timing at both corners, the top's clock and the long links (release 1.3)
==============================================================================

Release 1.2 passed the sign-off of both levels, but flat timing across them judged hold at FF only, and at SS it
read -7.6 ps. This record traces that to the reference of the top's port budgets, then gives the trials that
shortened the top's clock and the plans tried against coupling on the long links. Run M20 is the build of trial
T39, whose settings are those of commit 2bf53ea.

Every trial was a scratch build at 8 threads that started from the stage whose inputs changed. The figures come
from the flow's reports and logs, ``make measure-flat`` (the check of commit d31f453, setup and hold at SS and
FF against the top's own reference) and ``make measure-crosstalk``. Only T34, T37 and T39 went through the
sign-off command, and then only its timing and clock groups, until M20's whole run.

Flat hold at SS
---------------

On a rebuild of run M19 (its layouts came out with M19's stage reports) the old flat check read -7.6 ps of hold at
SS on ``scan_in[40]`` to the scan input of ``u_refine.u_datapath.u_multiplier.im_im[41]`` and -1.9 ps on
``pred_ready`` to ``u_egress.u_output.aux_valid``. The input delays counted from a reference register chosen
against the mean clock arrival over every register, the banks' 73,500 included, 465.3 ps at SS. The top's own
sign-off sees the banks as blocks, and its reference is the mean over the top's 11,770 registers, 545.3 ps with
the constraints' driver on ``clk`` (532.6 ps in the views, which leave the driver out). The two capturing
registers saw the clock at 583.0 and 587.9 ps, 38 and 43 ps behind the top's mean, at the ends of deep gated
branches.

The flat check now names the top's own reference register (``clock_reference_pin``), as do the crosstalk
analysis and the bank views check, and judges setup and hold at both corners in both modes. On the same layouts:

.. list-table:: M19 rebuilt, flat timing in ps
   :header-rows: 1

   * - Check
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - old reference, hold at FF judged
     - +12.1
     - not judged
     - -7.6 (for information)
     - +1.5
   * - top's own reference, every check judged
     - +20.8
     - +155.6
     - +16.3
     - +3.6

``measure-flat-slow-hold-bad`` halves the SS cells' early data delays and fails on hold at SS alone (-27.4 ps).

The top's clock
---------------

On M19 the fill bus column gate drives 564 registers over 340 um through eight levels of tree. The clock stage
balances every other branch to it, with 579 delay buffers, and a buffer ahead of the H delays the banks to match.
The trials change the clock stage (``flow/gyrfalcon/clock.tcl``) from the placement on.

- T33: every gate with more than 96 registers gets a clone for each share along the spine, with the same clock,
  enable and test enable, placed at its registers' centre. The quiet rule starts at M2, and the inputs lose the
  15 ps of extra hold margin. The port registers were meant to get branches of their own, but the script matched
  names of two different forms and found 12 of 412.
- T34: T33 with the name match mended. Each gate with port registers among its loads gets a clone for them, and
  the 140 free port registers a buffer of their own on the tap.
- T35: T34 with the free registers and the free port registers split by region too, each group behind a buffer
  at its centre, and the gates split by halving the longer side.
- T36: T34 with the free port registers left on the free branch.
- T37: T34 with a delay buffer ahead of the tap or the H taken out again where it moves the alignment past its
  aim. In T34 and T36 one buffer ahead of the H moved the banks 20 to 40 ps past it.

.. list-table:: The top's clock and flat timing, ps (arrival: mean at the top's registers in the flat analysis)
   :header-rows: 1

   * - Run
     - Arrival SS, FF
     - Balance buffers
     - Hold buffers
     - Flat setup SS
     - Flat hold SS, FF
     - Finish stage setup, hold
   * - M19 rebuilt
     - 545.3, 324.4
     - 579, one buffer ahead of the H
     - 6,026
     - +20.8
     - +16.3, +3.6
     - +15.7, +2.2
   * - T33
     - 509.8, 302.1
     - 656
     - 6,185
     - +11.2
     - +16.3, +5.0
     - +12.4, +9.3
   * - T34
     - 511.7, 302.3
     - 605, one ahead of the H
     - 4,143
     - +22.5
     - +16.3, +5.0
     - +22.3, +9.4
   * - T35
     - 519.5, 307.8
     - 1,029, one ahead of the H
     - 5,214
     - +19.0
     - +13.9, +1.7
     - +11.7, +6.7
   * - T36
     - 494.6, 292.6
     - 475, one ahead of the H
     - 4,684
     - +13.5
     - +16.3, +5.0
     - +14.0, +8.9
   * - T37
     - 503.9, 293.6
     - 605
     - 4,324
     - +23.9
     - +16.3, +5.0
     - +26.8, +9.8
   * - T39 = M20
     - 517.0, 303.2
     - 727
     - 5,090
     - +16.3
     - +16.3, +5.0
     - +19.8, +9.4

The clones take the fill bus gate out of the lead. With the port registers on branches of their own, the
latest branch is theirs: 140 free port registers lie all over the die, on the stream edges and at the ends of
the scan chains, and their one buffer's tree reaches 542 ps at SS in the clock stage's estimate. Leaving them
on the free branch (T36) gave the shortest clock and the fewest balance buffers, but 540 more hold buffers and
10 ps less flat setup. Splitting every branch by region (T35) made the tap's own tree span the die and
lengthened the clock. The clock stage puts the port registers within 10 ps of the top's mean at both corners:
-9.8 and +0.5 ps at SS and FF in T34 and T37, -2.2 and +3.7 ps in T39, against the 38 to 43 ps that the two
failing registers of M19 lay behind it.

T37 kept T34's clock and gained 1.4 ps of flat setup and 4.5 ps of finish setup from the taken-back delay, but
the sign-off's electrical check failed on the buffer of ``reg_wdata[1]``: slew 330.5 ps against 320 ps, also
found on M19 at just under the limit. Its port lies 1.8 um west of the centre channel's rows, so the port buffer
went to the spine, 184 um away. With a reach of 5 um for rows beside a port's line (commit 2bf53ea) it sits
beside the pin. That change moved the placement from T39 on, and T39's clock came out 13 ps longer than T37's,
with 122 more balance buffers and 766 more hold buffers. We took it as the spread of the placement and kept the
rule, since T37 cannot pass the sign-off.

The long links
--------------

With switching windows, T37 read setup at SS of -70.4 ps flat and -18.4 ps on the top with the bank's views, and
hold at FF of -14.0 ps. Setup was limited by the crossbar links between the stations and the outer banks, then
the fill bus into bank 6, and hold by the clock's root net ``clock_spine`` (12.8 fF of coupling beside 23.2 fF to
ground, all of it switching in its window) and the trunk. Three plans followed, each on T37's settings.

- T38, the links' budget and drivers: the bank is timed with 60 ps at its crossbar and fill inputs
  (``set_input_transition`` in place of the BUFx2 driver), its views limit those pins to the same, and the top's
  repair cuts every net longer than 100 um. The top came out with 2,620 more cells and 1.6% SLVT. Its plain flat
  setup fell to +6.2 ps and the windowed setup to -128.9 ps flat, and the bank's own windowed hold to -6.3 ps.
- T39, the clock trunk spaced: ``clk``, ``clock_spine`` and the trunk nets keep a free track on each side on M4
  to M7. These nets feed the top's registers and the banks alike, so the stage's alignment holds. The windowed
  hold at FF went from -14.0 to -0.6 ps flat and -0.5 ps on the views, and the root net's coupling from 12.8 to
  4.6 fF. Setup with windows read -76.4 ps flat and -53.1 ps on the views.
- T40, strong link drivers: T39 with the last buffer or inverter of each of the 1,142 nets into a bank's
  crossbar and fill inputs made at least a drive of 4 ahead of global routing (1,140 resized, two driven by
  registers). Setup with windows fell to -89.3 ps flat and -60.9 ps on the views. The links run beside their own
  bus, so the stronger drivers are also the stronger aggressors of their neighbours.

.. list-table:: Crosstalk with switching windows, worst slack in ps, setup at SS and hold at FF
   :header-rows: 1

   * - Run
     - Bank
     - Top on the bank's views
     - Flat
   * - M19 rebuilt
     - +11.4, -2.0
     - -40.2, -7.7
     - -114.8, -7.7
   * - T37
     - +11.4, -2.0
     - -18.4, -14.0
     - -70.4, -14.0
   * - T38
     - +8.2, -6.3
     - -61.5, -9.5
     - -128.9, -9.5
   * - T39 = M20
     - +11.4, -2.0
     - -53.1, -0.5
     - -76.4, -0.6
   * - T40
     - +11.4, -2.0
     - -60.9, -0.2
     - -89.3, -0.2

M19's flat hold with windows reads -7.7 ps here against -14.3 ps in the release 1.2 record, because the analysis
now counts the top's ports from the top's own reference. On M20 the worst windowed setup path runs from bank 0's
crossbar output register through the bank's BUFx2 port buffer, an INVx2, an INVx2 and an INVx1 of the top's
repair (115 and 130 ps on the last two with coupling) into the crossbar's input station 0. The next runs into
bank 4's crossbar input. Both are links to an outer bank. T39's settings were kept for the hold figure, though
T37 read 6 ps better on flat windowed setup.

Noise screen
------------

T37, with the quiet rule from M2 on the new clock, left 8 of 2,502 top nets above a third of their capacitance
in coupling, worst 0.518 on a scan enable branch: four scan enable branches, ``clknet_0_reg_clk``, a leaf of a
port gate clone, one reset net and one synchronizer input. M20 (T39) left 5 of 2,618, three scan enable
branches (worst 0.575) and two synchronizer inputs (worst 0.522), and no clock or reset net. M19 left 6 of
2,157. The screen now counts the clones' nets among the clocks. The bank passes as before, 0 of 732.

The spine of M20 with the worst crossbar and fill bus victims of the flat analysis (green) and their aggressors
(magenta) is ``doc/images/gyrfalcon_buses.png`` (``make picture-buses``).

What failed or was not run
--------------------------

- No plan meets the windowed setup aim. The best flat figure is T37's -70.4 ps and M20's is -76.4 ps, limited by
  the crossbar links to and from the outer banks. A routed repair that reads the windowed analysis was not
  written, and no relay station was proposed.
- The placement's spread between T37 and T39 (13 ps of clock, 766 hold buffers) was not traced further.
- The noise screen still fails at the top, and the nets above it were not moved or spaced at their cause.
- Power and idle power were measured on M19 rebuilt and M20 only (see the release record).
