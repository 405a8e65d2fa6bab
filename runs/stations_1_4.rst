Wire stations on the outer banks' links (trial T43)
==================================================

With switching windows, release 1.3 (run M20) misses setup at SS by 76.4 ps flat and 53.1 ps on the bank's
views. The link table of the crosstalk analysis (``make measure-crosstalk``, file ``links.txt`` of each level)
shows where. Below are the worst windowed setup slacks at SS of each bank's links on M20, flat, in ps, with the
failing endpoints in brackets. Hold with windows stays at +20 ps or more on every link.

.. list-table:: M20, flat, windowed setup at SS by link
   :header-rows: 1

   * - Bank
     - To the switch
     - From the switch
     - Fill
   * - 0
     - -76.4 (15)
     - -71.8 (102)
     - 22.5
   * - 1
     - 29.5
     - 14.2
     - 0.2
   * - 2
     - 149.5
     - 21.5
     - -63.3 (44)
   * - 3
     - 104.3
     - 13.7
     - 38.6
   * - 4
     - -36.3 (5)
     - -72.7 (74)
     - 16.7
   * - 5
     - 26.2
     - 65.8
     - -6.9 (1)
   * - 6
     - 102.2
     - 74.5
     - -56.6 (40)
   * - 7
     - 64.6
     - 19.9
     - 33.7

The failing crossbar links carry 185 to 224 um of top wire and 18 to 27 fF of coupling. The switch does not sit
at the spine's centre but near bank 2's pins, at about x = 240 um, so banks 0 and 4 (pins at x = 61 um) are
about 180 um away, and banks 3 and 7 only about 100 um. The fill bus fails into banks 2 and 6 because column 2's
registers were placed at x = 167 um, 100 um west of those banks' fill pins, and then drove both rows across the
spine.

Estimate
--------

``scripts/measure/station_estimate.py`` splits each failing link's worst windowed path at the midpoint of its top
wire, with the station's clock-to-output and input mux taken from today's stations. It gave, for the part ahead of
the station and the part behind it, in ps:

.. list-table:: Estimate from M20's flat windowed paths
   :header-rows: 1

   * - Link
     - Ahead of the station
     - Behind the station
   * - bank 0 to the switch
     - +116
     - +213
   * - switch to bank 0
     - +261
     - +68
   * - bank 4 to the switch
     - +80
     - +450
   * - switch to bank 4
     - +376
     - +118

Banks 0 and 4 need a station each way. Banks 3 and 7 do not. The estimate is rough: it keeps today's loads and
slews beyond the split, and for bank 4 its mux and clock-to-output figures come from a path that does not end in a
station's mux.

Review
------

One reviewer read the change before the RTL was touched and ran the benches with stations on banks 0, 3, 4 and 7.
Its findings:

- The stationed banks' read latency becomes 9 cycles, the specification's limit, so nothing more fits in that
  loop. Stations go only where the routed top needs them.
- The crossbar bench's priority check fails with stations, because port 8's priority acts only at the switch and
  a wire station adds two entries ahead of it. The specification must say so, and the check must follow the
  chain's depth.
- Nothing in the flow placed a station at the midpoint of its link.
- The 8 read credits give 8 reads in 10 cycles at 9 cycles of latency. The extraction of 16 paths grows by
  about 4 cycles a path (workload 6,614 to 6,672), which the refine loop absorbs, so the credits stay at 8.
- Sound: full rate through chained stations under stop, the transform hold of C6 (``one_bank`` 7,596 cycles),
  reset and scan into the stations' gates, the idle-gate checks, which find the stations' gates by module.
- Fill bus: one register per row in each column only moves the long wire upstream unless each row gets a chain
  of its own (564 more flops). A stage for the far banks keeps its order margin (7 cycles at bank 7) but nothing
  asserts it. Placing column 2's registers between their banks comes first, since it needs no RTL change.

Trial T43
---------

T43 sets ``WIRE_STATIONS`` to ``8'b0001_0001`` (banks 0 and 4). After the first global placement, a script
draws a region for each station's registers (143 registers, density 0.5, about 10 um square) at the midpoint
between its bank's crossbar pins and the bank's own station at the switch, and a region for each fill column's
registers halfway between its two banks' fill pins, in the middle of the spine. The incremental placement then
follows them. The floorplan check reads each station's distance from its midpoint on the placed layout: 0.4 to
2.7 um against a limit of 10 um, and a hand-written layout with bank 0's station beside the switch fails it.
The bank was unchanged (its DEF and Liberty models byte for byte M20's). T43 was built at 8 threads.

.. list-table:: M20 against T43, top level
   :header-rows: 1

   * - Figure
     - M20
     - T43
   * - placement setup (ideal clock), SLVT share
     - +48.7 ps, 2.8%
     - +39.2 ps, 0.0%
   * - global route, edges over the adjusted capacity
     - 230 by 234 tracks
     - 328 by 332 tracks
   * - cells after routing
     - 59,621
     - 62,356
   * - wire after routing
     - 539,645 um
     - 566,090 um
   * - sign-off timing group, setup SS / hold
     - +20.7 / +8.8 ps
     - +24.1 / +10.4 ps
   * - coupling guard at the top, setup SS / hold FF (bound)
     - -53.8 / -1.3 ps
     - -41.4 / -4.3 ps
   * - windowed at the top, setup SS / hold FF
     - -53.1 / -0.5 ps
     - -14.5 / -3.3 ps
   * - windowed flat, setup SS / hold FF (bound)
     - -76.4 / -0.6 ps (-77.7 / -1.3)
     - -40.1 / -3.3 ps (-41.4 / -4.3)

With windows, the links are no longer the worst paths at the top. The worst are now the switch itself (input
station to output station, -14.5 ps), the ``pred_ready`` input into the egress (-13.2 ps, 231 endpoints) and the
``srs_last`` and ``srs_valid`` inputs (-11.0 and -6.0 ps). Hold with windows moved from -0.5 to -3.3 ps.
Flat, the worst path now runs from bank 0's outbound wire station into the bank's ``xbi`` registers (-40.1 ps,
75 endpoints, against +68 ps in the estimate) and bank 4's (-20.7 ps). Inside the bank, the path from the pin to
the ``xbi`` register is longer than the bank's views show (finding C32), which the estimate did not see. The
scan inputs into the lanes of banks 4 to 7 follow (-29.6 ps). The fill bus is no longer among the worst paths.

T43 does not count yet. Its placed slack is 9.5 ps lower than M20's, though both lie above the placement repair's
aim of 30 ps and T43 needed no SLVT, and its global route has 98 more edges over the adjusted capacity, most of
them in the hot spot at x = 160 to 200 um that M20 had too (243 edges there against 145). The detailed router
finished both clean.

What failed or was not run
--------------------------

- Plain flat timing (``make measure-flat``), the noise screen, equivalence, scan and idle power were not run on T43.
- The change is not on main. The setting of banks 0 and 4 differs from the one that the benches were run with
  (banks 0, 3, 4 and 7). The crossbar bench, the protocol model of a chained station and the specification's
  latency table were written for that setting and are not on main either.
- The extra congestion of T43 was not traced to its cells.
- The fill bus regions were not judged apart from the stations.
