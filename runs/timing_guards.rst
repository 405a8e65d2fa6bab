Coupling and SRAM paths on the finished layouts
===============================================

The flow and the sign-off time both levels on extracted wires with every coupling capacitance grounded, and the
SRAM on a typical view with a 10% derate. Two guard reports now show how much either could move the result. We
ran them on 2026-12-22 on the layouts of commit d028023 (``make measure-coupling measure-sram``). Neither has a
limit, so the figures below decide nothing by themselves.

Coupling
--------

The bank's and the top's finished databases were extracted again with their couplings kept (the extraction's
default threshold grounds only the smallest). The timer has no crosstalk windows, so each coupling counts twice
on late arrivals and not at all on early ones, which bounds neighbours that switch against a wire for setup or
with it for hold. The top is timed flat, on the bank's final netlist and parasitics in each bank instance, as in
flat timing, because the bank's timing views carry no coupling. The figures without coupling are the flow's
hand-off SPEF and agree with flat timing (+16.4 ps setup at SS, +3.9 ps hold at FF).

::

    bank setup (SS) WNS without coupling     20.6 ps, with    -31.6 ps, change    -52.2 ps
    bank setup (FF) WNS without coupling    180.8 ps, with    140.5 ps, change    -40.3 ps
    bank hold  (SS) WNS without coupling     10.5 ps, with    -21.5 ps, change    -32.0 ps
    bank hold  (FF) WNS without coupling      5.3 ps, with    -14.9 ps, change    -20.3 ps
    top setup (SS) WNS without coupling     16.4 ps, with   -101.0 ps, change   -117.4 ps
    top setup (FF) WNS without coupling    153.0 ps, with    121.1 ps, change    -31.9 ps
    top hold  (SS) WNS without coupling     -0.3 ps, with    -42.7 ps, change    -42.5 ps
    top hold  (FF) WNS without coupling      3.9 ps, with    -18.5 ps, change    -22.4 ps

.. list-table::
   :header-rows: 1

   * - Level
     - Coupling share of wire capacitance
     - Largest change, ten worst setup paths (SS)
     - Largest change, ten worst hold paths (FF)
   * - bank
     - 29.6%
     - -123.4 ps
     - -41.9 ps
   * - top with its banks
     - 28.5%
     - -185.5 ps
     - -58.1 ps

The ten worst paths are those with coupling, each set against the worst path between the same two pins without
it. In the bank the worst setup paths run from SRAM outputs to the ``xbo`` link registers, and the worst hold
paths from the ``xbi_data`` and ``fill_addr`` inputs. All ten of the top's worst setup paths cross a bank edge,
mostly from the fill bus into banks 2 and 6. Its worst hold paths start at ``pred_ready`` and ``scan_in[43]``.
The bound falls on clock nets as well. On the bank's worst hold path, from ``xbi_data[27]``, 17.5 of the 32.3 ps
lost are the gap between the capture clock and the port's reference clock, so the hold figures are the most
pessimistic part of the report.

SRAM paths
----------

The bank's SRAM-launched paths start at the SRAM clock and end at the registers behind ``rd_out``, and its
SRAM-captured paths end at the SRAM inputs. For each class, check and corner the report gives the SRAM's own arc
as timed (clock to output, or the setup or hold time), the derate on it, the slack, and the derate on that arc
at which the worst path of the class reaches zero slack, timed again to confirm. Every figure rests on the
SRAM's typical-only view, which serves SS and FF alike, so these are estimates.

::

    class    check corner   SRAM arc  derate     slack   limit   at limit
    launched setup SS       239.8 ps    1.10   49.2 ps    1.33     0.0 ps
    launched setup FF       239.8 ps    1.10  192.8 ps    1.98     0.0 ps
    launched hold  SS       196.2 ps    0.90  204.6 ps    0.00     8.4 ps
    launched hold  FF       196.2 ps    0.90  195.8 ps    0.00     0.0 ps
    captured setup SS        50.0 ps    1.00  329.9 ps    7.60     0.0 ps
    captured setup FF        50.0 ps    1.00  470.1 ps   10.40     0.0 ps
    captured hold  SS        50.0 ps    1.00   61.6 ps    2.23     0.0 ps
    captured hold  FF        50.0 ps    1.00    5.6 ps    1.11     0.0 ps

The launched paths take the 10% derate with room to spare. Setup at SS holds up to a factor of 1.33 on the
218 ps clock-to-output arc, and hold fails only as that arc shrinks to almost nothing (at SS 8.4 ps remain at a
factor of 0). The constraints
derate the SRAM's cell delays only, so its 50 ps setup and hold times are timed as the view gives them. Captured
hold at FF has 5.6 ps, which a factor of 1.11 on the hold time would use up, so a 10% derate there would leave
0.6 ps.

What was not checked
--------------------

Only the functional mode was timed, at SS and FF. The bound counts every kept coupling at its worst, with no
timing windows and on clock nets too, so it overstates crosstalk. On the other hand the extraction's threshold
grounds the smallest couplings. A bank extraction that kept all of them (52% of the wire capacitance against
30%) gave -66.3 ps of setup at SS and -25.7 ps of hold at FF. A read of the bank's extraction with its couplings counted once gave the hand-off SPEF's
slack to within 0.01 ps, which was not repeated at the top. Without coupling the flat top misses hold at SS by
0.3 ps, which flat timing does not report because it takes hold at FF only.

``make measure-coupling-bad`` gives the bank the flow's SPEF, which has no couplings, in place of the extraction
with them, and fails with "the parasitics with coupling hold no coupling capacitance". ``make measure-sram-bad``
reads ``tests/cases/sram_inputs_untimed.sdc`` and fails with "no SRAM-captured setup path at slow". With the
layouts missing both targets fail on the first file they cannot read.
