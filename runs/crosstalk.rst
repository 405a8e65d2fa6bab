Crosstalk: baseline of release 1.1 and the hardening plans
==========================================================

Release 1.1 is timed on extracted wires with every coupling capacitance grounded. We measured what coupling
does to it with two reports of our own and then tried plans that harden the layouts at the causes, in two
rounds. The first round (T18 to T25) found the bank's settings but no top that kept its plain timing with that
bank. The second round (T26 to T30) traced that to the top's clock balance and fixed it, and tried the routed
repair on the tool's crosstalk model and quiet nets at the top. Run T30's settings became those of ``main``, and
its layouts were built again as run M19 (see the end of this record). No plan meets the crosstalk-aware aim at
the top. This record gives the baseline, each plan's settings and figures, and what stays open.

Method
------

``make measure-coupling`` gives the bound, in which every coupling counts twice on late arrivals and not at all on
early ones. ``make measure-crosstalk`` relaxes it with switching windows, and ``make measure-noise`` screens the
nets where a glitch is a failure (see :doc:`../doc/measurements` for both models). Setup is read at SS and hold at
FF in the functional mode. "Plain" is the timer's reading of the same extraction with every coupling grounded
once. The scripts are those of commit 00680ae (the two crosstalk reports) and 2a50e14 (the screen).

Each plan was a trial run in a scratch build folder that started from the M18 build and reran the stages whose
inputs changed, at 6 or 8 threads. The figures of the trials come from these reports, the flow's stage reports
and the routing logs. No trial went through the sign-off command, and neither power at TT nor idle power was
measured on any of them.

Baseline, run M18
-----------------

.. list-table:: Run M18, functional mode, worst slack in ps (total negative slack of the windowed reading)
   :header-rows: 1

   * - Configuration
     - Coupling share of wire capacitance
     - Plain, setup and hold
     - Bound, setup and hold
     - Windows, setup and hold
   * - bank
     - 28.7%
     - +18.9, +4.0
     - -51.0, -23.6
     - -48.8 (-622.5), -21.3 (-2,165.6)
   * - top on the bank's views
     - 31.3%
     - +14.3, +8.7
     - -41.2, -4.2
     - -35.4 (-195.8), -4.2 (-11.1)
   * - top flat with its banks
     - 27.4%
     - +18.9, +4.6
     - -124.0, -14.4
     - -120.8 (-12,067.3), -13.4 (-2,381.7)

The windows relax little, because most nets switch somewhere in a window of 230 ps or more and each net has a
rise and a fall window (:doc:`../doc/measurements`). The worst victims are the crossbar's wires into the outer
banks 0 and 4 and the bank's own link input registers behind them, the fill bus into banks 2 and 6, the SRAM
read data, the bank's clock leaves and trunk, and the fill bus inputs for hold. The flat top also misses hold at SS
by 1.3 ps without coupling, which flat timing does not check (it takes hold at FF).

The worst flat setup path shows the cause. From a crossbar station's register to bank 4's link register it passes
an INVx3, an INVx2 and an INVxp67 over the top's wires and the bank's BUFx2 port buffer and an INVxp67 inside the
bank, and these small drivers lose 152 ps when their neighbours switch against them. A trial that grounded every
coupling of a clock net and kept the bound on the rest read -23.8 and -8.1 ps in the bank and -100.4 and -2.1 ps
flat. Data nets with small drivers therefore carry most of the setup loss, and clock nets most of the hold loss.

The noise screen fails at both levels of M18. Three bank nets (a clock gate's output at 0.334 and two scan enable
branches up to 0.393) and 34 top nets are above a third, the worst a scan enable branch at 0.777 and ``rst_n`` at
0.653, which runs beside ``reg_wdata[3]``. 29 of the 34 top nets are driven by buffers that timing repair added.

Plans
-----

