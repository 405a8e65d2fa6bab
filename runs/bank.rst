Bank partition
==============

The bank has run through make five times, M1 to M4 on the RTL before the SRAM input registers and M6 and M7 on
the RTL with them, and finished each time with no router violation. Its core stays 91.8 x 183.6 um, which the
2:1 aspect limit sets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Finished WNS (SS)
     - TNS
     - Hold (FF)
     - Cells
     - SLVT
   * - P1
     - first pass, stages run by hand
     - -163.1 ps
     - -126.0 ns
     - -37.0 ps
     - 61,559
     - 16.9%
   * - M1
     - committed scripts through make
     - -54.8 ps
     - -12.1 ns
     - -36.7 ps
     - 59,247
     - 16.7%
   * - M3
     - hold margin 10 ps to 5 ps, port buffers straight in from their pins
     - -63.4 ps
     - -17.0 ns
     - -4.6 ps
     - 55,435
     - 17.8%
   * - M4
     - repair rounds in the ECO stage
     - -48.9 ps
     - -16.8 ns
     - -2.0 ps
     - 54,547
     - 18.1%
   * - M6
     - SRAM input registers in the RTL, flow timing without coupling
     - +13.5 ps
     - 0
     - +6.5 ps
     - 48,757
     - 0.5%
   * - M7
     - SRAM input registers held beside their SRAMs
     - +20.1 ps
     - 0
     - +5.2 ps
     - 49,541
     - 0.3%

The hold margin was paid twice, since the flow's timing already holds what switching neighbours take. At 5 ps
it keeps room for the flat timing of both levels, which reads hold inside a bank a few ps worse than the bank
alone. M3 has about 3,800 cells fewer than M1, most of them hold buffers.

Most failing ends are SRAM inputs, as in the first pass. In M4, 15 of the 20 worst ends are write data and
address pins of the SRAMs, which are reached by long paths from the pass control as well as short ones, and
must hold 50 ps at every corner.

::

    u_memory.g_sram[3].u_sram.u_macro/wd_in[60] (fakeram_256x64)  857.2  905.9  -48.7
    u_memory.g_sram[2].u_sram.u_macro/wd_in[53] (fakeram_256x64)  848.9  895.8  -46.9
    u_memory.g_sram[6].u_sram.u_macro/addr_in[4] (fakeram_256x64)  856.4  898.8  -42.3

The RTL now drives every SRAM input from a register of its own, and M6 ran it with the flow's timing read as
the sign-off reads it (see the record of flow timing against the sign-off). The bank then met setup and hold at
every stage, with 0.5% of its cells SLVT. Its worst ends are the peak search's power keys.

In M6 the registers of the SRAMs at the ends of each column sat 35 to 45 um from their SRAM (the median of each
group), pulled toward the logic in the middle. M7 holds each SRAM's 74 registers in a strip 8.64 um wide beyond
the SRAM's pin halo, as high as the SRAM, which puts every one of them within 10.2 um of its SRAM. A trial on M6's
floorplan (T14) gave +20.2 ps of setup and +5.2 ps of hold after the ECO stage, at the price of about 800 hold
buffers on the now short SRAM inputs, and M7 repeated it through make.

.. list-table::
   :header-rows: 1

   * - Register to SRAM, median of a group
     - SRAMs 0, 3, 4, 7
     - SRAMs 1, 2, 5, 6
   * - M6, no strip
     - 35 to 45 um
     - 7.5 to 9 um
   * - M7, strip
     - 7.5 to 9 um
     - 7.7 to 9.8 um

The bank's clock tree has eight levels, with the root gate and the unit gates among them. In M7 the mean latency
at the port registers is 245 ps at SS and 148 ps at FF, and the top's tree lines its own registers up with it.
