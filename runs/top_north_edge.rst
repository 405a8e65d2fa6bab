Top routing at the north edge
=============================

The first run of both levels through make (M1) took the bank to its finish stage, but the top stopped in global
routing with congestion left over. The router counted 1,625 nets that had to cross the vertical line through the
middle of the die, against 1,653 tracks there.

The congestion report put every overflowing gcell in the strip between the north banks and the die edge, next
to the centre channel, with up to 48 wires on 34 tracks. The nets there were scan chain ports and register port
wires. The floorplan had placed all scan inputs on the west half of the north edge and all scan outputs on the
east half, and the port buffers of every north-edge port had gone into the top rows of the centre channel, the
only rows near that edge. A bank chain whose port sat over bank 0 therefore ran along the edge to the channel
and back, in a strip where only the lower metals of a 1 um margin are free.

We made two changes. Each bank's chain ports now sit on the north edge straight above the bank's column, and the
top's own chains take the edge above their slices. After global placement, each port buffer is moved to the
nearest row straight in from its port, which for the north edge is the top row of the spine, and the port's own
net is kept from later repair, since repair had put new buffers back into the channel. A north-edge wire now
drops on M7 across the bank below it.

.. list-table::
   :header-rows: 1

   * - Run
     - North-edge ports
     - Port buffers
     - Global route
   * - M1
     - scan inputs west, outputs east
     - channel top
     - stopped, 48 wires on 34 tracks at the edge
   * - M2
     - above each bank's column
     - channel top (repair rebuffered them there)
     - overflow at the edge remains
   * - T9
     - above each bank's column
     - top row of the spine, net kept
     - 144 edges over the reduced capacity, each with free tracks, detailed route clean

The remaining overflow lies around the crossbar at the spine centre and is counted against the reduced
capacity. At the stock reduction of 0.25 the global router stops on it, so the top now reduces by 0.15, and
the detailed router ends those runs with no violation. A spine of 59.4 um instead of 54 um was tried on the
same placement and left 326 such edges against 417, so the spine height stays as it was.
