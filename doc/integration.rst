Integration notes
=================

Gyrfalcon-CHP is delivered as one hard macro, ``gyrfalcon``, about 411 x 428 um, with eight copies of the
hardened ``bank`` partition inside. The chip places three of them, one per sector. These notes give what chip
integration needs beyond the ports and registers of :doc:`interface`.

Views
-----

``make handoff`` builds both levels from a clean checkout and gathers their views in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - ``gyrfalcon``
     - ``bank``
   * - GDS
     - ``gyrfalcon.gds``, the eight bank GDS merged in
     - ``bank.gds``
   * - abstract
     - written by the place-and-route tool on request
     - ``bank.lef``
   * - timing
     - flat, from the netlists and SPEF of both levels
     - ``bank_SS.lib``, ``bank_TT.lib``, ``bank_FF.lib``, each from a session with one corner
   * - netlist
     - ``gyrfalcon.v``
     - ``bank.v``
   * - parasitics
     - ``gyrfalcon.spef``
     - ``bank.spef``
   * - constraints
     - ``gyrfalcon_func.sdc``, ``gyrfalcon_shift.sdc``
     - ``bank_func.sdc``, ``bank_shift.sdc``

The SDC files are in ps and fF. The SRAM macro ``fakeram_256x64`` has a typical timing view only, so every
figure that rests on it is an estimate, and the constraints derate it by 10% in place of the 5% of the cells.

Pins
----

The SRS stream comes in on the west edge and the prediction leaves on the east edge, both level with the spine,
on M4. The estimator sits beside the west edge, and the precoder across the die, so ``pred_`` gets the larger
output budget (340 ps against 270 ps). Bit 0 is the lowest pin on each edge, and the bits rise northward on the
track grid, so a straight bus joins either neighbour without a crossing.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - y from the die's south edge (um)
   * - ``srs_data[0]`` to ``srs_data[127]``
     - west, x = 0.042
     - 187.836 to 238.620, in order
   * - ``srs_valid``, ``srs_last``, ``srs_ready``
     - west
     - 239.052, 239.436, 239.820
   * - ``pred_data[0]`` to ``pred_data[127]``
     - east, x = 411.222
     - 187.836 to 238.620, in order
   * - ``pred_valid``, ``pred_last``, ``pred_ready``
     - east
     - 239.052, 239.436, 239.820
   * - ``clk``, ``rst_n``, ``reg_rst_n``, ``reg_`` port
     - north, on M7, above the centre channel
     - x = 185.8 to 205.7 for the clock and resets
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north, each bank's chains above its own column
     -

The finish stage writes the full table of every pin, with its layer and coordinates, to
``build/gyrfalcon/finish/pin_order.txt``. ``make handoff`` copies it to ``pins/gyrfalcon_pin_order.txt`` and
writes the ``srs_`` and ``pred_`` pins in order along their edges to ``pins/srs_pin_order.txt`` and
``pins/pred_pin_order.txt``.

Clock
-----

``clk`` enters at the north edge and runs down the centre channel to the spine centre on a trunk that the
floorplan script places. From there an H reaches the clock pins of the eight banks, and a delay chain feeds one
short tree for all of the top's registers. The chain lines the top's registers up with the banks' port registers,
whose insertion delay behind the bank's clock pin is in the table (from the bank's own layout, one corner a
session). The top's tree takes these figures, and so do the bank port budgets (:doc:`budgets`) and the flat
timing script.

.. list-table::
   :header-rows: 1

   * - Corner
     - Bank clock pin to port registers (ps)
   * - SS, 0.63 V, 100 C
     - 244.9
   * - TT
     - 183.4
   * - FF
     - 148.1

``reg_clk`` is asynchronous to ``clk`` and needs no balance with it. In the ``shift`` mode both clocks run at 5 ns
and ``scan_en`` is 1.

Power
-----

The top has an M8 and M9 mesh fed at bumps on M9, each rail on a 50 um grid, with M7 straps down to the banks' M6
supply pins. The static IR limit of 3% is shared out as 1% in the bank and 2% at the top. The SRAMs have no power
model, and the analysis counts 3 mW for each active SRAM, so the drop figures are estimates.

Scan
----

There are 49 chains: five in each bank, on ``scan_in[5p+4:5p]`` and ``scan_out[5p+4:5p]`` for bank p, the
top's 11,763 ``clk`` registers on bits 40 to 47 (about 1,470 a chain), and its 88 ``reg_clk`` registers on bit 48.
Every chain holds at most 2,000 flops and inverts where the scan flop's only output, QN, does. ``make measure-scan`` shifts a pattern through every chain and prints each chain's length and inversion.
