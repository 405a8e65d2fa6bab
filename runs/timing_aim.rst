Flow timing against the sign-off
================================

Every stage report so far timed setup and hold with the layout tool's default estimate of the sign-off, which
counts coupling between switching wires. A sign-off run on a copy of M4's finished bank then judged its timing
with extracted parasitics and the 5% derates, and found it met, where the flow's own report had it 49 ps short.
We timed that database again under the tool's other readings of the sign-off.

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup (SS)
     - TNS
     - Hold (FF)
   * - sign-off
     - +51.7 ps
     - 0
     - +9.9 ps
   * - flow, with coupling (M1 to M4)
     - -48.9 ps
     - -16.8 ns
     - -2.0 ps
   * - flow, tables on extracted wires without coupling
     - +45.0 ps
     - 0
     - +9.9 ps
   * - flow, coupling off alone
     - +61.5 ps
     - 0
     - +10.1 ps

The sign-off counts no coupling, so the flow's reports were about 100 ps too dark at the bank. The reading by
the tables on extracted wires matches the sign-off's hold and stays 6.7 ps short of its setup, and every stage
now uses it. Under it the top of T13 read +19.0 ps of setup and +5.5 ps of hold after the ECO stage, against
-21.3 ps and +0.4 ps before.

This changes the ground of several earlier decisions. The 100 to 200 ps that the top lost between placement and
the tree (see the top clock record) came almost all from coupling, so the top's placement margin went back from
100 ps to 30 ps. The clock structure, the zero hold margin and the repair rounds in the ECO stage were compared
under the old reading, and M6 was their first run under the new one. M6 and M7 met setup and hold at both levels
from the tree stage on, with SLVT under 1% of cells.
