Crosstalk: baseline of release 1.1 and the first hardening plans
==================================================================

Release 1.1 is timed on extracted wires with every coupling capacitance grounded. We measured what coupling
does to it with two reports of our own and then tried four plans that harden the layouts at the causes. None of
the plans gives a layout that meets the crosstalk-aware aim and keeps the rest of the sign-off, so release 1.1
stays the released design, and the flow on ``main`` still builds its layouts (the new spacing rules and the
crosstalk-aware repair are options that no level sets). This record gives the baseline, each plan's settings and
figures, and what stays to be done.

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

What stays open
---------------

- No layout meets the aim of 0 ps or more with coupling. The best bank (T20) reads +11.4 ps of setup and -2.0 ps
  of hold with windows, limited by the fill bus inputs. The best flat top reads -48.1 ps of setup (T21, whose
  plain timing fails) or -87.1 to -88.5 ps with the plain timing kept (T23, T24), limited by the crossbar links into
  the outer banks, which run side by side for about 180 um on small drivers.
- The flat hold miss of T23 and T24 without coupling, a top clock branch some 25 ps later than in M18, is not
  traced to its cause.
- The trials' power, idle power, hold buffers and sign-off were not measured.
- The next plan is a routed repair stage that reads the project's own windowed parasitics at the top (the tool's
  model is too pessimistic there), with the top's links and fill bus on stronger drivers and repeaters, on T20's
  bank once its fill inputs are closed.
