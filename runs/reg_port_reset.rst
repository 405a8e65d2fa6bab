Register port at a core reset (M21, M22, M23)
=============================================

The register port ends an access that is open at a core reset with ``reg_ack`` and read data 0, and the reset
returns every register to its reset value. On release 1.3 a write raised just before a short core reset could
still be carried out after it. The core reset set a flag on the ``clk`` side, and the flag cleared at the first
``clk`` edge out of reset at which the synchronized request was low. A request that the ``reg_clk`` side had
raised before it saw the flag, still in its registers or in the request synchronizer when the spine left reset,
then met a cleared flag and was carried out. A flag of a few ``clk`` cycles could also fall before a slow
``reg_clk`` sampled it.

The fix came in three steps, each found by a bench:

- 3687e73: the flag clears only after a round trip. A probe goes to the ``reg_clk`` side, which answers once it
  sees the flag and the probe with its own request low, and the flag clears when the answer is seen with the
  request low.
- 2a11b82: a random stress bench of the port and a bench of the whole design with three core resets in quick
  succession found that an answer still on its way from the previous round trip could clear a later reset's
  flag. The ``reg_clk`` side now changes a tick at each edge at which it sees the flag, and the probe rises only
  after four ticks. The stress bench also found that an access raised while the port still closed the previous
  one, or recovered from its own reset, waited for the flag and was carried out after the reset. Such an access
  is now marked while no flag is seen and ends with read data 0 if the flag comes before the port takes it.
- 81d186d: the committed unit bench (``make test-reg-port``) found that a second port reset during the recovery
  from the first kept the record of a low ``reg_req`` from before it. The record now starts at each reset.

