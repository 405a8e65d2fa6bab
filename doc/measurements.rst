Measurements
============

The sign-off command judges most of Gyrfalcon-CHP. Eight short checks of our own cover what it leaves out: the bank
read latency, control outputs after reset, the threshold-voltage mix, flat timing across both levels, the idle-power
ratio, a scan shift through every chain, a noise screen of the nets on which a glitch is a failure and the top's
Liberty models against flat timing. Each is a
make target that prints a result line for each of its figures, with the limit and PASS or FAIL. A target exits with
an error on a miss, and also when it cannot run, for example on a missing file, a line it cannot read, a crash or a
time-out.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Inputs
   * - ``measure-latency``
     - cycles from the refine engine's request register to the returned word, per bank
     - 9 cycles
     - RTL, cases ``single`` and ``edges``
   * - ``measure-xcheck``
     - unknown control outputs once reset has acted
     - none
     - RTL
   * - ``measure-vt``
     - SLVT share of the standard cells of each level
     - 28%
     - final netlists
   * - ``measure-flat``
     - setup at SS and hold at FF across both levels, in every mode
     - no negative slack
     - final netlists, SPEF, top SDC
   * - ``measure-idle``
     - standard-cell power with the input stalled, drained and in mid-fill, as a share of full load, at TT
     - 15%
     - RTL activity, final netlists, SPEF
   * - ``measure-idle-gate``
     - the same, with the activity of every pin recorded in a simulation of the final netlists
     - 15%
     - final netlists, SPEF, RTL runs for the windows' edges
   * - ``measure-idle``, ``measure-idle-gate``
     - clock gates whose output moves in the drained idle or the stalled-fill window, by each method
     - none
     - the same activity
   * - ``measure-scan``
     - scan shift through every chain of the bank and of the top
     - no mismatch
     - final netlists
   * - ``measure-noise``
     - coupling as a share of the total capacitance of every clock, reset, scan enable and synchronizer input net
     - one third
     - parasitics with coupling, final netlists, functional SDC
   * - ``measure-liberty``
     - the top's Liberty models against flat timing of both levels, on the stream, register port and reset pins, at
       SS and FF
     - 5 ps
     - the top's views, final netlists, SPEF

The limits are the specification's, apart from those of the noise screen and the Liberty check, whose reasons are
given in their sections. Every input
is a make variable (``MEASURE_BANK_NETLIST``, ``MEASURE_TOP_SPEF`` and so on, in ``scripts/measure/measure.mk``),
and the logs and reports go to ``build/measure``. The simulator and layout-tool command lines are in
``tools/measure.mk``.

Bank read latency
-----------------

The testbench ``latency_tb.sv`` runs the top RTL in the two-state simulator on one grid and reaches inside it.
For each refine read it notes the edge at which the refine engine's request register takes the read, and the
edge at which port 8's capture register takes the response with the same bank, tag and bin. The difference is
the read's latency, which is 7 for the register chain in :doc:`spec` when nothing else is in the way.

Only reads without contention count. A read counts as contended if, between its request and its response, the
request register was stopped, the bank's ``xbi`` or ``xbo`` link saw a stop or carried a word other than refine
traffic and read responses, a sequencer command or egress credit entered port 8, or another bank's word reached
the capture register. This rule errs toward excluding reads. A read that waits inside the bank, for example
behind a lane job's SRAM access, is not seen and counts with its longer latency.

The figure is the worst uncontended read over all banks. The farthest banks are those of the outer columns (0, 3, 4
and 7), and their worst read is printed too, as is each bank's setting of the crossbar's ``WIRE_STATIONS``. The case
``single`` reads only bank 3, one of the farthest, and ``edges`` reads all eight banks. A run fails if no read of a
far bank was measured, if a response matches no read, or if the extraction does not end.

Control outputs after reset
---------------------------

``xcheck_tb.sv`` runs the top RTL in the four-state simulator from unknown register contents. Both resets are
asserted at time 0 and held for 24 core cycles. From the twelfth cycle of reset until 400 cycles after release,
every falling edge of ``clk`` checks ``srs_ready``, ``pred_valid``, ``pred_last``, ``reg_ack`` and each bank's
``xbi_stop`` and ``xbo_valid``, and any X or Z fails the run. One register read runs in the middle, so that
``reg_ack`` moves. The target runs three seeds, which move the phase of ``reg_clk``. Data outputs and a reset of
one domain alone are left to the testbench.

Threshold-voltage mix
---------------------

``vt_mix.py`` counts the instances of kit cells by their suffix (``_L``, ``_R``, ``_SL``, ``_SRAM``) in a
netlist, expanding any hierarchy, or in the COMPONENTS section of a DEF. Fill, tap and decap cells are left out,
and SRAMs and banks are listed but not counted. Each level is judged alone, so the top's figure leaves the banks'
cells out.

Flat timing
-----------

``flat_timing.tcl`` runs in the layout tool. It reads the top's and the bank's final netlists, links the top, and
reads the top's SPEF and, for each bank instance, the bank's SPEF with ``-path``. Each mode gets two scenes, one
on the slow libraries and one on the fast libraries, and its own top SDC with propagated clocks. Setup and hold
are both judged at SS and at FF in every mode, functional and shift, as the sign-off judges each level. The SRAM
gets a 10% derate on top of the SDC's 5%, as in the bank's own constraints, since it has a typical view only. The
kit has one set of extraction rules, so each level's one SPEF serves both corners.

The top's port budgets count from one reference in every analysis: the mean clock arrival at the top's own
registers, at each corner. The top's sign-off sees the banks as blocks, so ``at_mean_arrival`` there averages the
top's registers alone. Flat, it would also average the banks' 73,500 registers, whose clock arrives some 80 ps
earlier at SS, and every input would lose that much hold margin against the budget that the chip is given. The
script therefore reads the constraints once to propagate the clocks, picks the top register nearest the mean
over the top's registers at both corners, as ``at_mean_arrival`` picks it, and reads the constraints again with
``clock_reference_pin`` naming it. The crosstalk analysis and the bank views check pick their reference the same
way. The summary gives the reference pin, its arrival and the top's mean at each corner.

