Repair rounds on extracted wires
================================

The ECO stage used to repair once on the extracted wires of the routed database and then route what changed. In
M3 that round closed the top's hold and made its setup worse.

.. list-table::
   :header-rows: 1

   * - M3, top
     - WNS (SS)
     - TNS
     - Hold (FF)
   * - routed
     - -62.2 ps
     - -13.2 ns
     - -9.5 ps
   * - after the one round
     - -111.9 ps
     - -12.6 ns
     - 0.0 ps

The repair had seen -51.7 ps as its worst slack and inserted 1,014 hold buffers. The new worst path, from an
output station's source register through a ``NOR4xp25`` gate of 206 ps, appeared only once the changed nets were
routed and extracted again, which the single round never looked at.

The stage now runs up to six rounds of repair, routing and extraction, and takes back each round that ends worse
in setup, hold, limits or routing. The rounds aim at zero setup slack, because at the placement's margin of 100
ps the router's rounds stopped at once as out of reach. On M3's routed top (T11) they gave -51.6 ps, -12.5 ns
and -0.3 ps of hold, with no router violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Routed WNS, hold
     - After the ECO stage
   * - M3
     - bank
     - -63.9 ps, -10.5 ps
     - -63.1 ps, -4.6 ps (one round)
   * - M4
     - bank
     - -63.9 ps, -10.5 ps
     - -48.5 ps, -2.0 ps (rounds)
   * - M3
     - top
     - -62.2 ps, -9.5 ps
     - -111.9 ps, 0.0 ps (one round)
   * - T11
     - top, on M3's routed database
     - -62.2 ps, -9.5 ps
     - -51.6 ps, -0.3 ps (rounds)
   * - M4
     - top
     - -32.0 ps, -29.4 ps
     - -49.6 ps, -24.1 ps (rounds)

In M4 the top's rounds ended with hold still missing at -24.1 ps, because the second to fifth rounds left
routing violations around the crossbar and were taken back.
