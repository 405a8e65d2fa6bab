Integration notes
=================

Gyrfalcon-CHP reaches the chip as one hard macro, ``gyrfalcon``, 406.08 x 419.04 um, which the chip places three
times, once per sector. Inside it, eight copies of the hardened partition ``bank`` (92.664 x 181.44 um) sit in two
rows around the spine, and each bank holds eight ``fakeram_256x64`` SRAMs. The ports and their protocol are
specified in :doc:`interface`. The figures below come from layout run M24 (commit cccf27c), whose sign-off passed
at both levels, unless they name another source. M24 laid out the top anew, and its bank is that of run M20 (the
settings of commit 2bf53ea), so the bank's figures are M20's. Where a figure still comes from an earlier run, it
says so.

Views
-----

``make handoff`` builds both levels and gathers their views in ``build/handoff/``. A manifest there names each
file and the run that made it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Contents
   * - ``bank/``
     - ``bank.lef``
     - abstract, supply pins on M6, M1 to M6 obstructed so that the top crosses a bank on M7 alone
   * - ``bank/``
     - ``bank_SS.lib``, ``bank_TT.lib``, ``bank_FF.lib``
     - timing model of one corner each
   * - ``bank/``
     - ``bank.gds``, ``bank.v``, ``bank.spef``, ``bank_coupled.spef``
     - layout, netlist and parasitics
   * - ``bank/``
     - ``bank_func.sdc``, ``bank_shift.sdc``
     - constraints of the two modes
   * - ``bank/``
     - ``bank_port_budgets.txt``, ``bank_SS_port_latency.txt``, ``bank_TT_port_latency.txt``,
       ``bank_FF_port_latency.txt``
     - budgets of the bank ports and the mean clock latency of the port registers at each corner
   * - ``gyrfalcon/``
     - ``gyrfalcon.gds``
     - layout with the eight banks' GDS merged in
   * - ``gyrfalcon/``
     - ``gyrfalcon.lef``
     - abstract, supply pins on M9
   * - ``gyrfalcon/``
     - ``gyrfalcon_SS.lib``, ``gyrfalcon_TT.lib``, ``gyrfalcon_FF.lib``
     - timing model of one corner each
   * - ``gyrfalcon/``
     - ``liberty_check.txt``
     - the model's port paths against flat timing of the same paths
   * - ``gyrfalcon/``
     - ``gyrfalcon.v``, ``gyrfalcon.spef``, ``gyrfalcon_coupled.spef``
     - netlist and parasitics of the top alone
   * - ``gyrfalcon/``
     - ``gyrfalcon_func.sdc``, ``gyrfalcon_shift.sdc``
     - constraints of the two modes
   * - ``reports/``
     - ``flat_summary.txt``, ``flat_func_SS.txt`` and the other three, ``bank_read_latency.txt``,
       ``idle_power*.txt``, ``vt_mix.txt``, ``scan_chains_bank.txt``, ``scan_chains_gyrfalcon.txt``,
       ``crosstalk_bank.txt``, ``crosstalk_top.txt``, ``crosstalk_flat.txt``, ``noise_bank.txt``,
       ``noise_gyrfalcon.txt``
     - flat timing of both levels at SS and FF in both modes, bank read latency, idle power, Vt mix, scan chains,
       crosstalk with switching windows and the noise screen
   * - ``pins/``
     - ``srs_pin_order.txt``, ``pred_pin_order.txt``, ``gyrfalcon_pin_order.txt``
     - ``srs_`` pin order on the west edge, ``pred_`` pin order on the east edge, every pin with its layer and
       position

Each netlist is one gate-level module and includes the fill, decap and tap cells. ``gyrfalcon.v`` instantiates
``bank`` eight times and takes that module from ``bank.v``. Each SPEF comes from a single extraction with the
kit's rules, holds ground capacitance only, and serves all three corners. Timing across both levels therefore reads
both netlists and both SPEF files, the bank's once per instance, as the flat timing reports do.