A core reset that falls while an earlier one's flag stands still extends it, and an access that waits for the
earlier reset is carried out after the later one. The interface document states this case. At M21 it gave up
to nine ``reg_clk`` edges after ``rst_n`` rises for the flag (25.1 to 29.8 ns after the spine's release in a copy
of the bench's ``reset_core`` run at ``reg_clk`` 4 ns, seed 1); the section on M23 below gives the figures that
later runs measured and that the interface gives now.

Benches
-------

Runs of the benches on each RTL. The locked bench's ``reset_core`` holds twelve core resets of one to five
``clk`` cycles that meet a write of ``TARGET_SLOT``. The copy of the bench at other ``reg_clk`` periods (start-up
and watchdog scaled, resets up to 25 ``clk`` cycles) and the stress and three-reset benches were run outside the
repository; the unit bench is tests/reg_port_tb.sv.

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.3
     - 3687e73
     - 2a11b82
     - 81d186d
   * - ``reset_core``, ``reg_clk`` 4 ns, seeds 1 to 3
     - 2, 1 and 3 of 12 writes carried out after the reset
     - pass
     - pass
     - pass
   * - ``reset_core`` copy, ``reg_clk`` 16 ns, seeds 1 and 2
     - 12 of 12 in each
     - pass (also at 8 and 40 ns)
     -
     -
   * - whole design, three core resets, ``reg_clk`` 7.3 and 25 ns
     -
     - 723 of 3,472 and 164 of 3,360 trials raced
     - none raced
     -
   * - stress bench of the port, 24 runs at 4 to 100 ns
     -
     - fails (3 errors in seed 11 at 9.9 ns)
     - 24 pass
     -
   * - unit bench, 7 runs at 4 to 59.8 ns
     -
     - 7 fail on the reset checks
     - 7 fail on the port reset record
     - 7 pass

Layout
------

M21 laid out the top again from its synthesis on, at 8 threads, on the RTL of commit 81d186d, which adds 16
flops to the register port (7 on ``reg_clk``, 9 on ``clk``). The bank was built again from the same commit and
came out as M20's: its stage reports and its picture are the same, and its sign-off figures equal M20's recorded
ones but for those named below. Both levels then passed their
whole sign-off with ``--record``. The first top run failed only on ``levels``, since no run of the bank's own had
judged its GDS in the new build folder, and it counted the banks' power as 0; after the bank's run (SIGNOFF PASS,
28 checks), the top's second run gave::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyrfalcon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's recorded figures are M20's but for the bench's times and its power (72.67 to 72.63 mW), which follow
the workload run of the design's bench: register accesses after a reset now wait for the flag's round trip, so
the workload starts at 601 ns instead of 576 ns.

.. list-table:: The top, M20 against M21 (sign-off, stage reports and ``make measure``)
   :header-rows: 1

   * - Figure
     - M20
     - M21
   * - setup at SS, functional mode, sign-off (estimate)
     - +20.7 ps
     - +21.0 ps
   * - hold at FF, sign-off
     - +8.8 ps
     - +8.5 ps
   * - setup at TT and FF, hold at SS and TT, sign-off
     -
     - +108.7, +156.2, +16.5 and +11.7 ps
   * - finish stage report, setup and hold
     - +19.8 ps, +9.4 ps
     - +7.7 ps, +9.1 ps
   * - synthesized cells (sign-off ``size``)
     - 45,849
     - 46,484
   * - finished cells, taps and fill left out
     - 59,624
     - 61,716
   * - SLVT share of cells
     - 2.1%
     - 0.0%
   * - cell area
     - 8,659.2 um2
     - 8,804.8 um2
   * - wire length
     - 539,688 um
     - 563,449 um
   * - power at TT with the banks' own runs
     - 593.1 mW
     - 592.9 mW
   * - static IR drop, VDD and VSS
     - 1.23% and 1.37%
     - 1.23% and 1.37%
   * - mutants caught (all, control), lines and branches covered
     - 100%, 95%, 99.2%, 96.9%
     - 100%, 95%, 98.9%, 96.6%
   * - flat setup at SS and FF, hold at SS and FF
     - +16.3, +151.0, +16.3, +5.0 ps
     - +15.4, +154.3, +16.3, +5.0 ps
   * - idle power, recorded activity (propagated)
     - 7.2% (3.6%)
     - 7.1% (3.6%)
   * - crosstalk, windowed setup and hold, top on the bank's views
     - -53.1 ps, -0.5 ps
     - -69.8 ps, -7.3 ps
   * - crosstalk, windowed setup and hold, flat
     - -76.4 ps, -0.6 ps
     - -138.4 ps, -7.3 ps
   * - bank views less flat slack, setup and hold
     - up to +24.9 ps and +21.6 ps
     - -2.2 to +25.0 ps and -0.9 to +21.4 ps
   * - noise screen at the top
     - 5 of 2,618 nets
     - 2 of 2,662 nets (worst 0.413, a scan enable branch)

The register port's change is small, but it moved the placement of the whole spine, and the layout differs in
ways that have nothing to do with the port. The sign-off's setup slack is the same to 0.3 ps, while the finish
stage's own report reads 12 ps lower, on paths into the egress's output stage. Global routing left 323
entries in the congestion report against 200 on M20, and the router left no marker. The crosstalk estimate,
which is not a sign-off check, is worse: the worst link is now bank 3's from the switch (-138.4 ps flat, 233 um
of wire with 28.6 fF of coupling), where M20's was bank 0's to the switch. The noise screen, on the other hand,
fails on 2 nets where M20 failed on 5. The reset and register port pins, which the pin placer orders within
their stretch of the north edge, moved too (``rst_n`` by 21.2 um, the register port's by up to 1.0 um), the register port's clock now
arrives 162.7 ps after its pin at SS against 115.6 ps, and the scan chains' lengths changed, so a chip's ``reg_clk``
balance and scan patterns made for M20 must be made again (``doc/integration.rst``). The bench's other figures (transform 7,468 cycles, grid interval 9,588,
prediction latency 18,462, ``one_bank`` 7,700, bank read latency 7) did not change; the extraction of 16 paths
reads 6,608 cycles against 6,614.

