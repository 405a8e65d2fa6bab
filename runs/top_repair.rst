Top repair targets
==================

After the clock structure was settled (see the top clock record), the top still lost 100 to 200 ps between
placement and the tree on thousands of ends, and the tree stage's repair added about 10,000 hold buffers. The
repair log showed three causes. Of 3,660 ends that missed hold, 2,356 met it and missed only the margin, which
the flow's timing at that time already held in its own reading of switching neighbours. Setup repair stopped
where further steps gained less than their area cost, with free room of 150% of the cell area still left. And
none of the 10,060 resized cells changed its threshold voltage.

The hold margin of 10 ps was therefore paid twice, the top's repair priced area as dearly as in a full block
although the spine is a quarter full, and no cell was swapped to SLVT, because the swap ran only when ends
still missed zero slack. We set the top's hold margin to 0, put a lower price on area, let the swap run whenever
ends miss the repair's margin, and raised the top's placement margin to 100 ps, about what the tree costs.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement margin
     - Placed WNS
     - SLVT placed
     - WNS after the tree, before repair
     - TNS before repair
     - WNS after repair
   * - T6
     - 10 ps
     - +23.3 ps
     - 0%
     - -157.5 ps
     - -638.7 ns
     - -113.3 ps
   * - T7
     - 100 ps
     - +112.6 ps
     - 15.9%
     - -64.7 ps
     - -17.8 ns
     - -67.4 ps

T9 repeated T7 with the port buffers of the north-edge record and went on to routing.

.. list-table::
   :header-rows: 1

   * - T9 stage
     - WNS (SS)
     - TNS
     - Hold (FF)
     - Router DRC
     - Cells
     - SLVT
   * - placed
     - +98.3 ps
     - 0
     - +0.7 ps
     -
     - 61,929
     - 11.5%
   * - tree
     - -49.1 ps
     - -5.2 ns
     - -15.3 ps
     -
     -
     -
   * - routed
     - -4.4 ps
     - -0.05 ns
     - -17.8 ps
     - 0
     - 79,772
     - 8.1%
   * - repair round on extracted wires
     - +2.5 ps
     - 0
     - -22.4 ps
     - 0
     - 80,545
     - 8.1%

What was left in T9 is the ``pred_ready`` input. It loads the enables of the 261 registers of the egress output
station, and its window is narrow at both corners: the input delay is 340 ps and the minimum 0 ps, both from
the mean clock arrival, and the derates act on the whole latency of the reference register and of the capture
register, about 580 ps at SS and 350 ps at FF, with nothing shared. The repair round on extracted wires closed
its setup and left hold at -22.4 ps. A register at the port would close both sides but changes the
``pred_ready`` handshake, so it is left to the egress design and listed.

In M4 the route stage still repaired toward the placement's margin of 100 ps. Its log counted 1,310 ends where
hold buffers would take setup slack that setup repair could not win back, and those hold repairs were taken
back.

The route stage of the top now aims at zero setup slack, while placement and the tree stage keep the margin.
On M4's tree this alone (T12) ended the ECO stage with hold met (+0.1 ps) and setup at -37.2 ps, where M4 ended
at -49.6 ps and -24.1 ps of hold. The bank keeps its margin of 10 ps at every stage.
