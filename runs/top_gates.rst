Clock gates at the top (T14 to T17, M18)
========================================

Release 1.0 missed one target: with activity recorded from the final netlists, idle standard-cell power was
18.8% of full load against the specification's 15%. The top's own cells drew 31.7 of the 39.3 mW in both idle
windows, because none of the top's 11,859 registers sat behind a clock gate (runs of ``make measure-idle-gate``
on the layouts of M17). We put 76 gates on the top's data registers, as the specification's section "Clock
gating at the top" plans, and built the top again. The bank's RTL stayed as it was, and so did its layout.

Trials
------

Each trial built the top from synthesis in a scratch folder on M17's bank. Slack is the finished top's stage
report, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers at the tree stage
     - Cells, finished
     - Setup, hold
   * - T14
     - the crossbar's stations gated, each gate's net a tree of its own
     - 
     - 64,246
     - +12.5 ps, +3.1 ps
   * - T15
     - T14 with the branches balanced (197 delay buffers)
     - 
     - 60,157
     - +13.2 ps, +3.1 ps
   * - T16
     - every unit gated, 98 gates, two a station
     - 9,668
     - 69,473
     - +11.8 ps, +4.9 ps
   * - T17
     - one gate a station and one for the fill bus, 76 gates
     - 11,457
     - 73,082
     - +10.6 ps, +4.6 ps
   * - M18
     - T17 with each branch's flops in runs of their own in the scan chains, and the ECO's port buffers
     - 3,800
     - 61,492
     - +12.5 ps, +3.4 ps

In T14 the tree builder built each gate's branch on its own, and the gated registers came out about 100 ps
behind the free ones (501 to 580 ps against 597 to 695 ps at one pair of stations, SS). The clock stage now hangs
the gates and one buffer for the free registers on the tap and puts delay buffers ahead of each early branch
until its mean arrival lies within half a buffer of the latest, which left 3.0 ps between gated and free
registers in T15.

T16 gated every unit and brought the propagated idle ratio to 3.3% and the recorded one to 6.4%, but the tree
stage found 4,935 hold misses and inserted 9,668 hold buffers. A probe of the tree stage before repair gave the
cause: 1,640 of the misses ended on the path table's frozen page, 1,464 on the egress's reorder buffer and 383
on the working page, nearly all at the scan input (``SI``) of a flop. The chains were stitched by location, so a
shift link often joined two flops on different gates' branches, which share little clock path. With 5% OCV on
some 150 ps of unshared tree a zero-delay link misses hold by about 20 ps. T17 first tried the other suspect,
the word that moves from a station's auxiliary register to its main register or from one fill bus column to the
next, and gave those one gate each, which did not help (11,457 hold buffers). M18 walks each branch's flops in a run of their own
within a chain, which took the tree stage's hold buffers to 3,800. The finished top still holds 6,377 hold
buffers against M17's 2,155, and 356 delay buffers balance its branches.

The first whole sign-off of M18's top then failed the electrical check's port buffer rule on ``reg_wdata[2]``,
which met logic without a buffer from placement on. The ECO stage's edit, which put the buffer back on
``pred_ready`` alone, now does so for every input that does not drive one buffer alone, and put seven back. A
second whole run failed the mutants check, because the sign-off runs the benches on the RTL as synthesis reads
it, flattened, where the new gate bench's bound monitors find no ``clock_gate`` and report that no gate closed.
That bench now runs in CI alone.
