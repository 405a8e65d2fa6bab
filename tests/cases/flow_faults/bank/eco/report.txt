stage eco
setup worst slack (slow) 3.0 ps
setup total negative slack 0.0 ps
hold worst slack (fast) 1.0 ps
hold total negative slack 0.0 ps
cells 1200 (taps and fill left out), SLVT 100 (8.3%)
standard cell area 150.0 um2, core 5400.0 um2, SRAM or block area 2016.0 um2
utilization 4.4% of the core less blocks
Cell type report:                       Count       Area
  Macro                                     3    2016.00