A Liberty model is written in a session of its own for each corner. The session loads that corner's libraries,
the finished database and its SPEF, propagates the clocks and reads the functional SDC without
``set_driving_cell``, because a driver on ``clk`` would be counted into every arc. It also drops the derates, since
the level above derates the model's arcs as it does its own cells. The model keeps the clock tree path and with it
the insertion delay of its corner. The LEF abstract is written in the SS session.

A Liberty model holds timing arcs and no exceptions, so the top's models carry those of the functional SDC as
below.

.. list-table::
   :header-rows: 1

   * - Exception in the functional SDC
     - In the top's models
   * - ``set_max_delay`` of one ``clk`` period with ``-ignore_clock_latency`` and ``set_false_path -hold``
       between ``reg_clk`` and ``clk``, both ways
     - nothing to carry, because no port path crosses between the clocks. Every ``reg_`` pin has arcs to
       ``reg_clk`` alone, every stream pin to ``clk`` alone and each scan pin to its chain's clock. The crossings
       lie inside the macro.
   * - ``set_false_path -hold`` from ``rst_n`` and ``reg_rst_n``
     - no removal arc on either pin
   * - ``set_max_delay`` with ``-ignore_clock_latency`` from ``rst_n`` (678.168 ps) and from ``reg_rst_n``
       (4,000 ps)
     - a recovery arc (``setup_rising``, rising edge) to ``clk`` or ``reg_clk`` that holds the macro's share of the
       bound: the reset's delay to its synchronizers and their recovery time, without clock latency

The timer writes a recovery arc as it writes a setup arc, from the clock pin, and so credits the reset with the
insertion delay behind that pin. Under a bound that ignores clock latency there is no such credit, and the timer's
own arc for ``rst_n`` at SS reads -281.5 ps where the macro needs 216.0 ps. The top's views step therefore writes
a second model with ideal clocks, at the clock slew of each reset's worst synchronizer, and takes the tables of
the two reset pins from it. Every other arc is the timer's own, and the timer's model stays beside the result as
``gyrfalcon_SS_plain.lib`` (and TT, FF) in ``build/gyrfalcon/views/``, outside the hand-off. The falling edge
asserts the resets through the synchronizers' asynchronous clear and has no arc. The share at a sharp edge on
both pins is:

.. list-table::
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``rst_n``
     - 216.0 ps
     - 158.5 ps
     - 126.5 ps
   * - ``reg_rst_n``
     - 132.0 ps
     - 93.6 ps
     - 72.1 ps

A timer reads these arcs as recovery checks against the clock edge at the pin, since Liberty cannot mark an arc
as a bound. The chip's SDC must therefore carry the two bounds itself, for each instance of the macro
(``u_gyrfalcon`` here)::

    set_max_delay 678.168 -ignore_clock_latency -to [get_pins u_gyrfalcon/rst_n]
    set_max_delay 4000 -ignore_clock_latency -to [get_pins u_gyrfalcon/reg_rst_n]

The timer then subtracts the model's share from the bound on the rising edge, so that the chip's reset path to
the pin and the share inside together stay within one period of the pin's clock. That is the macro's own bound
with the chip's wiring counted in. Without these lines a reset from an unclocked source is not timed, and one
launched by a register is timed as a synchronous recovery check. No hold line is needed, because the models have
no removal arcs.

``liberty_check.txt`` compares the top's models with flat timing of both levels at SS and FF on 91 ports: ten
stream ports (``srs_valid``, ``srs_last``, ``srs_data[0]``, ``srs_data[127]``, ``srs_ready``, ``pred_ready``,
``pred_valid``, ``pred_last``, ``pred_data[0]``, ``pred_data[127]``), all 79 pins of the register port and both
resets. Its constraints carry the functional SDC's exceptions between the clocks and on the resets, so an arc
that misses one of them shows as a difference. On the layouts of run M24 the models lie within 1.2 ps of flat
timing on setup and 0.6 ps on hold. The timer's own models, without the recovery arcs, missed the reset bounds
by 527.1 ps at SS on the layouts of run M19.
:doc:`measurements` describes the check. The scan pins are not compared.