The script prints the worst and total negative slack per mode and corner, the worst setup and hold paths into and
out of the banks (through the bank instances' pins), and the number of hold buffers at the top (cells named
``hold*``). Reports of the worst paths are written per mode and corner. Crosstalk is not analysed here. The check
fails where any of the four worst slacks is negative.

Idle power
----------

The specification limits standard-cell power with the input stream stalled to 15% of full-load power, at TT. We
judge two stalls against full load. In drained idle every grid has left. In a stalled fill the stream stops in
the middle of a grid with nothing else in flight, as in the testbench's ``idle`` run, which holds a 900-cycle gap
in the middle of a fill.

``power_tb.sv`` runs the case ``workload`` (three grids back to back) and holds a gap of 900 cycles before beat
2,047 of the first grid. The gap is part of every run of the bench, so all windows come from one stimulus. Cycles
count rising edges of ``clk`` from time 0, and every run prints the windows' edges as it passes them.

.. list-table::
   :header-rows: 1

   * - Window
     - Cycles
     - State
   * - full load
     - 5,190 to 22,920 (17,730)
     - from the first grid's last beat to the last grid's last beat, while later grids fill and earlier ones are
       transformed, extracted and rebuilt
   * - drained idle
     - 40,244 to 42,292 (2,048)
     - from 256 cycles after the last prediction beat
   * - stalled fill
     - 2,498 to 3,010 (512)
     - from 256 cycles into the gap, once the beats taken are in the banks and the banks' clock gates have closed,
       to 132 cycles before the stream resumes

The gap moves full load and drained idle 900 cycles later than in a bench without it. The RTL activity of the
full-load window is the same as without the gap, bit for bit, apart from the phase of ``reg_clk``, so full load
still means the same work.

Two methods give the activity of these windows, and each reports both ratios.

Propagated activity
~~~~~~~~~~~~~~~~~~~

``measure-idle`` runs the RTL in the two-state simulator. The simulator writes its SAIF file from time 0, so six
runs end at the windows' edges and ``activity_table.py`` takes the difference of each window's pair.

``idle_power.tcl`` then loads the typical libraries, both netlists, the SPEF files and the functional SDC. It sets
the activity of each register output from the RTL bit of the same name (synthesis keeps the RTL name and adds a
suffix, and a ``QN`` output takes the inverted duty), of each clock gate's ``ENA`` and ``GCLK`` pins and of each
SRAM output from the RTL pins of the same instance, and of the top's data inputs. The layout tool propagates the
rest through the logic and the clock trees. The top's clock stage clones some gates, with the gate's clock and
enable, and a clone has no RTL name, so it takes the activity of the gate whose enable comes from the same net,
traced back through buffers and inverters. A run fails unless 99% of the registers and every clock gate are
named by the activity. Standard-cell power is the total less the macros, and each line gives it for the banks and
the top apart.

The propagation adds up the transitions of every input of a gate as if the inputs were independent. Through
reconvergent logic such as the lanes' adders and multipliers it gives many nets several transitions a cycle,
which the results below show to be far more than the netlists make.

Recorded activity
~~~~~~~~~~~~~~~~~

``measure-idle-gate`` drives the final top netlist, with the final bank netlist in its eight bank instances, from
the same bench with ``NETLIST`` defined. The kit's cells are modelled from the typical Liberty by
``cell_models.tcl``, as for the scan shift, and the SRAM by ``tb/fakeram_256x64.sv``. The simulation has no delays
and records the transitions and the time at 1 of every net and cell pin, about 5.3 million signals, in SAIF.

The netlists simulate the workload at about 30 cycles a second, and recording every pin under full load slows
them to about 6. A run therefore records from the first cycle of its window only. The simulator counts a
transition into every signal that is at 1 when recording starts, so each window takes two runs that start
recording at its first cycle, one ending there and one at the window's last cycle, and ``activity_table.py``
takes their difference. The six runs go ``MEASURE_JOBS`` (2) at a time. ``MEASURE_GATE_CYCLES`` cuts longer
windows to their first so many cycles for a quick check of the flow, and the RTL tables are then taken again over
the same cycles. Each ratio line gives the length of the full-load window it divides by, because the ratio of a
cut run is not the specification's.

Each netlist run reads the RTL run's window edges and fails if it passes one at another cycle, which shows that
the netlists got the same stimulus and kept pace with the RTL. ``idle_power.tcl`` computes the propagated figures
first, takes those annotations off, and then reads each window's SAIF file, which gives every pin its own
activity. It fails if more than 1% of the pins are left without.

Results
~~~~~~~

The figures below come from ``make measure-idle`` and ``make measure-idle-gate`` on the layouts of run M18
(commit db65bff), with the scripts of commit cb12e94, over the whole windows, and from the same scripts on the
layouts of run M17 for release 1.0. They are estimates, because the SRAM has a typical view only, which sets the
loads and slews that the cells around it see. The SRAMs' own power is left out, since they have no power model.

.. list-table:: Standard-cell power at TT
   :header-rows: 1

   * - Window
     - M17, propagated
     - M17, recorded
     - M18, propagated
     - M18, recorded
   * - full load
     - 383.820 mW
     - 208.908 mW
     - 358.616 mW
     - 184.269 mW
   * - drained idle
     - 39.305 mW
     - 39.305 mW
     - 11.892 mW
     - 11.893 mW
   * - stalled fill
     - 39.305 mW
     - 39.321 mW
     - 11.886 mW
     - 11.901 mW

.. list-table:: Share of full load, limit 15%
   :header-rows: 1

   * - Idle window
     - M17, propagated
     - M17, recorded
     - M18, propagated
     - M18, recorded
   * - drained idle
     - 10.2%, PASS
     - 18.8%, FAIL
     - 3.3%, PASS
     - 6.5%, PASS
   * - stalled fill
     - 10.2%, PASS
     - 18.8%, FAIL
     - 3.3%, PASS
     - 6.5%, PASS

With the top's clock gates the target is met by both methods in both windows, with margin on the aim of 12%.
All 372 gates (296 in the banks, 76 at the top) stay closed through both idle windows, by both methods. The
table below splits the recorded power by level and kind. Clock counts the clock gates and the cells of the clock
trees, which the clock stages name ``clkbuf*``, ``clock_*`` and ``sram_clock_buffer*``, sequential counts the
registers and combinational the rest. Leakage is the part of the three that leaks.

