Coupling and SRAM paths on the finished layouts
===============================================

The flow and the sign-off time both levels on extracted wires with every coupling capacitance grounded, and the
SRAM on a typical view with a 10% derate. Two guard reports now show how much either could move the result. We
ran them on 2026-12-22 (``make measure-coupling measure-sram``), first on the layouts of commit d028023 (run
M15) and then on those of commit cdeefd5 (run M16), whose figures are given below. Neither has a limit, so the
figures decide nothing by themselves.

Coupling
--------

The bank's and the top's finished databases were extracted again with their couplings kept (the extraction's
default threshold grounds only the smallest). The timer has no crosstalk windows, so each coupling counts twice
on late arrivals and not at all on early ones, which bounds neighbours that switch against a wire for setup or
with it for hold. The top is timed flat, on the bank's final netlist and parasitics in each bank instance, as in
flat timing, because the bank's timing views carry no coupling. The figures without coupling are the flow's
hand-off SPEF and agree with flat timing (+16.4 ps setup at SS, +3.9 ps hold at FF).

::

    bank setup (SS) WNS without coupling     18.9 ps, with    -51.0 ps, change    -69.9 ps
    bank setup (FF) WNS without coupling    177.4 ps, with    128.6 ps, change    -48.8 ps
    bank hold  (SS) WNS without coupling     11.5 ps, with    -31.7 ps, change    -43.3 ps
    bank hold  (FF) WNS without coupling      4.0 ps, with    -23.6 ps, change    -27.6 ps
    top setup (SS) WNS without coupling     18.9 ps, with    -90.4 ps, change   -109.3 ps
    top setup (FF) WNS without coupling    155.5 ps, with     98.5 ps, change    -56.9 ps
    top hold  (SS) WNS without coupling     11.5 ps, with    -22.7 ps, change    -34.3 ps
    top hold  (FF) WNS without coupling      5.2 ps, with    -10.5 ps, change    -15.8 ps

.. list-table::
   :header-rows: 1

   * - Level and run
     - Coupling share of wire capacitance
     - Largest change, ten worst setup paths (SS)
     - Largest change, ten worst hold paths (FF)
   * - bank, M16
     - 28.7%
     - -128.4 ps
     - -38.2 ps
   * - top with its banks, M16
     - 27.8%
     - -169.5 ps
     - -35.0 ps
   * - bank, M15
     - 29.6%
     - -123.4 ps
     - -41.9 ps
   * - top with its banks, M15
     - 28.5%
     - -185.5 ps
     - -58.1 ps

The ten worst paths are those with coupling, each set against the worst path between the same two pins without
it. In M16 the top's worst setup paths with coupling run from the crossbar's output stations to the ``xbi``
registers of the outer banks 0 and 4, whose 64-bit buses run side by side for about 180 um, and its worst hold
path ends at the register port's request synchronizer input. In M15 they ran mostly from the fill bus into
banks 2 and 6, and the flat top missed hold at SS by 0.3 ps even without coupling, which M16 no longer does
(+11.5 ps). The bound falls on clock nets as well. On the bank's worst hold path of M15, from ``xbi_data[27]``,
17.5 of the 32.3 ps lost are the gap between the capture clock and the port's reference clock, so the hold
figures are the most pessimistic part of the report.

The report ran again on the layouts of run M17 (commit 3048eca), which release 1.0 shares, after the
measurement scripts took their common procedures into one file. The bank is M16's layout and read the same. The
top, whose scan port wires gained their spacing, read::

    top wire capacitance with the banks' 572.8 pF, of it coupling 158.8 pF (27.7%)
    top setup (SS) WNS without coupling     18.9 ps, with   -100.4 ps, change   -119.3 ps
    top hold  (FF) WNS without coupling      5.2 ps, with    -10.3 ps, change    -15.5 ps
    top setup (SS) ten worst paths with coupling, largest change -172.0 ps
    top hold  (FF) ten worst paths with coupling, largest change -26.6 ps

SRAM paths
----------

The bank's SRAM-launched paths start at the SRAM clock and end at the registers behind ``rd_out``, and its
SRAM-captured paths end at the SRAM inputs. For each class, check and corner the report gives the SRAM's own arc
as timed (clock to output, or the setup or hold time), the derate on it, the slack, and the derate on that arc
at which the worst path of the class reaches zero slack, timed again to confirm. Every figure rests on the
SRAM's typical-only view, which serves SS and FF alike, so these are estimates.

::

    class    check corner   SRAM arc  derate     slack   limit   at limit
    launched setup SS       239.8 ps    1.10   43.5 ps    1.30     0.0 ps
    launched setup FF       239.8 ps    1.10  178.8 ps    1.92     0.0 ps
    launched hold  SS       196.2 ps    0.90  199.0 ps    0.00     2.8 ps
    launched hold  FF       196.2 ps    0.90  195.0 ps    0.01     0.0 ps
    captured setup SS        50.0 ps    1.00  313.4 ps    7.27     0.0 ps
    captured setup FF        50.0 ps    1.00  460.2 ps   10.20     0.0 ps
    captured hold  SS        50.0 ps    1.00   59.0 ps    2.18     0.0 ps
    captured hold  FF        50.0 ps    1.00    5.6 ps    1.11     0.0 ps

The launched paths take the 10% derate with room to spare. Setup at SS holds up to a factor of 1.30 on the
clock-to-output arc, and hold fails only as that arc shrinks to almost nothing (at SS 2.8 ps remain at a factor
of 0). The constraints derate the SRAM's cell delays only, so its 50 ps setup and hold times are timed as the
view gives them. Captured hold at FF has 5.6 ps, which a factor of 1.11 on the hold time would use up, so a 10%
derate there would leave 0.6 ps. M15 gave the same picture, with launched setup at +49.2 ps (factor 1.33).

What was not checked
--------------------

Only the functional mode was timed, at SS and FF. The bound counts every kept coupling at its worst, with no
timing windows and on clock nets too, so it overstates crosstalk. On the other hand the extraction's threshold
grounds the smallest couplings. A bank extraction that kept all of them (52% of the wire capacitance against
30%) gave -66.3 ps of setup at SS and -25.7 ps of hold at FF on M15. A read of M15's bank extraction with its
couplings counted once gave the hand-off SPEF's slack to within 0.01 ps, which was not repeated at the top.
Flat timing takes hold at FF only, so it did not report M15's hold miss at SS.

``make measure-coupling-bad`` gives the bank the flow's SPEF, which has no couplings, in place of the extraction
with them, and fails with "the parasitics with coupling hold no coupling capacitance". ``make measure-sram-bad``
reads ``tests/cases/sram_inputs_untimed.sdc`` and fails with "no SRAM-captured setup path at slow". With the
layouts missing both targets fail on the first file they cannot read.