The bank's models are compared with flat timing in the same way, at the 297 crossbar, fill, reset and scan data
pins of each bank (``make measure-bank-views``, :doc:`measurements`), with the top's netlist, SPEF and functional
SDC on both sides and the top's own reference for its ports. On the layouts of run M24 they agree with flat
timing at the bank outputs to within 2.2 ps. At every crossbar and fill input they are optimistic, by 15.5 to
24.9 ps on setup and 17.5 to 21.5 ps on hold at SS, and by 9.2 to 14.9 ps and 10.5 to 12.6 ps at FF. An input's
setup and hold arcs hold the bank's own path from the pin to its register
and the bank's clock tree, and the top's derates apply to the models' delay arcs but not to these checks, so that
part of the path goes without the 5% on-chip variation. Timing of the top on the bank's models therefore
overstates the slack into the banks by up to 25 ps. Flat timing of M24 still has 36.5 ps of setup slack at SS
and 73.6 ps of hold slack at FF across the bank edge into the banks. Anyone who times
the top on the bank's models should time the paths into the banks flat as well, or keep that margin, since a
derate on the checks alone cannot restore it.

The SDC files are in ps and fF. Each one sources the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which
counts a port budget from the mean clock arrival at the level's registers. A chip team that times without that
command can replace each such delay with the same budget plus the level's mean clock arrival, which is given for
the top under Clock.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup, in the layout and in sign-off
   * - TT
     - 0.70 V
     - 25 C
     - power, idle power and static IR drop
   * - FF
     - 0.77 V
     - 0 C
     - hold, in the layout and in sign-off

These are the nominal conditions of the kit's libraries, and the bank's models repeat them in their headers.
Sign-off checks setup and hold at all three corners. In the functional mode ``clk`` has a period of 678.168 ps
and ``reg_clk`` 4 ns. In the shift mode both run at 5 ns. Both modes take 20 ps of setup uncertainty, 8 ps of
hold uncertainty and 5% on-chip variation (derates of 0.95 and 1.05). The limits are in
``signoff/bank.limits.toml`` and ``signoff/gyrfalcon.limits.toml``, the derates in ``constraints/``.

Pins
----

