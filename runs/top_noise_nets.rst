Noise screen at the top: the guarded nets (trial T42)
=====================================================

Run M20 failed the noise screen at the top on 5 of 2,618 nets. All five had the quiet rule, one free track on
each side, and all lay in the north channel between banks 1 and 2, where the register port's long wires drop
from the north edge to the spine. There the victims ran on M5 beside a register port output net or a repair
buffer's net at one free track (0.072 um from edge to edge) for 15 to 36 um, with short runs on M3 at 0.054 um.
The kit's extraction rules give 0.05 fF/um of coupling per side on M5 at that spacing against about 0.015 fF/um
to ground, and they count coupling up to 0.144 um on M2 and M3, 0.24 um on M4 and M5 and 0.288 um on M6 and M7.

.. list-table:: The five nets on M20, from the screen and the finished DEF
   :header-rows: 1

   * - Net (M20)
     - Class
     - Ratio
     - Main aggressors
     - Coupling run
   * - ``net50``
     - scan enable, from the port buffer
     - 0.575
     - ``net7694``, ``net7692`` (register port outputs)
     - M5, 33 um each side at 0.072 um
   * - ``net6035``
     - scan enable
     - 0.542
     - ``net5925``, ``net5905`` (repair buffers)
     - M5, 35 and 26 um at 0.072 um; M3, 18 um at 0.054 um
   * - ``net4751``
     - synchronizer input (register port request)
     - 0.522
     - ``net8034``, ``net7491``
     - M5, 14 um each side at 0.072 um
   * - ``net427``
     - synchronizer input
     - 0.447
     - ``net7666`` (register port output), ``net8037``
     - M5, 15 um at 0.072 and 0.12 um
   * - ``net5617``
     - scan enable
     - 0.339
     - ``net7621``, ``net5738``, ``net5567``
     - M5, 18 and 9 um at 0.072 um; M3 short runs

The fix is a routing rule of the top (``guarded_*`` in ``flow/settings/gyrfalcon.tcl``, applied in
``flow/route.tcl`` and again in the ECO stage). It finds the scan enable tree from port ``scan_en`` through
buffers and inverters, and the nets on the data and reset pins of each synchronizer's first stage with the
buffers ahead of them, the same 626 nets that the screen takes as these two classes. Their neighbours are kept
past the extraction's coupling range from M3 up, and M2 keeps the quiet rule's spacing so that pins stay
reachable. T42 rebuilt the top at 3 threads from the route stage (synthesis, floorplan, placement and clock
stage came out byte for byte equal to M20's).

.. list-table:: M20 against T42
   :header-rows: 1

   * - Figure
     - M20
     - T42
   * - the five nets' ratios
     - 0.575, 0.542, 0.522, 0.447, 0.339
     - 0.030, 0.015, 0.000, 0.000, 0.055
   * - worst scan enable, synchronizer input
     - 0.575, 0.522
     - 0.292, 0.276
   * - worst clock, reset
     - 0.297, 0.313
     - 0.378, 0.182
   * - top nets above a third
     - 5 of 2,618
     - 2 of 2,708 (both clock nets)
   * - finish stage setup at SS, hold at FF
     - +19.8, +9.4 ps
     - +12.6, +9.4 ps
   * - cells
     - 59,624
     - 59,964
   * - global route wire, M2 to M7
     - 539,642 um
     - 555,466 um
   * - detailed route, first pass and end
     - 15,518 violations, 0
     - 143,225 violations, 0 (430 s)
   * - router DRC at the finish
     - 0
     - 0

The bank's screen passes as before (0 of 732, worst 0.183).

T42 still fails the screen. The guarded nets push other wires closer together in the north channel, and two clock
nets now exceed a third. The trunk net ``clock_trunk8886`` runs 41 um on M7 between ``net7680`` and ``net7686``
at 0.096 um (0.378), and ``clknet_leaf_0_clock_port_gate_8_clock``, the register port clock's leaf, runs 45 um on
M7 beside other clock nets (0.349, from 0.284). The rule also costs 7.2 ps of setup in the finish stage and ten
times the router's first-pass violations.

What failed or was not run
--------------------------

- No second trial was run, for example the trunk rule at the guarded spacing or the guarded rule on M3 to M5
  alone.
- The sign-off command's timing check and ``make measure-flat`` were not run on T42. The timing figures above are
  the flow's finish stage report.
- The extraction rules count no coupling beyond their widest pattern, so the screen reads the guarded nets as
  nearly free of coupling. The real coupling at those spacings is smaller than at one free track but not zero.
- The guarded rule is not in the flow on main, since T42 missed the screen and lost setup. Its settings and
  queries are described above for the next trial.
