Register port at a core reset (M21)
===================================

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
earlier reset is carried out after the later one. The interface document states this case, and the flag stands
for up to nine ``reg_clk`` edges after ``rst_n`` rises (25.1 to 29.8 ns after the spine's release in a copy
of the bench's ``reset_core`` run at ``reg_clk`` 4 ns, seed 1).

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
- The crosstalk regression of M21 was not traced further. No run tried to bring it back.
