Station regions at the top
==========================

In M3, the worst paths into the banks ran from the wire stations of the outer banks, which placement had put
far from their pins.

::

    u_xbar.g_output[7].u_output.g_wire.u_wire.main_data[2]/QN  123.1  683.4
    rebuffer2550/Y (BUFx12f)  34.1  733.7
    rebuffer9413/Y (BUFx12f)  51.1  784.8
    rebuffer8308/Y (BUFx12f)  51.3  836.1
    u_bank7/xbi_src[2] (bank)  42.1  878.2   slack -51.6

Placement sees the bank pin through the bank's timing model with ideal clocks and found slack there. We tried
placement regions (T10) that held each register at a bank pin in the half of the spine in front of its bank,
within 5 um of the span of the pins that it serves. A query found 3,256 such registers in 12 regions, the fill
column registers with the whole spine height of their column.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - SLVT placed
     - WNS after the tree
     - Global route
   * - M3 (no regions)
     - +92.6 ps
     - 8.2%
     - -93.5 ps
     - 354 edges over the reduced capacity, all with free tracks
   * - T10 (regions)
     - +10.7 ps
     - 27.5%
     - -129.0 ps
     - stopped, 644 nets across the south centre channel on 618 tracks

The regions crowded the spine in front of each bank, pushed other logic into the south half of the centre
channel and cost 80 ps at placement, so the flow does not use them. The station paths stay with the repair.
