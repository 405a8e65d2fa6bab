Hold on the top's inputs in flat timing
=======================================

Flat timing across both levels of M7 missed hold by 3.2 ps at FF, on the paths from pred_ready to the output
registers of the prediction stream. The input fans out to 261 register enables through a buffer tree.

::

    Startpoint: pred_ready (input port clocked by clk)
    Endpoint: u_egress.u_output.main_data[102]$_DFFE_PP_
     273.1  273.1   clock network delay (propagated)
       6.5  279.7 ^ pred_ready (in)
     ...
             -3.2   slack (VIOLATED)

The top's own report read +6.7 ps on the same path. Both count the input delay from the mean clock arrival at
the registers, but flat timing takes that mean over the banks' registers as well, and at FF it lies at 273.1 ps
against the top's 283.3 ps. Every input on clk sees the same 10.2 ps.

M8 gave the stream inputs (srs_* and pred_ready) a hold margin of 15 ps in the flow, and flat timing passed.
M9 rebuilt the top with its new power grid, and flat timing then missed by 0.4 ps on the next input in line,
scan_in[46], one of the top's own chains. M10 gives the margin to every input on clk: the constraints take
these inputs 15 ps earlier for hold when the layout flow sets input_hold_margin. The sign-off and flat timing
read them without it.

.. list-table::
   :header-rows: 1

   * - Run
     - Margin on
     - Flat setup (SS)
     - Flat hold (FF)
     - Top setup
     - Top hold
     - Top hold buffers
   * - M7
     - none
     - +13.0 ps
     - -3.2 ps
     - +19.0 ps
     - +6.7 ps
     - 1,713
   * - M8
     - srs_*, pred_ready
     - +18.2 ps
     - +5.3 ps
     - +11.0 ps
     - +8.8 ps
     - 1,769
   * - M9, new grid
     - srs_*, pred_ready
     - +11.3 ps
     - -0.4 ps
     - +4.3 ps
     -
     - 1,901
   * - M10, new grid
     - every input on clk
     - +14.9 ps
     - +2.2 ps
     - +5.4 ps
     - +9.2 ps
     - 1,908

The top's figures are its finish stage's, with hold timed without the margin. With it the stage report reads
+0.4 to +0.5 ps of hold, on pred_ready paths. The hold buffers on the pred_ready tree cost setup on the output
registers that it enables, which are now the top's worst setup ends (u_egress.u_output.aux_valid at +5.4 ps).