.. list-table:: Recorded standard-cell power at TT by level and kind, mW
   :header-rows: 1

   * - Window and level
     - Clock
     - Sequential
     - Combinational
     - Leakage among them
   * - full load, top, M17
     - 9.791
     - 21.643
     - 3.003
     - 0.076
   * - full load, top, M18
     - 3.908
     - 3.578
     - 3.048
     - 0.089
   * - full load, banks, M17
     - 36.513
     - 87.317
     - 50.642
     - 0.502
   * - full load, banks, M18
     - 36.513
     - 87.173
     - 50.049
     - 0.504
   * - drained idle, top, M17
     - 9.791
     - 21.842
     - 0.056
     - 0.087
   * - drained idle, top, M18
     - 2.876
     - 1.339
     - 0.062
     - 0.102
   * - drained idle, banks, M17
     - 2.717
     - 4.526
     - 0.374
     - 0.613
   * - drained idle, banks, M18
     - 2.717
     - 4.527
     - 0.373
     - 0.612

The stalled fill gives the same split within 0.01 mW. In idle the top now draws 4.3 mW, where it drew 31.7.
What is left is the clock of its 691 free registers, the gates themselves, the trunk and H to the bank pins and
the 356 delay buffers that balance the branches, all above the gates, and the leakage of its cells. The banks'
7.6 mW is unchanged, and it is now the larger part. Gating also took 23.9 mW off full load at the top, since
most of its registers only load with a word (the top's own cells went from 34.4 to 10.5 mW), so the ratio fell less
than the idle figure alone.

In both releases the methods agree on the idle windows to within 0.2%. They part on full load. In M17 clock
power was 46.3 mW by both, sequential power 122.2 mW propagated against 109.0 mW recorded, and combinational
power 215.3 mW against 53.6 mW. The register outputs are not the cause. Their transitions in the netlist run add up
to 91.10 million against 91.04 million for the RTL bits (0.06% more), and 3,759 of the 85,275 registers differ by
10 transitions or more, 3,752 of them SRAM write-data registers. When the recorded activity is kept on the outputs
of the registers, clock gates and SRAMs only and the layout tool propagates the rest, it gives 383.4 mW, the same
as from the RTL (combinational 215.8 mW). The whole difference therefore comes from the activity that the
propagation gives the logic between registers, which also drives the registers' data inputs. In a sample of every
50th combinational output the propagated activity is 4.9 times the recorded one, and 73% of it lies on pins that
the propagation gives more than one transition a cycle, up to 15.6. A net in the simulation changes at most once a
cycle, apart from the clocks.

Neither figure is exact. The recorded one has no glitches, since the simulation has no delays, and glitches add
to full load only, so the recorded ratio errs high. The propagated one counts every input transition through
reconvergent logic, so its ratio errs low. No simulation with delays has been run. Both now lie well within the
limit, so the outcome no longer rests on where the design lies between them.

Run times on this machine, with other work on it: ``measure-idle`` 1 to 1.5 minutes, with a peak of 2.4 GB.
``measure-idle-gate`` took 54 minutes. Its netlist run over the whole full-load window took 48 minutes at 2.4 GB,
the two runs to the drained idle window 24 and 22 minutes at 1.4 GB each, and the power step a peak of 4.0 GB.
With ``MEASURE_GATE_CYCLES=64`` it took 27 minutes, set by the runs to the drained idle window.

Scan shift
----------

``scan_chains.py`` traces every chain of a stitched netlist from its ``scan_in`` port to its ``scan_out`` port,
through scan flops (``SI`` to ``QN``), buffers, inverters and, at the top, into the bank instances. It writes the
length and inversion of each chain, and fails on a chain that breaks, branches or holds no flop.
``cell_models.tcl`` writes models of the kit's cells from the typical Liberty, with each clock gate as a latch.
``scan_shift_tb.sv`` then holds ``scan_en`` at 1, runs both clocks at 5 ns from one source, and shifts a
pseudo-random pattern through all chains at once. Each output must equal its input delayed by the traced length
and inverted where the chain inverts. The bank has 5 chains and the top 49, 40 of them through the banks
(:doc:`interface`, section "Scan"). The test leaves out capture and timing, which the sign-off command's timing
checks cover in the ``shift`` mode.

Noise screen
------------

On a clock, a reset, the scan enable or a synchronizer input, a glitch is a failure rather than a delay. A clock
glitch is an extra edge, a glitch on a reset or on the scan enable changes registers that should hold, and a
synchronizer samples its input at any moment, so no timing check covers these nets. ``make measure-noise`` lists
every such net whose coupling capacitance is more than a third of its total capacitance, with its largest
aggressors. It reads the extraction with coupling that ``make measure-coupling`` writes, and makes it first where
it is missing. ``make measure`` leaves the screen out.

The limit is ours. When an aggressor switches much faster than the victim's driver can hold the victim, the charge
that the aggressor pushes through the coupling capacitance spreads over the whole victim net, and a held victim
moves by at most VDD times Cc/Ctotal, however many aggressors switch together. The kit's libraries run at 0.63 V at
SS, 0.7 V at TT and 0.77 V at FF, and measure delays at 50% of VDD on inputs and outputs
(``input_threshold_pct_rise`` and ``_fall``). They hold no noise immunity data, so we take a receiver to switch near
half of VDD. A ratio of a third bounds a glitch at 0.21 V at SS, which leaves a sixth of VDD (0.105 V at SS) below
the switching point at every corner. On the layouts of run M18 the fastest edges that the timer gives at SS among
the three largest aggressors of each screened net take 10.0 ps at the top and 11.0 ps in the bank (10% to 90%),
against a median of 24.5 and 35.4 ps, and up to 240 ps, for the edges of the victims' own drivers. A glitch from
those aggressors can come near the bound. The median aggressor edge takes 45 and 36 ps, and for those the bound is
pessimistic. The scan enable nets get no slew, because the SDC holds ``scan_en`` at 0 in the functional mode.

``noise_nets.tcl`` loads a level in the layout tool as ``measure-coupling`` does, the top flat on the bank's
netlist, with the SS libraries, the parasitics with coupling grounded and the functional SDC with propagated clocks.
It picks the nets below.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
   * - clock
     - every net whose driver the timer reaches with a clock of the functional mode. Every clock gate's output
       must be one.
   * - reset
     - from the last stage of each reset synchronizer (``reset_sync``) and each register of ``u_reset_release``
       at the top, and from the bank's reset register, through buffers and inverters to the first other cell
   * - scan enable
     - from the ``scan_en`` port through buffers and inverters
   * - synchronizer
     - the nets on the data and asynchronous set and reset pins of the first stage of every synchronizer
       (``reset_sync`` and ``sync_bit``), with the buffers and inverters ahead of them
   * - all
     - a bank pin ends a branch at the top, since the bank's own run screens what lies behind it

The synchronizers are listed by instance path in ``scripts/measure/noise.mk``. A run fails if one of them is not in
the netlist, or if the netlist holds a first stage (a register named ``stage1``) that is not listed.
``noise_screen.py`` then reads the SPEF. A net's total capacitance is its wire capacitance to ground, its coupling
capacitance and the capacitance of its pins, the smaller of rise and fall at SS from the timer, which can only raise
the ratio. At the top the pins include those inside the banks. Each coupling is given to the net of its far node,
and each net's capacitances must add up to its SPEF total. A run fails if a screened net is not in the SPEF, or if a
class is empty that the level must hold (all four at the top, all but the synchronizers in the bank). The table of
every screened net, largest ratio first, is in ``build/measure/noise/LEVEL/screen.txt``.

The figures below come from the layouts of run M18, which fail the screen.

.. list-table:: Noise screen of run M18, limit one third
   :header-rows: 1

   * - Level and class
     - Nets
     - Above a third
     - Worst ratio
   * - bank, clock
     - 333
     - 1
     - 0.334, the output of lane 0's clock gate
   * - bank, reset
     - 11
     - 0
     - 0.316
   * - bank, scan enable
     - 387
     - 2
     - 0.393
   * - top, clock
     - 1,261
     - 1
     - 0.337, ``clknet_0_reg_clk``
   * - top, reset
     - 91
     - 13
     - 0.569
   * - top, scan enable
     - 635
     - 16
     - 0.777
   * - top, synchronizer
     - 30
     - 4
     - 0.653, ``rst_n``

At the top, 29 of the 34 nets above a third are driven by buffers that timing repair added (``rebuffer*`` and
``load_slew*``), most of them to three loads or fewer. The worst, a scan enable branch at the top, has 10.0 of its
12.9 fF in coupling, 5.0 fF of it to one neighbour. ``rst_n`` couples 19.5 of its 36.1 fF to the port net
``reg_wdata[3]``. With the larger of rise and fall pin capacitance, 2 nets in the bank and 25 at the top stay above
a third.

The screen is a bound. It leaves out timing windows, the victims' drivers and the filtering of a short glitch by the
next buffer of a tree. The top can route on M7 over the banks, whose abstract blocks M1 to M6, and neither
extraction sees a top wire above a bank's own wires, so that coupling is missing at both levels, and the bank wires
of a top net that enters a bank are screened in the bank run only.

Liberty models
--------------

The chip times the macro on the top's Liberty models, so ``make measure-liberty`` holds them to flat timing of
both levels, port by port. ``liberty_check.tcl`` times one instance of the SS and FF models in a wrapper with the
top's ports, and then the top's final netlist with the bank's netlist and SPEF in each bank instance, under the
same constraints of its own. Both clocks run at 1 ns from their ports, each port's delay is 0 ps from its clock's
edge (``reg_clk`` for the register port and ``reg_rst_n``, ``clk`` for the rest), outputs carry 5 fF, and there is
no derate, uncertainty or driver. The functional SDC's exceptions apply, with 1 ns as each bound: the maximum delays
and false hold paths between ``reg_clk`` and ``clk`` and those on ``rst_n`` and ``reg_rst_n``. For each port,
corner and check the worst path gives a figure that the period does not move. An input gets the setup and hold
time it needs at the pin, or on a bounded path the share of the bound inside the macro, and an output its latest
and earliest change. The ports are the ten stream ports, the 79 pins of the register port and both resets
(``MEASURE_LIBERTY_PORTS``, which takes patterns).

The check fails where a model figure lies more than 5 ps from the flat one, where a check has a path on one side
only, or where a port has no path at all. The limit is ours. The models' tables interpolate the pin's slew and
load, which leaves about 1 ps, while a model that misses an exception is off by the insertion delay of the clock
behind the pin, 85 to 527 ps here. ``make measure`` leaves the check out, and ``make handoff`` runs it for the
hand-off's ``liberty_check.txt``. :doc:`integration` gives what the models carry for each exception.

Guard reports
-------------

Two more targets write guard reports without a limit. They fail only when they cannot run or a section is
missing, and ``make measure`` leaves them out. ``make measure-coupling`` extracts the finished bank and top again
with their coupling capacitance kept and times both in the functional mode at SS and FF, the top flat on the
bank's netlist and parasitics. The timer has no crosstalk windows, so every coupling counts twice on late arrivals
and not at all on early ones, which bounds neighbours that switch against a wire for setup or with it for hold.
``make measure-sram`` gives the worst slack of the paths that the bank's SRAMs launch and capture, and the SRAM
derate at which each reaches zero slack, an estimate on the SRAM's typical view. The reports are in
``build/measure/coupling`` and ``build/measure/sram``.

Crosstalk with switching windows
--------------------------------

``make measure-crosstalk`` narrows the bound of ``measure-coupling`` with switching windows. It is a guard report
without a limit like the others, but ``make measure`` runs it. It times the functional mode (``bank_func.sdc``,
``gyrfalcon_func.sdc``) at SS for setup and at FF for hold in three configurations: the bank alone, the top alone
on the bank's timing views (``bank_SS.lib``, ``bank_FF.lib``), and the top flat with its eight banks.

Model
~~~~~

A coupling capacitance counts twice on a victim's late arrival and not at all on its early arrival only where its
aggressor can switch inside the victim's transition window. Elsewhere it counts once, as a grounded capacitance.

* A net's rise window in a scene runs from the earliest rise arrival at its driver to the latest rise arrival at
  any of its loads plus that load's rise slew, and its fall window likewise. Arrivals count from the launching
  clock edge. Every window is widened by 20 ps at both ends, the SDCs' setup uncertainty, which is the larger of
  their two.
* Two windows overlap where they meet modulo the period of their clock (678.2 ps for ``clk``, 4 ns for
  ``reg_clk``). A window of a period or longer overlaps every other. Where the two nets are not timed by one and the
  same clock, for example a ``reg_clk`` net beside a ``clk`` net, the clocks are unrelated and the pair always
  overlaps. So does a net that is not constant but has no arrival.
* A net held constant by the constraints (``scan_en`` under ``set_case_analysis``, the nets it drives and the tie
  cells' outputs) never switches, so its couplings count once.
* Clock nets are victims and aggressors like any other net, with the clock's own edges as their windows.
* A wire that crosses a bank pin is one net on both sides. In the flat top its windows are the union of those of
  the top net and of the bank's port net.

The analysis starts from the bound, where every pair overlaps. It takes the windows, relaxes the pairs that do not
overlap to a factor of 1, times again and takes new windows, until the worst setup slack at SS and the worst hold
slack at FF each move by less than 0.5 ps. It fails if they have not settled after six rounds. Each round's
windows come from delays that still count more coupling than the windows allow, so they are never narrower than
the windows of the final delays, and the estimate can never be kinder than the windows allow.

Method
~~~~~~

``crosstalk_timing.tcl`` loads a level in the layout tool as ``measure-coupling`` does, with both scenes, the SDC
read after the flow's hand-off parasitics (so that the ports are timed from the same register) and the SRAM
derates. ``crosstalk_parasitics.py`` reads the extraction with coupling once and stays open beside the timer. In
each round it writes, for each scene, a late SPEF in which every coupling becomes a grounded capacitance at its
node with the pair's factor (2 or 1), and an early SPEF with 0 or 1. The extraction lists each coupling in both
nets' sections, so each net gets its own side, and every net's total is recomputed. The timer reads them with
``read_spef -corner`` and ``-max`` or ``-min``, and in the flat top each bank instance gets its own pair of files
through ``-path``, since its windows are its own.

The windows come from the timer. The earliest and latest arrivals of each scene are read at each net's driver
with ``report_arrival -scene``, which also names the clocks. The stretch from the driver to the latest load and
that load's slew come from the pin properties ``arrival_max_rise``, ``arrival_max_fall``, ``slew_max_rise`` and
``slew_max_fall``, which hold the latest over both scenes, and a net is constant where
``pin_sim_logic_value`` gives 0 or 1.

The report gives, per configuration, the worst and total negative slack of the plain reading (every coupling
grounded once by the timer), of the bound and of the windows, the rounds, and the coupling share of the wire
capacitance, with each coupling counted on both of its nets as in ``measure-coupling``. It then lists the worst
victims of each check by class (crossbar bus, fill bus, SRAM pins, clock, register port, scan, other). The victims
are the nets on the 300 worst paths of the check, and for clocks the nets up the tree from the registers at their
ends, that carry at least 0.5 fF of coupling to aggressors that switch in their window. Each is listed with its
three largest aggressors and their coupled length, the parallel run on the same layer at the next track in the
routed DEF. A net is classed by the pins on it first (clock, SRAM, scan pins) and then by the names of the net,
its cells and the ends of its worst path, since most nets between registers carry names given by synthesis. The
reports are in ``build/measure/crosstalk/LEVEL``, with ``summary.txt``, ``victims_table.txt`` and the ten worst
paths of each check.

The analysis checks itself in three ways.

* Every run also times a grounded copy of the extraction from the writer, with every factor at 1, and fails if its
  worst slacks differ from the timer's plain reading by more than 0.5 ps.
* ``make measure-crosstalk-overlap`` forces every pair to overlap and fails unless each configuration then gives
  the bound within 0.5 ps. It prints the figures of ``measure-coupling`` beside it.
* The bad inputs in the next section make each check fail.

Its approximations are these. They widen windows or keep pairs overlapping, so the result stays on the safe side.

* Rise and fall windows are taken together, so an aggressor that switches in either window of a victim counts in
  both directions. Across a bank pin both sides' windows are joined into one span.
* The stretch to the latest load and its slew are those of the slow scene, which at FF makes the windows longer.
* A net on several clocks, or on arrivals without a clock such as reset paths, overlaps every neighbour.
* The top alone sees no coupling inside the banks, and neither the top nor the flat run sees any coupling between
  a top wire and a bank's wires, because each level was extracted on its own.
* A victim that a coupling slows is still timed with a grounded capacitance, so a fast aggressor's steeper edge is
  not modelled.
* A coupled length of 0 means that the pair runs at more than one track apart, for example on a clock route with
  extra spacing, and the coupling comes from the wider gap or from another layer.

Results
~~~~~~~

The figures below come from ``make measure-crosstalk`` on the layouts of run M18. Every configuration settled
after two rounds. Plain is the timer's reading of the same extraction with every coupling grounded once, and the
grounded copy from the writer gave the same figures to 0.1 ps in every run.

.. list-table:: Functional mode, setup at SS and hold at FF, ps
   :header-rows: 1

   * - Configuration and check
     - Plain WNS
     - Bound WNS
     - Windows WNS
     - Bound TNS
     - Windows TNS
   * - bank, setup
     - 18.9
     - -51.0
     - -48.8
     - -770.0
     - -622.5
   * - bank, hold
     - 4.0
     - -23.6
     - -21.3
     - -2,740.3
     - -2,165.6
   * - top on the bank's views, setup
     - 14.3
     - -41.2
     - -35.4
     - -254.0
     - -195.8
   * - top on the bank's views, hold
     - 8.7
     - -4.2
     - -4.2
     - -11.1
     - -11.1
   * - top flat, setup
     - 18.9
     - -124.0
     - -120.8
     - -14,310.1
     - -12,067.3
   * - top flat, hold
     - 4.6
     - -14.4
     - -13.4
     - -3,121.8
     - -2,381.7

Coupling is 28.7% of the wire capacitance of the bank, 31.3% of the top's and 29.2% flat. The windows relax
little. At SS the median window of a bank net is 230 ps long before the margins and 270 ps with them, and each
net has a rise and a fall window, so most neighbours meet somewhere in the 678 ps. In the bank 26,682 of the 29,077 coupled pairs still overlap at SS (7.8 of the 8.3 pF of coupling
capacitors), at the top alone 46,241 of 49,042 and flat 260,289 of 281,658. The windows take up to 6 ps off the
worst slacks and a sixth to a quarter off the negative totals, so the conclusion of the bound stands. With coupling the
layouts miss setup at SS by 49 ps in the bank and 121 ps flat, and hold at FF by 21 ps and 13 ps.

The worst setup victims are the crossbar's wires into the banks (flat, -120.8 ps, on paths from
``u_xbar.g_output[4]`` into ``u_bank4``), the link register inputs in the bank (-48.8 ps), the SRAM read data
(``rd_out`` of ``g_sram[4]`` into the link's output register, up to 22 fF of coupling, -25 ps) and flat the
fill bus from ``u_fill_bus`` into ``u_bank6`` (-75.2 ps). In hold the bank's
worst victims are the fill bus inputs (-21.3 ps, with 10.5 fF of coupling and aggressors running beside them for
18 to 23 um), and flat the ``reg_clk`` register port (-4.2 ps) and the top's clock spine (-13.4 ps). The tables
with every class are in ``victims_table.txt``. The three configurations took 4.1 minutes with 4 threads, 3.4 of
them flat.

``make measure-crosstalk-overlap`` gave the bound in every configuration after one round, to the 0.1 ps of the
report (bank -51.0 and -23.6 ps, flat -124.0 and -14.4 ps, the figures of ``measure-coupling``, and the top alone
-41.2 and -4.2 ps).

Run M19, the layouts of release 1.2, gave the figures below in ``make measure``. Every configuration again
settled after two rounds. The bank's spacing rules and crosstalk-aware repair lift it by 60 ps of setup and 19 ps
of hold with windows. The top on the bank's views reads 4.8 ps and 3.5 ps worse than M18, and flat the
crossbar's wires into ``u_bank4`` still limit setup and the top's clock root and trunk limit hold
(``runs/crosstalk.rst``).

.. list-table:: Run M19, functional mode, setup at SS and hold at FF, ps
   :header-rows: 1

   * - Configuration and check
     - Plain WNS
     - Bound WNS
     - Windows WNS
     - Windows TNS
   * - bank, setup
     - 23.9
     - 9.6
     - 11.4
     - 0.0
   * - bank, hold
     - 5.0
     - -3.1
     - -2.0
     - -2.4
   * - top on the bank's views, setup
     - 20.8
     - -40.2
     - -40.2
     - -528.8
   * - top on the bank's views, hold
     - 3.6
     - -8.3
     - -7.7
     - -22.3
   * - top flat, setup
     - 12.1
     - -115.3
     - -114.8
     - -11,124.6
   * - top flat, hold
     - 1.5
     - -15.5
     - -14.3
     - -2,435.9

Coupling is 22.2% of the wire capacitance of the bank and 22.0% flat in M19.

Bank timing views
-----------------

The top's flow and its sign-off see each bank through the bank's Liberty models (``bank_SS.lib``,
``bank_FF.lib``). ``make measure-bank-views`` compares the slack at every bank pin through these models with flat
timing of the same pin. It is a guard report without a limit, and ``make measure`` runs it.

``bank_views_check.tcl`` times the top's final netlist and SPEF in the functional mode (``gyrfalcon_func.sdc``)
twice, once with the bank's model of the corner in all eight instances and once flat, with the bank's final
netlist and its SPEF read with ``-path`` for each instance, as in the flat timing. The timer gives a pin's slack
over all scenes together, so each side and corner runs in a session of its own with one scene, and setup and hold
are both read at SS and at FF. Through the models a pin's figure is the slack at the model's pin. Flat, the bank
pin is hierarchical and has no timing node, so its figure is the worst slack at the leaf loads on its far side,
which are the bank's cells behind an input and the top's cells behind an output.

``MEASURE_BANK_VIEW_PINS`` names the pins, by default ``xbi_*``, ``xbo_*``, ``fill_*``, ``rst_n``, ``scan_in*``
and ``scan_out*``, which makes 297 pins in each bank. Flat, the SDC counts the top's port budgets from the top's
own reference register (see Flat timing), so the scan pins, whose paths start or end at the top's scan ports, are
compared on the same budgets both ways. ``bank_id`` is tied at the top and carries no path. The report
``build/measure/bank_views/bank_views.txt`` lists each pin's slack both ways and the difference, the models'
slack less the flat one, so a positive difference means that the models are optimistic. It gives the range by
class (crossbar inputs, crossbar outputs, fill inputs, the two stop signals and ``rst_n``) and the largest
difference by bank and class. A run fails when a file is missing, a pattern matches no pin, a pin has no path on
either side, or a line of figures cannot be read.

On the layouts of run M19 the models are optimistic at every input pin and agree with flat timing at the outputs
to within 2 ps. The run took 26 seconds with 4 threads.

.. list-table:: Run M19, the models' slack less flat slack, ps
   :header-rows: 1

   * - Pins
     - Setup (SS)
     - Hold (SS)
     - Setup (FF)
     - Hold (FF)
   * - ``xbi_*`` inputs, 568
     - +19.6 to +25.2
     - +18.8 to +21.2
     - +11.4 to +15.0
     - +10.9 to +12.6
   * - ``fill_*``, 1,136
     - +15.6 to +19.9
     - +17.5 to +21.1
     - +9.2 to +12.3
     - +10.5 to +12.4
   * - ``xbo_stop``, 8
     - +24.0 to +24.4
     - +18.7 to +19.1
     - +14.1 to +14.3
     - +10.9 to +11.1
   * - ``rst_n``, 8
     - +23.8 to +24.1
     - +19.1 to +19.4
     - +13.6 to +13.8
     - +11.4 to +11.6
   * - ``xbo_*`` outputs, 568
     - -2.0 to -0.4
     - -0.3 to +1.1
     - -1.0 to +0.4
     - -0.8 to +0.4
   * - ``xbi_stop``, 8
     - -1.9 to -0.5
     - -0.1 to +0.7
     - -0.9 to -0.3
     - -0.1 to +0.4

The cause lies in the models' check arcs. An input's setup and hold arcs hold the bank's own path from the pin to
its register and the bank's clock tree up to that register, at their nominal delays. The top's derates of 0.95
and 1.05 apply to delay arcs, such as an output's clock-to-output arc, but not to setup and hold arcs, so that
part of an input path misses the 5% on-chip variation on both sides. On ``u_bank1/xbi_data[5]`` at SS, for
example, the path inside the bank takes 214.7 ps and the bank's clock tree 243.9 ps, and 5% of the two is the
22.9 ps by which the models' setup slack (202.1 ps) exceeds the flat one (179.2 ps). The worst flat slacks at
these inputs, 46.7 ps of setup at SS and 74.5 ps of hold at FF, cover the difference.

Failing inputs
--------------

Each check has been seen to fail on a bad input kept in ``tests/cases``, and a target shows it again.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``measure-latency-bad``
     - ``latency_slow_station.sv``, a relay station that holds each word one cycle longer
     - 15 and 16 cycles, FAIL
   * - ``measure-xcheck-bad``
     - ``xcheck_reset_release.sv``, a spine release delay without its reset
     - 7,601 unknown samples, FAIL
   * - ``measure-vt-bad``
     - ``vt_mix_slvt.v``, 4 of 7 cells in SLVT
     - 57.1%, FAIL
   * - ``measure-flat-bad``
     - ``flat_fast_clock.sdc``, the core clock at 300 ps
     - setup WNS -357.3 ps at SS and -222.6 ps at FF, FAIL (M19 rebuilt, -421 ps before the top's own reference)
   * - ``measure-flat-slow-hold-bad``
     - ``flat_slow_hold.sdc``, the SS cells' early data delays halved
     - hold WNS -27.4 ps at SS, +3.6 ps at FF, setup +20.8 ps at SS, FAIL on hold at SS alone (M19 rebuilt)
   * - ``measure-idle-bad``
     - ``idle_gate_open.sv``, a bank root clock gate that never closes
     - drained idle and stalled fill both 26.0% of full load (94.0 of 361.3 mW), FAIL
   * - ``measure-idle-top-bad``
     - ``working_gate_open.sv``, the refine engine's working page gate held open
     - 4.1% of full load (14.8 of 361.5 mW) in both windows, which passes, but 371 of 372 gates closed, the
       working page gate open, FAIL
   * - ``measure-idle-gate-bad``
     - ``bank_root_gate_open.v``, clock gate cell models whose bank root gates never close, with
       ``MEASURE_GATE_CYCLES=64``
     - recorded drained idle and stalled fill both 121.4 mW, 56.8% of the first 64 cycles of full load, FAIL
   * - ``measure-idle-edges-bad``
     - ``latency_slow_station.sv`` in the RTL, whose last grid ends 144 cycles later than the netlists', with
       ``MEASURE_GATE_CYCLES=64``
     - window edge ``full_end`` at cycle 22,920 in a netlist run, 23,064 in the RTL run, FAIL
   * - ``measure-idle-gate-top-bad``
     - ``working_gate_open.v``, clock gate cell models that hold the same gate open, with
       ``MEASURE_GATE_CYCLES=64``
     - recorded drained idle 14.8 mW, 8.3% of the first 64 cycles of full load, which passes, but 371 of 372
       gates closed in both windows, the working page gate open, FAIL
   * - ``measure-scan-bad``
     - ``scan_enable_tied.v``, a bank netlist with one scan enable tied low
     - 68 mismatches on chain 2, FAIL
   * - ``measure-coupling-bad``
     - the flow's hand-off SPEF of the bank in place of the one with coupling
     - no coupling capacitance, FAIL
   * - ``measure-crosstalk-bad``
     - the flow's hand-off SPEF of the bank in place of the one with coupling
     - no coupling capacitance, FAIL
   * - ``measure-crosstalk-ground-bad``
     - the bank with the writer's grounded copy at twice every coupling
     - setup WNS of the grounded copy -22.1 ps against 18.9 ps plain, FAIL
   * - ``measure-crosstalk-overlap-bad``
     - the bank with the windows in use, compared with the bound as ``measure-crosstalk-overlap`` does
     - setup WNS -48.8 ps against the bound's -51.0 ps, FAIL
   * - ``measure-sram-bad``
     - ``sram_inputs_untimed.sdc``, the bank's constraints with a false path to every SRAM input
     - no SRAM-captured path, FAIL
   * - ``measure-bank-views-bad``
     - the pins ``xbi_*`` and ``bank_id*``, which the top ties
     - no path through the models at 48 checks of ``bank_id``, FAIL
   * - ``measure-noise-bad``
     - ``noise_clock_coupled.v``, ``.spef`` and ``.sdc``, a small bank whose clock net beside a data input has
       3.0 fF of coupling against 1.2 fF to ground
     - ratio 0.615 on the clock net ``clock_leaf``, FAIL
   * - ``measure-liberty-bad``
     - ``gyrfalcon_SS_plain.lib`` and ``gyrfalcon_FF_plain.lib``, the models as the timer writes them, whose reset
       arcs count from the clock pin
     - ``rst_n`` setup -527.1 ps at SS and -317.4 ps at FF, ``reg_rst_n`` -136.2 and -84.7 ps, FAIL

``measure-idle-bad`` and the two top cases ran on the layouts of run M18 with the scripts of commit cb12e94,
the other two idle-power bad inputs on the layouts of run M17 (commit 3048eca) with the scripts of commit
b142da4. With the top gated, a single gate held open moves the ratio too little to fail it, so the measurements
also fail when any gate's output moves in an idle window. In release 1.0 ``measure-idle-gate`` failed on the
good netlists too, since the recorded ratio missed the limit, so the verdict of ``measure-idle-gate-bad`` alone
showed nothing. Its figures did: the recorded idle power of the banks rose from 7.6 to 89.7 mW, as it does in the
RTL with ``idle_gate_open.sv``, while the good netlists read 39.3 mW and 19.5% over the same 64 cycles.

The noise screen fails on the layouts of run M18 as well, so its bad input shows by its figure. The clock net of
the small bank reads 0.615, where no clock net of run M18 goes above 0.337.

Every check also fails when its input files are missing.

What has been run
-----------------

The last run of ``make measure`` is that of run M24 (commit cccf27c), whose top is M23's laid out anew on commit
1724fa8 and taken through the ECO stage again, and whose bank is M20's. ``make measure-coupling`` extracted the
new layout with coupling first, then ``make measure`` ran whole, and ``make measure-noise`` after it on that
extraction; ``make handoff`` ran ``make measure-liberty`` on the same layouts. On M23, before the ECO stage ran
again, ``make measure`` had stopped at flat timing (setup -4.5 ps at SS). ``make measure-coupling measure-sram``
ran on the layouts of commit d028023 (run M15), whose record is ``runs/timing_guards.rst``, and ``make
measure-coupling`` again on M18 and M19 (``runs/crosstalk.rst``). The bank read latency and the control outputs
are measured on the RTL. The final netlists carry them only through the equivalence checks of each level. The
record of M23 and M24 is ``runs/reg_port_reset.rst``.

.. list-table::
   :header-rows: 1

   * - Check
     - M24
   * - bank read latency, on the RTL, ``single`` and ``edges``
     - 7 cycles in every bank, farthest banks 3 and 7, PASS
   * - control outputs after reset, on the RTL, seeds 1 to 3
     - 0 unknown in 8,260 to 8,360 samples a seed, PASS
   * - Vt mix
     - bank 3.0% and top 0.0% SLVT (21 cells), PASS
   * - scan shift
     - bank 5 chains of up to 1,836 flops, top 49 chains of 97 to 1,836 flops, 0 mismatches, PASS
   * - flat timing
     - setup WNS +15.1 ps at SS and +152.5 ps at FF, hold WNS +16.3 ps at SS and +4.0 ps at FF, both modes,
       5,038 hold buffers at the top, PASS
   * - crosstalk with switching windows, setup at SS and hold at FF
     - bank +11.4 and -2.0 ps, top on the bank's views -48.5 and -3.7 ps, flat -103.0 and -3.7 ps, REPORTED
   * - bank timing views, ``make measure-bank-views``
     - the models' slack less flat slack -2.2 to +24.9 ps on setup and -0.8 to +21.5 ps on hold, optimistic at
       every crossbar and fill input, REPORTED
   * - noise screen, ``make measure-noise``
     - bank 0 of 732 nets and top 7 of 2,670 above a third, worst 0.183 and 0.529, FAIL
   * - Liberty models, ``make measure-liberty``
     - within 1.2 ps of flat timing on setup and 0.6 ps on hold on 91 ports, PASS (run by ``make handoff``)
   * - idle power, propagated
     - drained idle and stalled fill 3.6% of full load (13.8 of 384.5 mW), PASS, an estimate
   * - idle power, recorded
     - drained idle and stalled fill 7.2% of full load (13.8 of 192.1 mW), PASS, every gate closed, an estimate

Across the bank edge the flat run of M24 found setup slack of 36.5 ps into the banks and 79.2 ps out of them at
SS, and hold slack of 73.6 ps and 48.8 ps at FF. Flat setup is limited by the top's input paths from
``pred_ready`` into the egress (+15.1 ps at SS), and flat hold by a path inside the refine engine's estimator
(+4.0 ps at FF), ahead of the banks' own paths into their link input registers (+5.0 ps). With coupling, the crossbar's link from the switch to bank 3 limits setup (-103.0 ps
flat) and fill bus nets limit hold (-3.7 ps). The top's noise screen fails on four scan enable branches (worst
0.529), on one buffered net each of ``rst_n`` and ``reg_rst_n`` to the reset synchronizers (0.433 and 0.441) and
on one gated clock leaf (0.364).

Flow checks
-----------

``scripts/check_flow.py`` reads the reports and logs that the layout flow leaves in ``build/LEVEL`` and fails on
the faults below. CI runs it on both levels after the flow, with ``make check-flow-bank`` and
``make check-flow-gyrfalcon`` (``scripts/check_flow.mk``), through the finishing stage unless
``CHECK_FLOW_STAGE`` names an earlier one. A missing log or report fails it, as does a line that it cannot
read among those it looks for, an error of any step, or a header line of a stage report that it does not know.

.. list-table::
   :header-rows: 1

   * - Item
     - Fails on
     - Read from
   * - ``macros``
     - a macro outside the core, two macros that overlap, or placed macros whose area differs from the
       placement report's block area
     - floorplan log, placement report
   * - ``placement``
     - a failed ``check_placement`` in any stage
     - stage logs
   * - ``supply``
     - a supply net (``VDD``, ``VSS``) without a passed ``check_power_grid``, or an unconnected instance
     - log of the last stage
   * - ``routing``
     - a net of two or more pins without wire, or a line ``wiring faults N`` with N above 0 (or no such line)
     - DEF and log of the last stage
   * - ``drc``
     - a router DRC violation
     - ``finish/drc.rpt``, or the router's last count in the log of an earlier last stage
   * - ``setup``, ``hold``
     - negative worst slack at the slow or the fast corner
     - report of the last stage

Only ``drc``, ``setup`` and ``hold`` can be listed in ``signoff/pending`` instead of failing. Our own rows
are keyed ``flow-LEVEL-ITEM`` without a colon, for example ``flow-bank-setup``, so the sign-off command takes
them as the project's own. A slack row of the sign-off command covers the flow's figure too:
``bank:slack:setup/func/slow`` for setup and ``bank:slack:hold/func/fast`` for hold, with ``*`` allowed as in
its own keys. Listed items print as PENDING. A ``flow-LEVEL`` row under which nothing fails makes the check
fail, so that it is removed. ``make check-flow-case`` runs the script on ``tests/cases/flow_faults``, a small
bank with one fault of each kind and one such stale row, and passes only if the script fails and reports every
line of its ``expected.txt``.
