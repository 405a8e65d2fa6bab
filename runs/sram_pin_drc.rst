SRAM pin edge in the bank's DRC
===============================

Two sign-off runs of the bank, the later one on a copy of M7, passed every check but drc. The deck
found rule M4.S.2 (end-to-end spacing on M4, 40 nm) broken 16 times, all on the pin edge of the west column's
second SRAM (``u_memory.g_sram[1]``, placed mirrored at x = 1.08 um), in the window that the deck drew there:

::

    M4.S.2 17.752 88.8 17.752 88.824
    M4.S.2 17.776 88.8 17.776 88.824
    M4.S.2 17.752 97.248 17.752 97.272
    M4.S.2 17.776 97.248 17.776 97.272

Each pair of markers is the end of one shape at x = 17.752 um and the start of another at 17.776 um, 24 nm apart
on the same row. The window's M4 shows what they are. The shape ending at 17.752 um runs from x = 1.128 um across
the SRAM, which makes it one of the SRAM's own supply rails, and the one starting at 17.776 um is the SRAM's
signal pin (wd_in[47] at y = 88.8 um). The routed wire starts on the pin and runs away from the SRAM, so no
routing, blockage or placement offset could move either end.

The cause lies in the SRAM's LEF abstract. It draws VDD and VSS as M4 rails from x = 0.048 to 16.672 um of the
macro, one every 0.384 um, and each signal pin as a 24 nm square at x = 0 to 0.024 um. On 35 of the 141 pins
the pin's row meets a rail, so the rail ends 24 nm from the pin, in each of the eight SRAMs. The kit has no
layout of this SRAM, and the GDS step left the DEF reader's copy of the abstract in its cell. The deck then
judged the abstract as drawn metal. The sign-off takes a macro without a layout as a black box, drawn as its
LEF pins, and leaves markers among those pins to the abstract, but only when the GDS cell is empty.

The GDS step now empties every cell that has no layout. Only the GDS changes, so M8's bank is M7's layout with
a new GDS. The sign-off's drc alone, on copies of the level folders (``--only drc -D build=...``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed
     - Windows
     - Result
   * - M7 bank, abstract in the SRAM cell
     - default
     - 38 of 190
     - FAIL, 16 markers of M4.S.2
   * - M7 bank, empty SRAM cell
     - 1
     - 38 of 190
     - PASS, 390 s
   * - M8 bank
     - default
     - 38 of 190
     - PASS, 434 s
   * - M8 bank
     - 2
     - 38 of 190
     - PASS, 460 s

Seed 1 drew a window on the east column's pin edge, where the same rails end at x = 76.208 um beside pins that
end at 76.184 um. The deck marked seven of them there under M4.S.2, and the sign-off left them to the abstract.
The default seed drew the same window as the failing runs, and the deck still gives the same M4.S.2 markers,
which the sign-off now leaves to the abstract. The sign-off's lvs also passed on M8's bank, with the SRAM taken
as its LEF pins (50 s). The top's GDS takes the bank's, so its SRAM cells are empty too. The whole sign-off
runs of the tops of M13 and M15 passed drc in the same way. The rules that stock blocks break too (M4.S.3 to M4.S.5 among them) are not judged
and still mark the same places. The wires to the SRAM pins are checked by the router's own checker, which found
none.