The SRS stream enters on the west edge and the prediction leaves on the east edge, both on M4 and level with the
spine. Each edge holds its 131 pins in bit order from the south, ``srs_data[0]`` (or ``pred_data[0]``) lowest,
one pin every 0.384 or 0.432 um on the M4 tracks, followed by valid, last and ready. Both edges use the same
heights, so each bus runs straight to its neighbour without a crossing. The clocks, resets, register port and
scan pins are on M7 along the north edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Position (um from the macro's lower left corner)
   * - ``srs_data[0]`` to ``srs_data[127]``
     - west, M4
     - x = 0.042, y = 183.516 to 234.300
   * - ``srs_valid``, ``srs_last``, ``srs_ready``
     - west, M4
     - x = 0.042, y = 234.732, 235.116, 235.500
   * - ``pred_data[0]`` to ``pred_data[127]``
     - east, M4
     - x = 406.038, y = 183.516 to 234.300
   * - ``pred_valid``, ``pred_last``, ``pred_ready``
     - east, M4
     - x = 406.038, y = 234.732, 235.116, 235.500
   * - ``clk``, ``reg_clk``
     - north, M7
     - y = 419.005, x = 203.152 and 198.352
   * - ``rst_n``, ``reg_rst_n``
     - north, M7
     - y = 419.005, x = 215.888 and 203.728
   * - ``reg_`` port (79 pins) and ``scan_en``
     - north, M7
     - y = 419.005, x = 195.536 to 206.288
   * - ``scan_in`` and ``scan_out`` of banks p and p + 4
     - north, M7
     - above the column of those two banks
   * - ``scan_in`` and ``scan_out`` of the top's chains
     - north, M7
     - between and beside the bank columns

``pins/`` in the hand-off holds the two stream orders and the table of all 444 signal pins, which the finish stage
writes from the final layout (``build/gyrfalcon/finish/pin_order.txt``). The pin placer orders the register
port, ``reg_clk``, ``reg_rst_n``, ``scan_en`` and some scan pins within their stretch of the north edge anew in
each layout, so the chip's wiring to that edge must follow the table of M24.

The constraints take each input as driven by a ``BUFx2_ASAP7_75t_L`` and each output as loaded with 5 fF. The
budgets below are the share of a path that lies outside the macro, counted from the mean clock arrival at the
top's registers. The functional mode's worst setup path at SS in the sign-off of M24 starts at ``pred_ready`` and
has 21.3 ps of slack, so that budget has little room on the inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the macro, max and min (functional mode)
   * - ``srs_valid``, ``srs_last``, ``srs_data``, ``srs_ready``
     - ``clk``
     - 270 ps, 0 ps
   * - ``pred_valid``, ``pred_last``, ``pred_data``, ``pred_ready``
     - ``clk``
     - 340 ps, 0 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1.8 ns, 0 ns
   * - ``scan_in``, ``scan_out``, bits 0 to 47
     - ``clk``
     - 203 ps (0.3 of the period), 0 ps
   * - ``scan_in``, ``scan_out``, bit 48
     - ``reg_clk``
     - 1.8 ns, 0 ns

The constraints bound ``rst_n`` at one ``clk`` period and ``reg_rst_n`` at one ``reg_clk`` period, from the pin
to the synchronizers, and the chip's SDC must carry both bounds (section Views).

Clock
-----

``clk`` enters at the north edge above the centre channel, between bank columns 1 and 2. A trunk of buffers runs
down the channel to the spine centre. From there an H along the spine drives the eight bank clock pins, and the
tap of the top's own registers hangs beside the root. The tap drives 154 clock gates, each with a tree of its
own: the RTL's 76 gates, 67 clones that split the gates of more than 96 registers by region, and 11 clones that
take the registers behind the top's ports off their gate. One buffer drives the 562 free registers and another
the 139 free registers behind the ports. Delay buffers ahead of the early branches line the branches up with
each other. A delay ahead of the tap, or else ahead of the H, lines the top's registers up with the banks' port
registers, and it stays only where it brings them closer. In M24, whose clock tree is M23's, no delay buffer
stands ahead of the tap or the H. At the clock tree stage the top's registers lay 16.1 ps behind the banks' port
registers at SS and 11.9 ps ahead of them at FF, and the 412 registers behind the ports 1.2 ps ahead of the top's
mean at SS and 3.6 ps behind it at FF. The trunk and the
root net keep a free track on each side on M4 to M7. ``reg_clk`` enters beside ``clk`` and has a small tree of
its own. It is asynchronous to ``clk`` and needs no balance with it.

The bank clock pins and the free branches are never gated, so a bank sees its clock whatever the top's gates
do. On the finished top of M24 with its extracted wires and without derates, the clock arrives as below
(``gyrfalcon_SS_arrivals.txt`` and the others, written with the top's views). Only the top's own gates and the
registers behind them depend on the gating.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival from the clock's port (spread)
     - SS
     - TT
     - FF
   * - the eight bank clock pins
     - 219.5 ps (217.4 to 221.7)
     - 167.4 ps (165.7 to 169.3)
     - 138.3 ps (136.8 to 140.0)
   * - the top's 154 clock gates
     - 433.6 ps (359.9 to 484.6)
     - 321.8 ps (271.1 to 363.4)
     - 257.7 ps (220.6 to 293.5)
   * - the top's 11,079 gated registers
     - 509.8 ps (490.7 to 528.4)
     - 377.6 ps (365.0 to 391.3)
     - 301.8 ps (290.2 to 315.2)
   * - the top's 701 free registers
     - 495.8 ps (493.0 to 499.6)
     - 366.8 ps (362.9 to 372.0)
     - 294.1 ps (288.9 to 299.9)
   * - ``reg_clk`` at the register port's 99 registers
     - 143.3 ps (142.1 to 144.3)
     - 108.8 ps (107.7 to 109.6)
     - 89.3 ps (88.3 to 90.2)

The constraints define both clocks at their ports with no source latency, and the port budgets count from the
mean clock arrival at the top's own registers, at every corner and in every analysis of ours: the top's
sign-off, flat timing, the crosstalk analysis and the Liberty models (the budgets document gives the reason).
The chip's tree should therefore bring ``clk`` to the macro's pin earlier than to the registers of the
estimator and the precoder by that arrival (509.0 ps at SS over all 11,780 top registers), which is to say it
should balance the pin as a sink with this insertion delay. The same holds for ``reg_clk`` and the register
host. The top's Liberty models carry these delays in their clock tree paths. With the constraints' BUFx2
driver on ``clk``, as in the sign-off and flat timing, the mean reads about 13 ps later at SS (521.8 ps flat on
M24). The arrivals change with each layout of the top, so a chip tree, for ``clk`` and for ``reg_clk``, is
balanced to the figures of the layout that it receives.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival behind the pin
     - SS
     - TT
     - FF
   * - ``clk`` at the top's registers
     - 509.0 ps
     - 377.0 ps
     - 301.3 ps
   * - ``reg_clk`` at the register port
     - 143.3 ps
     - 108.8 ps
     - 89.3 ps
   * - ``clk`` at a bank's port registers, behind the bank's own pin
     - 240.8 ps
     - 180.5 ps
     - 146.2 ps

The top's figures are from its views of M24, without derates. The bank's are the mean over its port
registers, written with its views (``bank_SS_port_latency.txt`` and the others), and the top's clock stage reads
them to line its registers up. ``bank_SS_latency.txt`` and the others give the whole bank tree's span.

Every bank port is registered, and the top keeps a station register beside each bank pin. The bank's constraints
give the outside of each path the budgets below, counted from the mean clock arrival at the bank's registers.
:doc:`budgets` derives them.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Direction
     - Outside the bank, functional mode
     - Outside the bank, shift mode
   * - ``fill_*``, ``xbi_valid``, ``xbi_data``, ``xbi_src``, ``xbi_kind``, ``xbo_stop``, ``rst_n``, ``bank_id``
     - in
     - 300 ps, 0 ps
     - 1,000 ps, 0 ps
   * - ``xbo_valid``, ``xbo_data``, ``xbo_dest``, ``xbo_kind``, ``xbi_stop``
     - out
     - 300 ps, 0 ps
     - 1,000 ps, 0 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 300 ps, 0 ps
     - 1,000 ps, 0 ps

``scan_en`` is held by case analysis in both modes and has no budget.

Resets
------

Both resets are active low. Each is asserted asynchronously and released through a two-stage synchronizer in its
own domain. The chip can therefore drive them from any source and release them at any time, in either order. The
flops behind the synchronizers have synchronous resets or none, and the clocks must run while a reset is asserted.

When ``rst_n`` falls, ``srs_ready`` and ``pred_valid`` drop at once through synchronizers of their own at the west
and east ports. The core reset then fans out through registers on ``clk``, as :doc:`top` lists. The deepest flops,
in banks 0, 3, 4 and 7, take the reset at the fourth rising edge of ``clk`` after the fall. When ``rst_n`` rises,
the banks leave reset first, and the spine units run from the ninth rising edge on. ``srs_ready`` then stays 0 until
``CONTROL.enable`` is written. A register access made after the second rising edge of ``reg_clk`` after ``rst_n``
fell, while the core is in reset, waits and is carried out afterwards. One made before that edge may instead end
with ``reg_ack`` and ``reg_rdata`` 0, and is then not carried out.

When ``reg_rst_n`` falls, ``reg_ack`` drops at once and the register port takes the reset at the next rising edge
of ``reg_clk``. After the release it takes a new access only once it has seen ``reg_req`` low. :doc:`interface`
gives the outcome of an access that meets either reset.

At power-up, hold both resets low for at least 24 ``clk`` cycles and four ``reg_clk`` cycles with both clocks
running. That is what the four-state check applies (``make measure-xcheck``), and no control output is then
unknown. Then release the resets, set ``PATHS`` and ``TARGET_SLOT`` if their reset values do not suit, and set
``CONTROL.enable``.

Scan
----

There are 49 chains, each on one clock, stitched by location after placement, and at the top each clock gate's
branch in a run of its own. The scan flops are SDFH cells, whose only output is QN, and a chain of odd length
therefore inverts. The table comes from tracing the M24 netlists with ``scripts/measure/scan_chains.py``, the
tracer that ``make measure-scan`` runs. The top's chains can change with each layout of the top, so patterns are
made from the netlists of the layout that the chip receives.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops a chain
     - Inverts
   * - 5p to 5p + 3, bank p (p = 0 to 7)
     - ``clk``
     - 1,836
     - no
   * - 5p + 4, bank p
     - ``clk``
     - 1,833
     - yes
   * - 40 to 46, top
     - ``clk``
     - 1,472
     - no
   * - 47, top
     - ``clk``
     - 1,470
     - no
   * - 48, top
     - ``reg_clk``
     - 97
     - yes

That makes 85,287 flops. The shift mode (``constraints/gyrfalcon_shift.sdc``) sets the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Shift mode
   * - ``clk``, ``reg_clk``
     - 5 ns each, asynchronous to each other, paths between them bounded at one period
   * - ``scan_en``
     - 1
   * - ``rst_n``, ``reg_rst_n``
     - held at 1, because the reset synchronizers are on no chain
   * - all data ports, scan ports included
     - 1,000 ps max and 0 ps min outside the macro, from the mean arrival of the port's clock (``reg_clk`` for bit
       48 and the register port)
   * - uncertainty and derates
     - as in the functional mode

The bank's shift mode is the same at 5 ns with 1,000 ps on all ports. In the functional mode ``scan_en`` is held
at 0. There is no separate capture mode. Capture at speed is timed only as the functional mode.

Power
-----

The macro has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins are its M9 straps, 40 a rail, 2 um wide
and running the full height of the macro in groups of five on a 50 um pitch, with each VSS group 25 um west of a VDD
group. Below them lie a dense M8 mesh of 2 um straps and M7 straps that drop onto the banks' M6 supply pins (34 a rail
in each bank). Each bank has M1 and M2 rails, M5 and M6 straps, and M5 straps over its SRAMs that reach their M4
rails. The macro routes signals up to M7 and keeps M8 and M9 for power, so it leaves no layer free for chip signals
across it. The static drop limit of 3% is shared, 1% in each bank and 2% at the top, because their drops add.