The spacing rules keep a free track on each side of a net (``create_ndr -spacing *2``), on every clock net, on every
net whose pins span more than ``spaced_length`` and on the quiet nets: the ports and registers that a level lists
in ``quiet_ports`` and ``quiet_registers`` and the buffer trees behind them. ``crosstalk_factor`` has every
repair of every stage count switching neighbours by that factor on the layout tool's own model
(``tools/pnr_hooks.tcl``). The settings below were added to the level's settings file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Settings
   * - T18
     - bank
     - ``spaced_length 40.0``, ``spaced_layers M3:M6``, ``spaced_clock_layers M4:M6``
   * - T19
     - top on M18's bank
     - ``spaced_length 40.0``, ``spaced_layers M3:M7``, ``spaced_clock_layers M4:M7``
   * - T20
     - bank
     - as T18 with ``spaced_length 80.0``, ``quiet_ports {scan_en}``, ``quiet_registers {reset_n*}``,
       ``crosstalk_factor 1.5``
   * - T21
     - top on T20's bank
     - as T19 with ``quiet_ports {scan_en rst_n reg_rst_n}``, ``quiet_registers {*_sync.stage* u_reset_release.*}``,
       ``crosstalk_factor 1.5``
   * - T22
     - bank
     - as T20 with ``input_hold_margin 6`` and the fill and link inputs of ``bank_func.sdc`` taking that much more
       hold in the flow
   * - T23
     - top on T20's bank
     - as T21 without ``crosstalk_factor``
   * - T24
     - top on T20's bank
     - as T23 with ``spaced_length 150.0``

