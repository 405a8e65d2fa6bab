Number of lanes
===============

The plan sets LANES to 2 or 3, whichever gives the bank nearer 35,000 cells, because LANES = 1 needs 14,336
butterfly cycles against the limit of 8,192 (design review R8). Both values were synthesized with the same
bank RTL and the same script at SS with LVT cells, before scan and layout, and both were run through an
eight-bank simulation against the reference model.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Synthesis timing estimate
     - Transform cycles
   * - 2
     - 41,170
     - 8,336
     - 6 ps short, on the ``xbo`` output path
     - 7,453
   * - 3
     - 50,419
     - not recorded
     - 45 ps short, in the peak-power stage
     - 5,373

LANES = 2 is nearer to 35,000 cells and meets the transform limit, so the package keeps it. The bank is still
about 6,000 cells over the plan's estimate. The ring of 64 block maxima (about 2,800 flops), the path store
(1,088 flops), the 16 squarers of the peak search and the two lanes account for most of it. The workload run of
the testbench later measured 7,379 transform cycles at LANES = 2 on the integrated design.