An access raised in the port's own reset (M22)
----------------------------------------------

The marks of an access raised before the port can take it (``request_early`` and ``request_cut``, from
2a11b82) were cleared while ``reg_reset_n`` was low. An access that the host raised during a ``reg_rst_n`` reset,
after the port had seen ``reg_req`` low in it, was therefore never marked. When the port left its reset it
already saw the core reset flag of an ``rst_n`` that had fallen after the access rose, so the access waited like
one made during the core reset and was carried out once the flag cleared. Commit 20bfd01 clears the marks only
when ``reg_req`` is seen low. The port cannot leave a reset before it has seen ``reg_req`` low after the reset's
first edge, which clears them, so no mark from before a port reset outlives it.

.. list-table:: Benches on the RTL before and after 20bfd01
   :header-rows: 1

   * - Bench
     - 81d186d
     - 20bfd01
   * - locked bench, run ``reset_core`` (task ``port_reset_access_sweep``: eight writes of ``TARGET_SLOT`` raised
       in a port reset, core resets of 1 to 37 ``clk`` cycles), ``reg_clk`` 4 ns
     - 8 of 8 writes carried out after the core reset, on seeds 1, 2, 3 and the design's seed 6
     - pass on seeds 1 to 9; the design's 14 bench runs pass
   * - ``make test-reg-port``, 7 runs at 4 to 59.8 ns, and ``make test-reg-port-bad``
     - 7 pass, the bad input fails
     - 7 pass, the bad input fails
   * - random bench of the port, outside the repository: 40,000 trials a run at ``reg_clk`` 4 to 60 ns, port
       resets (single and back to back), zero to two core resets of 1 to 40 ``clk`` cycles, ``reg_req`` raised
       before, during and after the port reset
     - 1,226 and 1,078 accesses carried out that were raised before ``rst_n`` fell and not taken (seeds 21 and
       22)
     - none in six runs, 240,000 trials (seeds 11 to 14, 21 and 22), no hang, no ``reg_ack`` in a port reset

The random bench failed 125 to 171 trials of 40,000 on the new RTL for other reasons. Every failing trial that
was read traced to two ``reg_rst_n`` pulses that leave the port no ``reg_clk`` edge out of reset in between,
which the port counts as one reset. An access that the host raised between the pulses is then one raised during
the reset: the port carries it out and acknowledges it after the release, and a host that lowers ``reg_req``
after the second pulse, as after a port reset, can meet the port taking the access from its last sampled
request with the pins as they are then, and raising ``reg_ack`` while ``reg_req`` is low. The RTL before the
change does the same, so 20bfd01 did not bring it. It is documented, not mended (``doc/interface.rst``,
section "Resets", gives host timing that avoids it). One more trial kept a mark that 20bfd01 now keeps: the host
lowered ``reg_req`` after a cut access for 3.6 ns with no ``reg_clk`` edge inside and raised the next access,
which then ended with ``reg_ack`` and 0 instead of waiting. A host that drives ``reg_req`` from ``reg_clk``, as the
interface now states, cannot make such a pulse.