.. list-table:: Crosstalk figures in ps, setup at SS and hold at FF
   :header-rows: 1

   * - Run
     - Coupling share
     - Plain
     - Bound
     - Windows
     - Noise screen, nets above a third
   * - M18 bank
     - 28.7%
     - +18.9, +4.0
     - -51.0, -23.6
     - -48.8, -21.3
     - 3
   * - T18 bank
     - 15.5%
     - -2.4, +5.3
     - -74.5, -15.0
     - not run
     - not run
   * - T20 bank
     - 22.1%
     - +23.9, +5.0
     - +9.6, -3.1
     - +11.4, -2.0
     - 0
   * - T22 bank
     - 21.9%
     - +33.1, +0.9
     - -1.8, -2.7
     - -1.4, -2.1
     - not run
   * - M18 flat
     - 27.4%
     - +18.9, +4.6
     - -124.0, -14.4
     - -120.8, -13.4
     - 34 at the top
   * - T19 flat (M18's bank)
     - 26.1%
     - -5.0, +5.2
     - -120.4, -13.6
     - not run
     - 8 at the top
   * - T21 flat
     - 20.8%
     - -12.7, -8.3
     - -48.8, -26.0
     - -48.1, -25.6
     - 8 at the top
   * - T23 flat
     - 20.7%
     - -8.2, -17.3
     - -92.7, -33.6
     - -87.1, -32.8
     - 5 at the top
   * - T24 flat
     - 22.0%
     - +8.3, -10.2
     - -89.3, -29.4
     - -88.5, -27.6
     - 7 at the top

The top on the bank's views read, with windows, -28.5 and -1.7 ps in T21, -28.9 and +1.4 ps in T23 and -38.4 and
+0.5 ps in T24, against -35.4 and -4.2 ps on M18.

.. list-table:: Cost, finished layouts
   :header-rows: 1

   * - Run
     - Cells (taps and fill aside)
     - SLVT
     - Wire length
     - Flow's setup and hold at the finish
     - Router DRC
   * - M18 bank
     - 48,682
     - 1.5%
     - 295,217 um
     - +18.5, +5.0 ps
     - 0
   * - T20 bank
     - 49,549
     - 3.0%
     - 308,568 um
     - -5.0, +1.2 ps on the tool's crosstalk model at 1.5
     - 2 end-of-line markers on M2
   * - M18 top
     - 61,492
     - 1.4%
     - 532,583 um
     - +12.5, +3.4 ps
     - 0
   * - T21 top
     - 72,594
     - 4.1%
     - 651,046 um
     - -50.3, -18.9 ps on the tool's crosstalk model at 1.5
     - 0
   * - T23 top
     - 62,439
     - 1.4%
     - 583,951 um
     - +1.6, +0.1 ps
     - 0
   * - T24 top
     - 61,710
     - 1.3%
     - 545,921 um
     - +1.4, +0.9 ps
     - 0

What each plan showed
---------------------

Spacing alone (T18, T19) halves the coupling share of the bank, but global routing dropped the rule on 1,001
nets for congestion in the bank and delayed both levels' timing. The bank lost 25 ps of plain setup, and its
bound got worse, -74.5 ps, on the sign bits of the lanes' sums, which fan out to the write data of all eight
SRAMs with small drivers. At the top the global route took 330 s instead of a few, and the flat bound stayed at
-120 ps.

Crosstalk-aware repair is what moved the bank (T20). With the tool's factor at 1.5, chosen because it read close
to our bound on M18's bank, the bank keeps +23.9 ps of plain setup and reaches +11.4 ps with windows, for 1.8% more
cells and 4.5% more wire. Its clock, reset and scan enable nets pass the noise screen. It still misses hold by
2.0 ps with windows, on the fill inputs ``fill_data[65]`` and ``fill_data[83]``, whose budget allows a minimum
delay of 0, and the router left two end-of-line markers on M2. A hold margin on the bus inputs (T22) cost setup and
threshold swaps (9.4% SLVT) and did not close hold.

At the top the same repair (T21) added 11,100 cells and 22% of wire and left the plain timing of the flat top
negative. The tool's model read -108.6 ps of setup after the tree and -47.2 ps after the ECO stage there, so we
left it off at the top (T23, T24). The top's own part then misses setup by 29 to 38 ps with windows, on the crossbar's links and
the fill bus, and with T20's bank the flat top misses hold without coupling by 10 to 17 ps on the inputs
``pred_ready`` and ``scan_in[40]``. The bank's port register latency in its views moved by only 2 ps, so that is
not the cause. In T23 the clock of the egress register behind ``pred_ready`` arrives at 357.1 ps at FF against
326.1 ps in M18, while the inputs' reference arrival moved by 5.5 ps (279.5 against 274.0 ps), so the top's own
tree now delays that branch by some 25 ps more. Why it does was not traced.

A fifth trial (T25) put the spacing rules on after the route stage's repair, so that the nets of its buffers get them too.
The bank's routing stage took 105 minutes, and the trial was stopped in its ECO stage.

Second round: the top's clock, the routed repair and the quiet nets
-------------------------------------------------------------------

Each trial of this round ran at 8 threads in a scratch build folder and reran the stages whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
   * - T26
     - T20's bank, with the top at release 1.1's settings
   * - T27
     - T26 with each top clock gate moved to the mean position of its registers before the tree (stopped after
       the tree)
   * - T28
     - T26 with buffers ahead of the H where the top's registers lie more than ``clock_alignment`` behind the
       banks' port registers (``flow/gyrfalcon/clock.tcl``)
   * - T29
     - T28 with the router's markers cleared in the bank's ECO stage (``flow/markers.tcl``), and at the top the
       quiet nets of T21 on a rule of their own (``quiet_layers M3:M7``), that rule put on the nets that the
       routed repair adds to the quiet trees (``quiet_after_repair``) and the routed repair counting switching
       neighbours at 1.25 on the tool's model (``eco_crosstalk_factor``)
   * - T30
     - T29 without ``eco_crosstalk_factor``

T26 showed that the flat hold miss of T23 and T24 does not come from the top's spacing rules. With release 1.1's
top settings the flat top still missed hold without coupling, by 8.4 ps on ``pred_ready`` into the egress
registers, and its flat setup fell to +3.3 ps. The tree's log gives the cause. The top's branches are balanced
to the latest one, the fill bus's column gate with 564 registers over 340 um, and that branch arrived at
593.5 ps at SS, against 526.9 ps in M18, because the tree builder gave it eight levels instead of six. The top's
registers then lay 53.4 ps behind the banks' port registers at SS instead of the 15 ps aimed at, and the
delay between root and tap, which can only make them later, had nothing to do. Moving the gates to their
registers (T27) made that branch later still, 617.4 ps. T28 instead puts buffers of the H's own size between
root and the H until the banks catch up. One buffer brought the top to 15.1 ps behind the banks at SS, and the
flat top to +21.3 ps of setup and +3.4 ps of hold. A first try with the delay cell of the tap's chain moved the
banks by 86 ps at once.

The routed repair on the tool's model (T29) undid all five of its rounds, since each lost more in total slack
and hold than it won, so the top ended with the route stage's plain hold of -0.6 ps. T30 drops it and keeps the
quiet nets, whose rule took the top's noise screen from 27 nets above a third (T28) to 6.

.. list-table:: Crosstalk figures in ps, setup at SS and hold at FF
   :header-rows: 1

   * - Run
     - Coupling share
     - Plain
     - Bound
     - Windows
     - Noise screen, nets above a third
   * - T26 flat
     - not run
     - +3.3, -8.4
     - not run
     - not run
     - not run
   * - T28 top on the bank's views
     - 
     - +1.3, +3.5
     - -39.0, -1.8
     - -38.7, -0.7
     - 27 at the top
   * - T28 flat
     - 22.2%
     - +21.3, +3.4
     - -110.0, -17.2
     - -109.3, -14.7
     - 
   * - T29 bank
     - 22.2%
     - +23.9, +5.0
     - +9.6, -3.1
     - +11.4, -2.0
     - 0
   * - T29 top on the bank's views
     - 
     - +21.7, +3.6
     - -40.2, -8.3
     - -40.2, -7.7
     - 6 at the top
   * - T29 flat
     - 22.0%
     - +12.1, -1.4
     - -115.3, -18.9
     - -114.8, -18.1
     - 
   * - T30 top on the bank's views
     - 
     - +20.8, +3.6
     - -40.2, -8.3
     - -40.2, -7.7
     - 6 at the top
   * - T30 flat
     - 22.0%
     - +12.1, +1.5
     - -115.3, -15.5
     - -114.8, -14.3
     - 

.. list-table:: Cost, finished top layouts (T29's bank is T20's, 49,549 cells)
   :header-rows: 1

   * - Run
     - Cells (taps and fill aside)
     - SLVT
     - Flow's setup and hold at the finish
     - Router DRC
   * - T26
     - 63,026
     - 1.4%
     - +7.8, +1.9 ps
     - 0
   * - T28
     - 63,978
     - 1.2%
     - +5.2, +0.9 ps
     - 0
   * - T29
     - 60,385
     - 0.0%
     - +16.5, -0.6 ps
     - 0
   * - T30
     - 60,385
     - 0.0%
     - +15.7, +2.2 ps
     - 0

In T30 the flat top's worst setup victims with windows are the crossbar's wires into bank 4 (-114.8 ps), then
the fill bus into bank 6 (-62.6 ps); its worst hold victims are the top's clock root and trunk (-14.3 ps) and
scan paths (-14.0 ps). The six nets left above a third in the noise screen are four scan enable branches (worst
0.558) and two synchronizer inputs (worst 0.543). All six carry the quiet rule in M19's DEF. They are short
nets between buffers, 0.9 to 3.9 fF of wire, and from about half to all of their segments lie on M1 and M2, where the rule's
definition adds width only and no spacing (``quiet_layers M3:M7``), while 4 to 11 segments of each are written as
taper at their pins. Their coupling therefore sits where the rule does not reach. Trial T32 below starts the rule's spacing
on M2.

Run M19, the layouts of release 1.2
-----------------------------------

Run M19 built commit 9dd592c, which holds T30's settings, in a clean clone from an empty build folder at 8
threads. Its finished DEF files equal T30's byte for byte. Both levels passed the whole sign-off with
``--record``, and ``make measure`` passed on them. The finish stage of commit 1371287, which only changes what
its report reads, gave the same DEF, netlist and SPEF files again.

.. list-table:: Crosstalk figures in ps, setup at SS and hold at FF, M18 against M19
   :header-rows: 1

   * - Configuration
     - Coupling share
     - Plain
     - Bound
     - Windows
     - Noise screen, nets above a third
   * - bank, M18
     - 28.7%
     - +18.9, +4.0
     - -51.0, -23.6
     - -48.8, -21.3
     - 3 of 731
   * - bank, M19
     - 22.2%
     - +23.9, +5.0
     - +9.6, -3.1
     - +11.4, -2.0
     - 0 of 732
   * - top on the bank's views, M18
     - 31.3%
     - +14.3, +8.7
     - -41.2, -4.2
     - -35.4, -4.2
     - 34 of 2,017
   * - top on the bank's views, M19
     - 
     - +20.8, +3.6
     - -40.2, -8.3
     - -40.2, -7.7
     - 6 of 2,157
   * - top flat, M18
     - 27.4%
     - +18.9, +4.6
     - -124.0, -14.4
     - -120.8, -13.4
     - 
   * - top flat, M19
     - 22.0%
     - +12.1, +1.5
     - -115.3, -15.5
     - -114.8, -14.3
     - 

``make measure-coupling measure-noise`` ran on M19 apart from ``make measure``. What the hardening cost, from the sign-off
records of M18 and M19 and from ``make measure``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, M18
     - Bank, M19
     - Top, M18
     - Top, M19
   * - cells, finished (taps and fill aside)
     - 48,682
     - 49,549
     - 61,492
     - 60,385
   * - hold buffers
     - 2,730
     - 3,432
     - 6,377
     - 6,026
   * - cell area
     - 6,828.9 um2
     - 7,005.4 um2
     - 8,656.3 um2
     - 8,719.9 um2
   * - wire length
     - 295,606 um
     - 308,809 um
     - 532,677 um
     - 539,949 um
   * - SLVT share
     - 1.5%
     - 3.0%
     - 1.4%
     - 0.0%
   * - power at TT, workload run
     - 72.1 mW
     - 72.7 mW
     - 586.7 mW
     - 592.0 mW
   * - sign-off setup at SS, hold at FF
     - +24.7, +1.9 ps
     - +28.2, +5.0 ps
     - +13.7, +9.7 ps
     - +23.1, +8.6 ps

Idle power with propagated activity is 3.3% of full load in M19 (12.7 of 383.1 mW), as in M18 (11.9 of 358.6
mW). Hold buffers are counted by instance name in the finished netlists. The top's own cells fell, since its
synthesis and placement came out differently on the new bank's views, and 594 clock cells stand on its trunk, H
and delays against 371.

Where the buses run
-------------------

.. image:: ../doc/images/gyrfalcon_buses.png
   :alt: The top's spine between the two rows of banks, with the worst crossbar and fill bus victims and their
         aggressors highlighted

``make picture-buses`` draws the spine of M19's top, between the two rows of banks, with the top-level victims
of the crossbar and fill bus classes in the flat analysis's table of worst setup victims in green and their
main aggressors in magenta; the other wiring, the power grid and the cells are left out. The picture was made
with the analysis of release run R3's layouts, which are M19's. The crossbar link into ``u_bank4``
(``xbi_data[23]``) runs from a slew buffer at x = 190 um along the south edge of the spine, repeated once at
x = 120 um, to the bank's pin, about 190 um in all, beside other bits of the same bus; its two nets are the
worst victims at -114.8 ps. The fill bus bit 74 runs along the north edge from x = 161 to 275 um and then down
the channel between banks 5 and 6 to both bank pins (-62.6 ps). Each victim's main aggressors are its neighbours on
the same bus, which switch in the same cycles.

Trial T31: the top's spacing rules with the clock fix
-----------------------------------------------------

T23 and T24 had put spacing rules on the top's long nets and clocks on a top whose clock balance was not yet
mended (T26), so T31 tried them again on M19: the top of commit 2cfc77e with T23's rules added
(``spaced_length 40.0``, ``spaced_layers M3:M7``, ``spaced_clock_layers M4:M7``) and M19's bank, at 8 threads in
a scratch build folder, with ``make measure-crosstalk measure-flat``. It did not go to sign-off.

.. list-table:: T31 against M19, ps, setup at SS and hold at FF
   :header-rows: 1

   * - Configuration
     - M19
     - T31
   * - top, flow's finish report
     - +15.7, +2.2
     - +11.4, +4.0
   * - top on the bank's views, plain
     - +20.8, +3.6
     - +12.6, +3.5
   * - top on the bank's views, windows
     - -40.2, -7.7
     - -50.2, -1.6
   * - flat, plain
     - +12.1, +1.5
     - -8.1, -4.0 (FAIL)
   * - flat, windows
     - -114.8, -14.3
     - -121.4, -21.0
   * - flat coupling share, the analysis's own count
     - 23.6%
     - 21.5%
   * - top cells, finished
     - 60,385
     - 63,054

Global routing took the rule off 1,000 nets or more for congestion (its message limit), and the router wrote
37,076 um of ruled wire as taper near pins. The spaced clock wires are faster than the tree stage's estimate: in
the views the bank clock pins arrive 7.0 ps earlier at SS and 5.0 ps earlier at FF than in M19, and the top's
registers 2.7 and 1.7 ps later, which the tree stage, whose report equals M19's, did not see. The flat top then
fails its plain timing on ``pred_ready`` into the egress registers. The crossbar links into bank 4 still limit
setup with windows (-121.4 ps) and the top's clock root and trunk limit hold (-21.0 ps). T31 is a fourth plan
that misses, and it stays a trial.

Trial T32: the quiet rule from M2
---------------------------------

T32 is the top of commit 120a013 with ``quiet_layers M2:M7`` instead of M3:M7, on M19's bank, at 8 threads in a
scratch build folder, measured with ``make measure-crosstalk measure-flat measure-noise``. It did not go to
sign-off. The noise screen fell from 6 top nets above a third to 3, all scan enable branches (worst 0.507). The
flow's finish report read +13.1 ps of setup and +1.1 ps of hold with 60,811 cells. With windows the top on the
bank's views read -42.2 and -9.6 ps (M19 -40.2 and -7.7) and flat -109.1 and -20.3 ps (M19 -114.8 and -14.3).
The flat top missed hold without coupling by 1.0 ps at FF, on ``pred_ready`` into the egress registers, so T32
fails a measurement that M19 passes and stays a trial. The next trial would keep the rule from M2 and restore
the flat hold margin on ``pred_ready``.

What stays open
---------------

- The crosstalk-aware aim of 0 ps or more is met by no configuration. The bank of M19 reads +11.4 ps of setup and
  -2.0 ps of hold with windows, limited by the fill bus inputs for hold. The top on the bank's views reads -40.2
  and -7.7 ps, and flat -114.8 and -14.3 ps, limited by the crossbar's wires into the outer banks for setup and
  by the top's clock root and trunk for hold. Three kinds of plan were tried at the top and missed: spacing
  rules on long nets and clocks (T19, T23, T24, and T31 on M19's clock fix), the tool's crosstalk-aware repair
  in every stage (T21) and in the routed repair alone (T29). The best flat setup with the plain timing kept is -87.1 ps (T23), whose plain
  hold fails.
- The noise screen leaves 6 top nets above a third in M19, four scan enable branches and two synchronizer inputs,
  whose coupling lies on M1 and M2, below the quiet rule's spacing, and at their pins. The rule from M2 (T32)
  left 3, but missed flat hold without coupling by 1.0 ps.
- A routed repair that reads the project's own windowed parasitics, with stronger drivers and repeaters on the
  crossbar links and the fill bus, has not been written. The tool's own model reads far more pessimistic than
  our bound at the top (-101.5 ps at 1.5 and -20.0 ps at 1.2 on M18, against -41.2 ps).
- The fill bus column gate's branch, with 564 registers over 340 um, sets the top's clock balance, 603.1 ps at
  SS in M19's tree stage against 526.9 ps in M18's. A buffer ahead of the H now keeps the banks in line, at the
  cost of latency.
- Flat hold at SS without coupling reads -7.6 ps in M19 (M18 -1.3 ps). Flat timing checks hold at FF only.
