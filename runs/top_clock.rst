Top clock structure
===================

The first pass built the top's tree with the tree builder alone, which balances every top register against the
bank pins plus the bank's insertion delay from its timing model. The top then finished at -143 ps. The plan
review suggested a different structure: only the registers at the bank pins lined up with the banks' port
registers, and a short tree for the rest of the top. We tried both, and several mixtures, on one placement (the
top of M2), judging each after the tree and its repair. A run record's clock figures are the mean arrival at the
top's registers against the mean arrival at the banks' port registers, which the bank's own run gives as 250 ps
at SS and 155 ps at FF.

Boundary registers apart
------------------------

A query finds 2,898 registers that launch or capture straight at a bank pin: crossbar stations of the inner
banks, wire stations of the outer banks, the fill column registers and two reset pipeline registers. Lined up
with the banks' port registers, they would run about 250 ps at SS behind a short tree for the rest. Paths from
them into the rest of the top lose that much. With ideal clocks these paths had far less slack than that.

.. list-table::
   :header-rows: 1

   * - Paths from the boundary registers to
     - Paths
     - Worst slack, ideal clocks
   * - port 8's capture station
     - 165
     - 35 ps
   * - output stations of the outer banks
     - 674
     - 64 ps
   * - refine engine
     - 103
     - 65 ps
   * - input stations of the outer banks
     - 807
     - 93 ps

The capture station sits inside the refine loop, where no register may be added, so the split cannot close.
Every top register therefore lines up with the banks' port registers. What the plan asked to cut, latency that
two registers do not share, depends on where the tree puts the delay that this needs. A run with all top
registers 141 ps ahead of the banks (T4) missed on the station paths into the banks instead.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Top against bank port registers, SS and FF
     - WNS after repair
     - TNS
     - Hold buffers
   * - T1
     - tree builder from the clock pin, as committed
     - +10, -2 ps
     - -119.7 ps
     - -145.9 ns
     - 6,449
   * - T2
     - own trunk, H to the bank pins, a delay set at FF, own tap for the top
     - +52, +8 ps
     - -252.5 ps
     - -887.8 ns
     - 6,958
   * - T3
     - as T2, delay set at SS
     - +9, -17 ps
     - -173.7 ps
     - -197.6 ns
     - 3,586
   * - T4
     - as T2, no delay
     - -147, -107 ps
     - -150.1 ps
     - -176.9 ns
     - 10,892
   * - T5
     - own trunk to a root at the spine centre, tree builder below it
     - +7, -5 ps
     - -146.5 ps
     - -146.3 ns
     - 11,878
   * - T6
     - T5 with no hold margin and a price on area
     - +7, -5 ps
     - -113.3 ps
     - -78.7 ns
     - 10,506

T2 set its delay at FF and left the top 52 ps late at SS, which the paths into the banks could not take. At the
tree stage, with the placement margin of those runs, the tree builder below our trunk (T5, T6) came out
ahead, and M3 and M4 used it. Its deep tree, however, splits near the root and inserts the banks' delay on its
branches, so two top registers share little of their clock path. After routing, M4 was left with about 1,700
ends where hold and setup fought over the same path, and the repair rounds ended with hold at -24.1 ps.

We then ran both structures to the ECO stage on M4's placement, with the route stage's repair aimed at zero
setup slack (see the top repair record).

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - After the tree
     - Routed
     - After the ECO stage
   * - T12
     - tree builder below our trunk
     - -77.1 ps, -27.8 ns, hold -17.9 ps
     - -69.3 ps, -3.6 ns, hold -33.9 ps
     - -37.2 ps, -8.1 ns, hold +0.1 ps
   * - T13
     - own trunk and H, delay set at SS, own tap for the top
     - -46.2 ps, -4.6 ns, hold -23.3 ps
     - -32.2 ps, -2.4 ns, hold -5.9 ps
     - -21.3 ps, -2.5 ns, hold +0.4 ps

T13's structure is the flow's now. The trunk of six buffers comes down the centre channel from the north pin to
a root where the channel meets the spine. From the root, a buffer for each half of the spine and one for each
column drive the eight bank pins, and a chain of delay buffers leads to a tap that carries every top register on
a tree of six levels. Every path between two top registers shares the trunk and the chain. The chain is set at
SS so that the top's registers lie 15 ps behind the banks' port registers, and the log prints the result at both
corners. In T13 that was 10 ps at SS and 13 ps ahead at FF, and in M7 16 ps at SS and 8 ps ahead at FF,
because the chain slows down more from FF to SS than the bank's tree does.

Every trial lost 100 to 200 ps between the placement and the tree. Nearly all of it came from coupling between
wires whose timing windows meet, which the flow's timing counted then and the sign-off does not (see the record
of flow timing against the sign-off). With the clock of T5, a path in the refine multiplier took 589 ps with
ideal clocks and 775 ps after the tree, of which about 190 ps vanish when coupling is not counted.