The drop analysis feeds each rail at 64 bumps on a 50 um grid, given by ``signoff/gyrfalcon_bumps.toml``. Each
bump counts as 15 points, at its centre and 6 um either side on each of the five straps below it, so 960 points a
rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
     - Bumps
   * - VDD
     - 43.24 + 50k, k = 0 to 7
     - 25 + 50j, j = 0 to 7
     - 64
   * - VSS
     - 18.24 + 50k, k = 0 to 7
     - 50 + 50j, j = 0 to 7
     - 64

``scripts/bump_map.py`` writes the file from the M9 straps of the top's finished DEF, and run again on M17's DEF it
gives the committed file unchanged. The grid is our assumption and not the chip's bump plan. Chip integration must
confirm that its bumps land on these points in each of the three placements, or rerun the drop analysis with its
own list.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Power in the analysis (TT)
   * - ``bank``
     - 1%
     - 0.43% (2.98 mV)
     - 0.42% (2.93 mV)
     - 72.6 mW
   * - ``gyrfalcon``
     - 2%
     - 1.23% (8.60 mV)
     - 1.37% (9.61 mV)
     - 593.0 mW, each bank at 72.6 mW

The figures are static drops from the sign-off of each level in run M24, with the power of the bench's
workload run, and they are estimates because each SRAM counts at 3 mW (see below). The bank's layout is
M20's. The bank is fed at its M6 pins and the top at the bump points. Added together, the worst drops stay under 1.8%.