M22 laid the top out again in M21's build folder, at 8 threads, on the RTL of commit 20bfd01. The bank's
synthesis ran again and gave the same cell count, its layout stages did not run, and its GDS was streamed again
from the same database. The first whole sign-off of the top failed only on ``levels``, since no run of the
bank's own had judged the new RTL; after the bank's run (SIGNOFF PASS, 28 checks, every recorded figure as M21's)
the top's second run gave::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyrfalcon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top, M21 against M22 (sign-off, stage reports and ``make measure``)
   :header-rows: 1

   * - Figure
     - M21
     - M22
   * - setup at SS, functional mode, sign-off (estimate)
     - +21.0 ps
     - +30.2 ps
   * - hold at FF, sign-off
     - +8.5 ps
     - +6.8 ps
   * - setup at TT and FF, hold at SS and TT, sign-off
     - +108.7, +156.2, +16.5 and +11.7 ps
     - +116.2, +162.7, +18.2 and +14.4 ps
   * - finish stage report, setup and hold
     - +7.7 ps, +9.1 ps
     - +17.6 ps, +9.2 ps
   * - synthesized cells (sign-off ``size``)
     - 46,484
     - 46,373
   * - finished cells, taps and fill left out
     - 61,716
     - 60,129
   * - cell area
     - 8,804.8 um2
     - 8,674.3 um2
   * - wire length
     - 563,449 um
     - 542,703 um
   * - congestion report entries after global routing
     - 323
     - 100
   * - power at TT with the banks' own runs
     - 592.9 mW
     - 592.8 mW
   * - static IR drop, VDD and VSS
     - 1.23% and 1.37%
     - 1.23% and 1.37%
   * - mutants caught (all, control), lines and branches covered
     - 100%, 95%, 98.9%, 96.6%
     - 100%, 95%, 99.2%, 96.8%
   * - flat setup at SS and FF, hold at SS and FF
     - +15.4, +154.3, +16.3, +5.0 ps
     - +23.9, +159.1, +16.3, +5.0 ps
   * - idle power, recorded activity (propagated)
     - 7.1% (3.6%)
     - 7.1% (3.6%)
   * - crosstalk, windowed setup and hold, top on the bank's views
     - -69.8 ps, -7.3 ps
     - -23.8 ps, -7.2 ps
   * - crosstalk, windowed setup and hold, flat
     - -138.4 ps, -7.3 ps
     - -83.8 ps, -7.2 ps
   * - bank views less flat slack, setup and hold
     - -2.2 to +25.0 ps and -0.9 to +21.4 ps
     - -2.2 to +25.0 ps and -0.8 to +21.4 ps
   * - noise screen at the top
     - 2 of 2,662 nets (worst 0.413)
     - 7 of 2,626 nets (worst 0.428, a scan enable branch; three are ``rst_n``'s buffered nets to the
       reset synchronizers)
   * - top scan chains
     - 49 chains of 95 to 1,836 flops
     - the same
   * - hold and balance buffers at the top
     - 5,027 and 673
     - 4,706 and 681

The change to the port is two flops' reset term, but the top's synthesis and placement came out differently
throughout. The sign-off's setup slack rose by 9.2 ps and its hold slack fell by 1.7 ps, on the same paths
(``pred_ready`` into the egress's output stage). Global routing left 100 congestion entries, and the router no
marker. The crosstalk estimate, which is not a sign-off check, is better than M21's: its worst link is bank 0's
from the switch (-83.8 ps flat, 193.4 um of wire with 22.9 fF of coupling), and hold is limited by ``reg_req``
into the port (-7.2 ps). The noise screen, on the other hand, fails on 7 nets where M21 failed on 2. The pin
placer moved 77 pins within the register port's stretch of the north edge: ``reg_clk`` lies 4.9 um further west,
and the other register port pins, ``scan_en``, ``scan_out[44]`` and ``scan_out[48]`` moved by up to 10.5 um;
``clk``, ``rst_n``, the streams and the other scan pins stayed. The top's scan chains are M21's. The bench's
figures did not change.

A port reset over a core reset's release (M23)
----------------------------------------------

The answer to the core reset flag and the ``reg_clk`` side's tick were held at 0 while ``reg_reset_n`` was low.
The ``clk`` side then counted no ticks and saw no answer, so the flag of a core reset that had ended stood
through the whole port reset, however long, and the port held that core reset until some edges after its own
release. The ``reg_clk`` side saw the flag all along, so an access raised in the port reset was not marked, and a
second core reset that fell before the port took it joined the standing flag: the access waited and was carried
out after the second reset.

Commit 1724fa8 lets the round trip go on through a port reset. The answer follows the flag, the probe and the
request at every edge (a port reset holds the request low), and the tick toggles while the flag is seen. The
tick needs a reset for a defined value after power-up, and it now takes 0 only while the ``reg_clk`` side sees
both resets: a new ``clk`` register, ``core_in_reset``, follows the core's reset and crosses through a two-stage
synchronizer. The power-up reset holds both resets for four ``reg_clk`` cycles. The ``clk`` side counts no ticks
while the core is in reset, and the ``reg_clk`` side sees the core leave reset up to two edges later, so a port
reset over that release holds the ticks back by up to two edges; the hold checks below include that.

.. list-table:: Benches on the RTL before and after 1724fa8
   :header-rows: 1

   * - Bench
     - 20bfd01
     - 1724fa8
   * - locked bench, run ``reset_core`` (task ``port_reset_core_release_sweep``: eight writes of
       ``TARGET_SLOT`` raised 12 to 26 ``reg_clk`` edges after ``rst_n`` rose, in a port reset that began in
       that core reset or up to two edges after its release, and a second core reset of 1 to 37 ``clk`` cycles),
       ``reg_clk`` 4 ns
     - 8 of 8 writes carried out after the second core reset, on seeds 1, 2, 3 and the design's seed 6
     - pass on seeds 1 to 9; the design's 14 bench runs pass
   * - ``make test-reg-port`` with the new hold check (the port sees the flag clear within 12 ``reg_clk``
       edges of the spine's release), 7 runs at 4 to 59.8 ns
     - 7 of 7 fail the hold check: up to 22 and 23 edges with a port reset in the hold, 11 and 12 without
     - 7 pass: at most 12 edges with a port reset and 11 or 12 without; the ``clk`` side clears the flag 6 to 10
       edges after the spine's release
   * - ``make test-reg-port-bad``
     - fails as it must
     - fails as it must
   * - random bench of the port, outside the repository, with the hold counted also when a port reset falls in
       it: four runs of 40,000 trials at ``reg_clk`` 4 to 60 ns (one at 4 ns, seeds 41 to 44), two port resets
       at least 1.5 ``reg_clk`` periods apart at the pin and ``reg_req`` low for at least a period when it drops
     - the ``clk`` side clears the flag 7 to 10 edges after ``rst_n`` rises with no port reset in the hold, and
       8 to 18 with one, which the port sees up to 20 edges after the rise (bounded only by the bench's port
       reset lengths); 584 to 745 trials a run had a later core reset fall after the ninth edge with the earlier
       flag still seen, and in 187 to 311 of them the waiting access was carried out after the later reset
     - 7 to 10 edges without a port reset and 7 to 11 with one, which the port sees by the 12th and the 13th
       edge; 370 to 435 such trials a run, 87 to 90 carried out, all with the later reset falling inside that
       hold

The hold that the interface now gives is reconciled with these runs. From ``rst_n`` rising, the spine leaves
reset at the eighth ``clk`` edge (5.4 ns), in which at most two rising edges of ``reg_clk`` fall at 4 ns and one
at 5.4 ns or more. The unit bench checks 12 edges from the spine's release, with a synchronizer model that may
take a late change one edge later, so the port sees the flag clear at the latest at the 14th edge after
``rst_n`` rises; the random bench, which has no late model, read 13 at most. A later core reset always joins the
earlier one while the ``clk`` side's flag stands, which is at least to the seventh edge in the random bench, so
one that falls by the sixth edge counts as part of the earlier one. The interface gives both figures.
``doc/top.rst`` gives the unit bench's figures from the spine's release.

The random bench still failed 53 to 83 trials of 40,000 a run on 20bfd01 and 64 to 111 on 1724fa8. Seven failing
trials were read, four from runs with the bench's first host timing and three from the runs above. Five trace to
two ``reg_rst_n`` pulses that leave the port no ``reg_clk`` edge out of reset, which the port counts as one reset,
as the interface states; the bench spaces the pulses at its pin, and the reset synchronizer's two edges can eat
that space. The other two had a later core reset 7.9 and 8.5 edges after the earlier one's release, which the
bench, written to the interface's earlier figure of nine edges, took for a joined reset; the port had seen the
flag clear, took the waiting access, and ended it with ``reg_ack`` and 0 when the later flag came, which the
interface now allows. The other failing trials were not read, so the rise in their number on 1724fa8 is not
explained. No trial carried out an access raised before ``rst_n`` fell and not taken outside the hold of an
earlier reset, none hung, and none raised ``reg_ack`` in a port reset.

M23 laid the top out again in the same build folder, at 8 threads, on the RTL of commit 1724fa8, which adds one
``clk`` flop and a two-stage synchronizer on ``reg_clk`` to the register port. The bank's synthesis ran again and
gave the same cell count, its layout stages did not run, and its GDS was streamed again from the same database.
The bank's whole sign-off with ``--record`` passed (28 checks, every recorded figure as M22's), and then the top's
(29 checks) at +4.0 ps of setup at SS and +8.8 ps of hold at FF. Flat timing across both levels (``make
measure-flat``) then failed at -4.5 ps of setup at SS, from ``pred_ready`` into the egress's output register
``aux_valid``. The input budget counts from a reference register whose clock branch parts from the port
registers' at the tree's root, so the 5% derate on both branches takes about 50 ps from these paths, and flat
timing, with its own reference, reads them 8.5 ps worse than the sign-off. The routed repair keeps every cell's
flavor, so it had stopped at 0.0 ps in the finish stage's report.

Commit cccf27c adds ``eco/gyrfalcon/threshold_swap.tcl`` to the ECO stage: before the routed repair, the cells of
the paths that miss 20 ps take their SLVT twin, which has the same footprint and pins. M24 ran the top's ECO and
finish stages again on M23's routed database: 21 cells swapped in place, and the routed repair then resized or
moved 24 cells near them and routed their nets again, with no marker. Flat timing then read +15.1 ps. The top's
whole sign-off with ``--record`` passed again; the bank's run of M23 stands, since the bank did not change::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyrfalcon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In the top's run, the bench passes its 14 items, ``reset_core`` (seed 6) among them, the gate-level bench passes
``reset_core`` with the other nine tests on the synthesized and the finished netlists, equivalence proves 11,879 registers and 164 outputs against synthesis, and
``crossings`` passes with the new synchronizer under the round trip's entry.

.. list-table:: The top, M22 against M24 (sign-off, stage reports and ``make measure``)
   :header-rows: 1

   * - Figure
     - M22
     - M24
   * - setup at SS, functional mode, sign-off (estimate)
     - +30.2 ps
     - +21.3 ps
   * - hold at FF, sign-off
     - +6.8 ps
     - +8.8 ps
   * - setup at TT and FF, hold at SS and TT, sign-off
     - +116.2, +162.7, +18.2 and +14.4 ps
     - +105.3, +155.8, +30.0 and +16.3 ps
   * - finish stage report, setup and hold
     - +17.6 ps, +9.2 ps
     - +19.7 ps, +9.1 ps
   * - synthesized cells (sign-off record)
     - 46,373
     - 46,495
   * - finished cells, taps and fill left out, of which SLVT
     - 60,129, 0
     - 61,699, 21
   * - cell area
     - 8,674.3 um2
     - 8,861.3 um2
   * - wire length
     - 542,703 um
     - 571,136 um
   * - congestion report entries after global routing
     - 100
     - 240
   * - power at TT with the banks' own runs
     - 592.8 mW
     - 593.0 mW
   * - static IR drop, VDD and VSS
     - 1.23% and 1.37%
     - 1.23% and 1.37%
   * - mutants caught (all, control), lines and branches covered
     - 100%, 95%, 99.2%, 96.8%
     - 100%, 95%, 99.2%, 96.8%
   * - flat setup at SS and FF, hold at SS and FF
     - +23.9, +159.1, +16.3, +5.0 ps
     - +15.1, +152.5, +16.3, +4.0 ps
   * - idle power, recorded activity (propagated)
     - 7.1% (3.6%)
     - 7.2% (3.6%)
   * - crosstalk, windowed setup and hold, top on the bank's views
     - -23.8 ps, -7.2 ps
     - -48.5 ps, -3.7 ps
   * - crosstalk, windowed setup and hold, flat
     - -83.8 ps, -7.2 ps
     - -103.0 ps, -3.7 ps
   * - bank views less flat slack, setup and hold
     - -2.2 to +25.0 ps and -0.8 to +21.4 ps
     - -2.2 to +24.9 ps and -0.8 to +21.5 ps
   * - noise screen at the top
     - 7 of 2,626 nets (worst 0.428, a scan enable branch)
     - 7 of 2,670 nets (worst 0.529, a scan enable branch)
   * - top scan chains
     - 49 chains of 95 to 1,836 flops
     - 49 chains of 97 to 1,836 flops
   * - hold and balance buffers at the top
     - 4,706 and 681
     - 5,038 and 730

The top's synthesis and placement came out differently throughout, as with every change to the port. The
sign-off's worst setup path is still an input path from ``pred_ready`` into the egress. Global routing left 240
congestion entries, and the router no marker. ``make measure`` passed: the bank read latency of 7 cycles, no
unknown control output after reset, the Vt mix, flat timing, idle power with every one of the 372 clock gates
closed and scan shift on all 49 chains, and ``make handoff`` ran the Liberty check (within 1.2 ps on setup and
0.6 ps on hold). The
crosstalk estimate, which is not a sign-off check, is worse on setup than M22's: its worst flat path is bank 3's
link from the switch (-103.0 ps), and hold is limited by a fill bus net (-3.7 ps, better than M22). The noise
screen fails on 7 nets as on M22, but other ones: four scan enable branches (worst 0.529), one buffered net each
of ``rst_n`` and ``reg_rst_n`` into the reset synchronizers (0.433 and 0.441), and one gated clock leaf (0.364).
The bench's figures did not change.

Not checked
-----------

- Two core resets whose flags overlap count as one, and an access waiting for the first is carried out after
  the second. This is documented, not mended. The port cannot tell the two apart once its flag stands.
- The benches that found the stale answer and the access raised while the port closed the previous one (a
  stress bench of the port and a bench of the whole design with three resets) were run outside the repository
  and are not kept. The committed unit bench holds their scenarios and fails on the RTL of 3687e73. The unit
  bench's own limits are listed in ``doc/verification.rst``.
- ``reg_clk`` periods under 4 ns are outside the documented range and were not run. The copy of the design's
  bench at 100 ns fails for reasons that have nothing to do with the crossing (its host reads the frozen page too
  slowly); the unit bench covers the crossing up to 59.8 ns and the stress bench ran up to 100 ns.
- No formal proof covers the crossing; the sign-off's ``crossings`` check judges only its structure.
- The crosstalk regression of M21 was not traced further; M22 reads better without a change aimed at it.
- The random benches of 20bfd01 and 1724fa8 ran outside the repository and are not kept. The hold figure of 14
  edges from ``rst_n`` is derived from the unit bench's checked 12 edges from the spine's release and the spine's
  eight ``clk`` cycles; no run measured 14.
- The threshold swap's margin of 20 ps was set once from M23's gap between the finish stage's report, the
  sign-off and flat timing; no other margin was tried. ``runs/signoff.csv`` holds M24's figures, since M24's run
  with ``--record`` wrote over M23's; M23's are in the text above.
- The noise screen's failing nets change with each layout of the top (M22: four scan enable branches and three
  of ``rst_n``'s nets; M24: four scan enable branches, a net each of ``rst_n`` and ``reg_rst_n`` and a clock
  leaf); no change aimed at them.
- The committed unit bench still raises no ``reg_req`` during a port reset, and its port resets last two to six
  edges, so it draws no long port reset over a core reset's release; the locked bench's sixteen writes at
  ``reg_clk`` 4 ns and the random bench above cover those cases.