What the views leave out
------------------------

The SRAM macro ``fakeram_256x64`` has no layout. Its cells are empty in ``bank.gds`` and ``gyrfalcon.gds``, and
sign-off takes it as a black box drawn as its LEF pins. The DRC and LVS figures therefore cover only what surrounds
the SRAMs. The kit has no LVS deck either. LVS traced the metal and vias to the cells' pins and extracted no
device. The DRC deck ran on a sample of windows, 38 of 190 in the bank and 345 of 1,722 at the top.

The SRAM's timing view is typical only (0.7 V, 25 C) and is used at every corner. The constraints derate its delays by
10%, twice the cells' 5%, and the figures that rest on it are estimates. That covers each path to or from an SRAM,
in the banks' own sign-off and in the flat timing, but not the bank models' port arcs, since each bank port is
registered.

The SRAM has no power model apart from a clock pin energy in its timing view. The sign-off configuration sets
3 mW for each active SRAM (``power.macro_mw`` in ``signoff/bank.limits.toml``), so the power and drop figures are
estimates.

The SPEF files ``bank.spef`` and ``gyrfalcon.spef`` hold no coupling capacitance, and the timing views count none.
The hand-off adds ``bank_coupled.spef`` and ``gyrfalcon_coupled.spef``, the same layouts extracted with their
couplings kept as pairs of nets, with the reports of our crosstalk analysis and noise screen
(:doc:`measurements`). M24 does not meet timing with coupling counted at the top. Our analysis with switching
windows reads +11.4 ps of setup and -2.0 ps of hold in the bank, -48.5 ps and -3.7 ps at the top on the bank's
views, and -103.0 ps and -3.7 ps on the top flat with its banks (run M24, ``runs/reg_port_reset.rst``). The worst
setup victims are the crossbar's link from the switch to bank 3 and the fill bus into bank 2. The worst hold
victims are fill bus nets. In the noise screen no bank net and 7 top nets (four scan enable branches, one buffered
net each of ``rst_n`` and ``reg_rst_n`` to the reset synchronizers and one gated clock leaf) have more than a third
of their capacitance in coupling. The top's ports count from the top's own reference in this analysis
too, so a chip analysis that counts them from another reference reads other figures at the ports. The chip's own crosstalk analysis
must therefore time the block with its coupled SPEF, and it must also cover what neither of our extractions sees:

- the coupling between the top's wires on M7 and the bank's own wires below them, since each level was extracted
  on its own against the other's abstract;
- the coupling between the block's wires near its edges and the chip's wires beside or above it, on the top's pins
  (``srs_*``, ``pred_*``, ``reg_*`` and the scan ports) above all;
- the couplings below the extraction's default threshold, which both coupled SPEF files ground.

Rebuilding the views
--------------------

The repository builds from its own checkout. It needs the ASAP7 kit and the OpenROAD flow scripts under ``/opt/orfs``,
the tools listed in ``tools/README.rst`` and the sign-off command ``signoff``. To rebuild the views of a run, check
out the commit that its manifest names and run ``make handoff`` from an empty build folder. A stage reruns only when
the hash of its inputs changes, and each synthesis and layout run uses ``THREADS`` threads (4 unless set).

.. list-table::
   :header-rows: 1

   * - Command
     - What it builds
   * - ``make bank``
     - the bank from RTL to GDS in ``build/bank/``: synthesis, floorplan with power grid and pins, placement with
       scan stitching, clock tree, routing, ECO, finish and GDS
   * - ``make bank-views``
     - ``bank.lef`` and the Liberty model and port register latency of each corner, in ``build/bank/views/``
   * - ``make gyrfalcon``
     - the top from RTL to the merged GDS in ``build/gyrfalcon/``, with the bank's views
   * - ``make handoff``
     - all of the above, then the views, reports, pin tables and manifest in ``build/handoff/``
   * - ``make signoff``
     - both levels from an empty build folder, the sign-off of each, then ``make measure``
   * - ``make measure``
     - bank read latency, control outputs after reset, Vt mix, scan shift, flat timing and idle power on the
       finished layouts
   * - ``python3 scripts/bump_map.py build/gyrfalcon/finish/final.def signoff/gyrfalcon_bumps.toml``
     - the bump map, after a change of the top's outline or power grid
