Layout runs
===========

P1 is the first pass, whose stages were run by hand. M runs went through make from a clean level folder, M1 to
M4 on the RTL before the SRAM input registers and M6 on the RTL with them. T runs are trials in a scratch folder
that start from a stage of an M run and change one thing. Slack is the stage report's: setup at SS, hold at FF,
with the sign-off's derates. Up to M4 and in the T runs, the reports also counted coupling between switching
wires, which the sign-off does not, and read about 100 ps worse than it (see the record of flow timing against
the sign-off). Overflow counts global-route edges over the reduced capacity, none of which lacked free tracks
unless the entry says that routing stopped. Utilization is standard-cell area over the core less its SRAMs or
banks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - P1
     - bank
     - placed
     - -1.0 ps
     - 0.0 ns
     - -35 ps (no tree)
     -
     -
     - 46,949
     - 58.4%
   * - P1
     - bank
     - tree
     - -42.7 ps
     - -10.2 ns
     - -50.7 ps
     -
     -
     - 57,375
     - 66.5%
   * - P1
     - bank
     - finished
     - -163.1 ps
     - -126.0 ns
     - -37.0 ps
     - 154
     - 2
     - 61,559
     - 69.4%
   * - P1
     - top
     - placed
     - +16.3 ps
     - 0.0 ns
     - -0.8 ps
     -
     -
     - 60,760
     - 25.8%
   * - P1
     - top
     - finished
     - -143.3 ps
     - -184.1 ns
     - +0.5 ps
     - 1,081
     - 0
     - 90,124
     - 33.9%
   * - M1
     - bank
     - finished
     - -54.8 ps
     - -12.1 ns
     - -36.7 ps
     - 69
     - 0
     - 59,247
     - 67.4%
   * - M1
     - top
     - tree, global route stopped
     - -90.1 ps
     - -52.3 ns
     - +3.5 ps
     - 48 wires on 34 tracks at the north edge
     -
     - 71,234
     - 29.0%
   * - M2
     - top
     - placed
     - +23.3 ps
     - 0.0 ns
     - -1.0 ps
     -
     -
     - 59,636
     - 25.5%
   * - T1 to T6
     - top
     - tree, on M2's placement
     - -252.5 to -113.3 ps
     - -887.8 to -78.7 ns
     - -0.4 to +1.0 ps
     -
     -
     -
     -
   * - T7
     - top
     - tree
     - -67.4 ps
     - -29.8 ns
     - -10.3 ps
     -
     -
     - 72,385
     - 29.4%
   * - T9
     - top
     - ECO round
     - +2.5 ps
     - 0.0 ns
     - -22.4 ps
     - 144
     - 0
     - 80,545
     - 32.1%
   * - T10
     - top
     - tree, global route stopped
     - -129.0 ps
     - -113.4 ns
     - -0.6 ps
     - 644 nets on 618 tracks
     -
     -
     -
   * - M3
     - bank
     - finished
     - -63.4 ps
     - -17.0 ns
     - -4.6 ps
     - 69
     - 0
     - 55,435
     - 64.9%
   * - M3
     - top
     - finished
     - -114.5 ps
     - -13.1 ns
     - 0.0 ps
     - 354
     - 0
     - 75,578
     - 30.8%
   * - T11
     - top
     - ECO rounds on M3's routed top
     - -51.6 ps
     - -12.5 ns
     - -0.3 ps
     -
     - 0
     - 74,584
     -
   * - M4
     - bank
     - finished
     - -48.9 ps
     - -16.8 ns
     - -2.0 ps
     - 61
     - 0
     - 54,547
     - 64.3%
   * - M4
     - top
     - finished
     - -49.7 ps
     - -2.5 ns
     - -24.1 ps
     - 197
     - 0
     - 78,198
     - 31.1%
   * - T12
     - top
     - ECO rounds, on M4's tree, route repair at zero margin
     - -37.2 ps
     - -8.1 ns
     - +0.1 ps
     - 476
     - 0
     - 75,501
     - 29.9%
   * - T13
     - top
     - ECO rounds, own H and delay, on M4's placement
     - -21.3 ps
     - -2.5 ns
     - +0.4 ps
     - 359
     - 0
     - 79,353
     - 31.0%
   * - M6
     - bank
     - finished
     - +13.5 ps
     - 0.0 ns
     - +6.5 ps
     - 13
     - 0
     - 48,757
     - 61.8%
   * - M6
     - top
     - finished
     - +12.0 ps
     - 0.0 ns
     - +8.9 ps
     - 145
     - 0
     - 57,295
     - 24.0%
   * - T14
     - bank
     - ECO rounds, SRAM registers beside their SRAMs
     - +20.2 ps
     - 0.0 ns
     - +5.2 ps
     - 26
     - 0
     - 49,541
     - 62.3%
   * - M7
     - bank
     - finished
     - +20.1 ps
     - 0.0 ns
     - +5.2 ps
     - 26
     - 0
     - 49,541
     - 62.3%
   * - M7
     - top
     - finished
     - +19.0 ps
     - 0.0 ns
     - +6.7 ps
     - 182
     - 0
     - 56,945
     - 24.0%
   * - M8
     - bank
     - finished, M7's layout with a new GDS
     - +20.1 ps
     - 0.0 ns
     - +5.2 ps
     - 26
     - 0
     - 49,541
     - 62.3%
   * - M8
     - top
     - finished
     - +11.0 ps
     - 0.0 ns
     - +8.8 ps
     - 200
     - 0
     - 56,767
     - 24.0%
   * - M9
     - top
     - finished
     - +4.3 ps
     - 0.0 ns
     - +0.4 ps (with the margin)
     - 141
     - 0
     - 57,707
     - 24.3%
   * - M10
     - top
     - finished
     - +5.4 ps
     - 0.0 ns
     - +9.2 ps
     - 164
     - 0
     - 57,714
     - 24.3%
   * - M11
     - top
     - finished
     - +13.8 ps
     - 0.0 ns
     - +7.2 ps
     - 
     - 0
     - 57,256
     - 24.4%
   * - M12
     - top
     - finished, M11 with the ECO buffer on ``pred_ready``
     - -0.2 ps
     - -0.2 ps
     - +8.6 ps
     - 
     - 0
     - 57,255
     - 24.4%
   * - M13
     - both
     - finished, from a clean build of commit 463a0b6
     - bank +20.1 ps, top -0.2 ps
     - 0.0 ns, -0.2 ps
     - bank +5.2 ps, top +8.6 ps
     - 
     - 0
     - 49,541 and 57,255
     - 62.3% and 24.4%
   * - M14
     - top
     - finished, M13's bank, the sequencer's transform hold
     - +1.2 ps
     - 0.0 ns
     - +3.5 ps
     - 
     - 0
     - 57,098
     - 24.4%
   * - M15
     - both
     - finished, from a clean build of commit d028023, the same layouts as M13's bank and M14's top
     - bank +20.1 ps, top +1.2 ps
     - 0.0 ns
     - bank +5.2 ps, top +3.5 ps
     - 26 and 144 edges, all with free tracks
     - 0
     - 49,541 and 57,098
     - 62.3% and 24.3%
   * - M16
     - both
     - finished, commit cdeefd5: bank at 63% start, east banks mirrored, top routed margins
     - bank +18.5 ps, top +11.6 ps
     - 0.0 ns
     - bank +5.0 ps, top +3.8 ps
     - 11 and 159 edges, all with free tracks
     - 0
     - 48,682 and 57,677
     - 64.4% and 24.5%
   * - M17
     - both
     - finished, M16 with the scan port wires spaced, commit 3048eca
     - bank +18.5 ps, top +15.4 ps
     - 0.0 ns
     - bank +5.0 ps, top +3.0 ps
     - 11 and 122 edges, all with free tracks
     - 0
     - 48,682 and 57,511
     - 64.4% and 24.4%
   * - T14
     - top
     - finished, the crossbar's stations gated, a tree on each gate's net
     - +12.5 ps
     - 0.0 ns
     - +3.1 ps
     -
     - 0
     - 64,246
     -
   * - T15
     - top
     - finished, T14 with the clock branches balanced
     - +13.2 ps
     - 0.0 ns
     - +3.1 ps
     -
     - 0
     - 60,157
     -
   * - T16
     - top
     - finished, every unit gated (98 gates)
     - +11.8 ps
     - 0.0 ns
     - +4.9 ps
     -
     - 0
     - 69,473
     -
   * - T17
     - top
     - finished, one gate a station and one for the fill bus (76 gates)
     - +10.6 ps
     - 0.0 ns
     - +4.6 ps
     -
     - 0
     - 73,082
     -
   * - M18
     - both
     - finished, commit db65bff: the top's clock gates, chains by clock branch, port buffers by ECO
     - bank +18.5 ps, top +12.5 ps
     - 0.0 ns
     - bank +5.0 ps, top +3.4 ps
     - 11 and 95 edges, all with free tracks
     - 0
     - 48,682 and 61,492
     - 64.4% and 25.5%
   * - M19
     - both
     - finished, commit 9dd592c: the crosstalk settings of trial T30 (spacing rules in the bank, quiet nets and a
       clock delay ahead of the banks at the top)
     - bank +23.7 ps, top +15.7 ps
     - 0.0 ns
     - bank +4.9 ps, top +2.2 ps
     - 110 and 132 edges, all with free tracks
     - 0
     - 49,549 and 60,385
     - 66.0% and 25.7%
   * - M20
     - both
     - finished, trial T39's build of the settings of commit 2bf53ea: the top's clock with gate clones and port
       register branches, the spaced clock trunk, the quiet rule from M2, no extra input hold
     - bank +23.7 ps, top +19.8 ps
     - 0.0 ns
     - bank +4.9 ps, top +9.4 ps
     - bank as M19, top 200 entries in the congestion report (119 on M19 rebuilt), routed with no marker
     - 0
     - 49,549 and 59,624
     - 66.0% and 25.6%
   * - M21
     - both
     - finished, commit 81d186d: the register port's core reset flag with a round trip, the bank as M20
     - bank +23.7 ps, top +7.7 ps
     - 0.0 ns
     - bank +4.9 ps, top +9.1 ps
     - bank as M20, top 323 entries in the congestion report, routed with no marker
     - 0
     - 49,549 and 61,716
     - 66.0% and 26.0%
   * - M22
     - both
     - finished, commit 20bfd01: an access raised during the register port's own reset is marked, the bank as
       M20
     - bank +23.7 ps, top +17.6 ps
     - 0.0 ns
     - bank +4.9 ps, top +9.2 ps
     - bank as M20, top 100 entries in the congestion report, routed with no marker
     - 0
     - 49,549 and 60,129
     - 66.0% and 25.6%
   * - M23
     - both
     - finished, commit 1724fa8: the register port's round trip goes on through a port reset, the bank as M20
     - bank +23.7 ps, top +0.0 ps
     - 0.0 ns
     - bank +4.9 ps, top +9.1 ps
     - bank as M20, top 240 entries in the congestion report, routed with no marker
     - 0
     - 49,549 and 61,699
     - 66.0% and 26.2%
   * - M24
     - top
     - finished, commit cccf27c: M23's routed top through the ECO stage again, with a threshold swap on its late
       paths ahead of the routed repair
     - top +19.7 ps
     - 0.0 ns
     - top +9.1 ps
     - as M23; the routed repair after the swap resized or moved 24 cells and routed their nets again, with
       no marker
     - 0
     - 61,699, of which 21 SLVT
     - 26.2%

M11 rebuilt the top with the final power grid, the scan ports' setup false paths removed, and the other
inputs' hold margin. Its whole sign-off (``build/signoff/gyrfalcon``) read setup +27.0 ps and hold +8.2 ps, IR
1.35%, and found ``pred_ready`` meeting logic with no port buffer. M12 is M11 with the ECO stage's new edit
(``eco/gyrfalcon/pred_ready_buffer.tcl``). Its stage report reads -0.2 ps, and the sign-off's slack, electrical
and routing checks on a copy of it pass with setup +12.9 ps and hold +8.2 ps. M12 has had no whole sign-off.

M13 rebuilt both levels from an empty build folder on commit 463a0b6, and each stage came out as in M8 and M12.
The bank's whole sign-off passed (setup +23.8 ps, hold +4.5 ps). The top's whole run (``signoff run
signoff/gyrfalcon.toml``, 80 minutes beside other jobs) read setup +12.9 ps, hold +8.2 ps, IR and DRC as M11,
and failed only on the three rows of signoff/pending, under which nothing failed any more, and on the record of
M11's setup slack. The rows were removed. M14 rebuilt the top with the sequencer's transform hold (review C6).
M15 rebuilt both levels on commit d028023 and gave the same layouts. Its whole sign-off passed at both levels
(bank setup +23.8 ps and hold +4.5 ps, top +6.7 ps and +9.3 ps), see :doc:`signoff_m15`. M16 sized the bank
for 63% at the start and mirrored the east banks (:doc:`outline`). Its bank passed the whole sign-off, and its
top failed on electrical and ir, see :doc:`signoff_m17`. M17 rebuilt the top with spaced scan port wires and the
new bump map, and the bank again from the same commit, which gave the same bank layout byte for byte. Built a
second time from an empty folder, M17 gave the same stage reports, and its whole sign-off passed at both levels
(bank setup +24.7 ps and hold +1.9 ps, top +21.5 ps and +8.3 ps), as did ``make measure``. Release run R1
built commit de7a858 from a clean clone, gave the same layouts, and passed the whole sign-off of both levels with
the release bars, see :doc:`release_1_0`. T14 to T17 and M18 put clock gates on the top's registers, see :doc:`top_gates`.
M18 rebuilt the bank, byte for byte as M17's, and a top with 76 gates, whose whole sign-off passed at both levels
(top setup +13.7 ps and hold +9.7 ps) and whose recorded idle power is 6.5% of full load, as did ``make
measure``. Release run R2 built commit cb12e94 in a clean clone, gave the same layouts byte for byte, and passed
the whole sign-off of both levels with the release bars, see :doc:`release_1_1`. T18 to T32 tried spacing rules,
crosstalk-aware repair, quiet nets and a clock delay ahead of the banks against crosstalk, see :doc:`crosstalk`;
they are not in the table above. M19 built T30's settings (commit 9dd592c) in a clean clone, gave T30's layouts
byte for byte, and passed the whole sign-off of both levels with ``--record`` (bank setup +28.2 ps and hold
+5.0 ps, top +23.1 ps and +8.6 ps), as did ``make measure``. Release run R3 built commit 2cfc77e in a clean
clone from an empty build folder, gave M19's cell counts and cell areas, and ran the whole sign-off of both
levels with the release bars, see :doc:`release_1_2`. The layouts of M19 were built again at the start of the
work on release 1.3 and came out with M19's stage reports. On them the flat check, which now judges both corners
against the top's own reference, reads +16.3 ps of hold at SS. T33 to T40 changed the top's clock stage and tried
three plans against coupling on the long links, see :doc:`top_clock_1_3`; they are not in the table above. M20 is
T39's build, from an empty build folder. Its bank came out as M19's, figure for figure, and its whole sign-off
passed at both levels with ``--record`` (top setup +20.7 ps and hold +8.8 ps). Release run R4 built commit
ec170a6 in a clean clone, see :doc:`release_1_3`. M21 rebuilt both levels from an empty build folder on commit
81d186d, which changes the register port alone. The bank came out as M20's, and the top, laid out anew, passed
the whole sign-off of both levels with ``--record`` (top setup +21.0 ps and hold +8.5 ps), as did ``make measure``,
see :doc:`reg_port_reset`. M22 laid the top out again in M21's build folder on commit 20bfd01, which changes the
register port alone. The bank's synthesis ran again, since it reads every RTL file, and gave the same cell
count; its layout stages did not run again, and its GDS was streamed again from the same database, since that
step follows the files' dates. Both levels passed the whole sign-off with
``--record`` (top setup +30.2 ps and hold +6.8 ps), as did ``make measure``, see :doc:`reg_port_reset`.

M23 laid the top out again in the same build folder on commit 1724fa8, which changes the register port alone
(one ``clk`` flop and a two-stage synchronizer more). As for M22, the bank's synthesis ran again with the same cell
count and its GDS was streamed again from the same database; its layout stages did not run. Both levels
passed the whole sign-off with ``--record`` (top setup +4.0 ps and hold +8.8 ps), but flat timing across both
levels (``make measure-flat``) read -4.5 ps of setup at SS, from ``pred_ready`` into the egress's output stage.
M24 took M23's routed top through the ECO stage again with a new script, ``eco/gyrfalcon/threshold_swap.tcl``,
which gives the cells of the paths that miss 20 ps their SLVT twin before the routed repair: 21 cells swapped, in
place. The routed repair then resized or moved a few cells near them and routed their nets again. The top's whole sign-off passed again with ``--record``, and ``make measure``
passed, see :doc:`reg_port_reset`.

M5, the first run with the new reading of timing, was stopped when the SRAM input registers landed, and M6 took
its place. M6 and M7 placed the bank at +20.0 and +22.0 ps and the top at +49.6 and +52.8 ps. M8 changed only
the GDS step, which left the bank's layout as it was, and gave the top's hold repair a margin on its stream
inputs. M9 and M10 rebuilt the top alone on M8's bank, with the new power grid (M7 straps lined up with the
banks, a dense M8 mesh and M9 straps in groups under the bumps) and a wider cut pitch in the via stacks from the
M2 rails to M7. M10 extends the hold margin to every input on clk. The tops placed at +52.8, +61.5 and +61.5 ps,
and their hold is read without the margin where the table gives a figure alone.

A drc run of M8's top was stopped after 74 of its 362 windows, which held about 22,000 markers of rule
V6.S.1-2-3 (45 nm between V6 cuts). Each via stack from an M2 rail to an M7 strap had eight V6 cuts 34 nm
apart. With a cut pitch of 0.078 um on that connection every V6 array of M9 and M10 has its cuts 46 nm apart,
as the DEF's via definitions show. No drc run has judged M10's top.

Records of the runs that decided something:

- :doc:`top_north_edge` (M1, M2, T9): scan ports above their columns, port buffers straight in.
- :doc:`top_clock` (T1 to T6, T12, T13): the top's registers behind a shared delay on a tree of their own.
- :doc:`top_repair` (T6, T7, T9, T12): placement margin, threshold swaps, hold margin and the route stage's aim.
- :doc:`top_regions` (M3, T10): station regions tried and dropped.
- :doc:`eco_rounds` (M3, T11, M4): repair rounds on extracted wires in the ECO stage.
- :doc:`timing_aim` (M4, M6): the flow's timing read as the sign-off reads it.
- :doc:`bank` (P1, M1, M3, M4, M6, M7): the bank's runs and its SRAM input registers.
- :doc:`sram_pin_drc` (M7, M8): the SRAM's abstract in the GDS and rule M4.S.2 at its pin edge.
- :doc:`input_hold` (M7 to M10): hold margin on the top's inputs for flat timing.
- :doc:`timing_guards` (M15, M16): coupling-aware timing and the SRAM's paths.
- :doc:`outline` (M15, M16): the bank at 63% starting utilization and the mirrored east banks.
- :doc:`signoff_m15` (M15): the whole sign-off of both levels on the earlier outline.
- :doc:`signoff_m17` (M16, M17): the whole sign-off of both levels on the final outline.
- :doc:`release_1_0` (R1): the release run of commit de7a858.
- :doc:`top_gates` (T14 to T17, M18): clock gates at the top, their tree, and idle power before and after.
- :doc:`release_1_1` (R2): the release run of commit cb12e94.
- :doc:`crosstalk` (M18, T18 to T32, M19): crosstalk on release 1.1, the hardening plans tried, and the layouts of
  release 1.2.
- :doc:`release_1_2` (R3): the release run of commit 2cfc77e.
- :doc:`top_clock_1_3` (M19 rebuilt, T33 to T40, M20): flat timing at both corners, the top's clock and the long
  links.
- :doc:`release_1_3` (R4): the release run of commit ec170a6.
- :doc:`hold_buffers_1_3` (M20, T41): the top's hold buffers by class, and hold repair without padding.
- :doc:`top_noise_nets` (T42): the noise screen's five top nets, spaced past the extraction's coupling range.
- :doc:`stations_1_4` (T43): the link table, the estimate and review of wire stations, and a top with stations on
  banks 0 and 4.
- :doc:`reg_port_reset` (M21 to M24): the register port at a core reset, its benches, and the top laid out
  again.

The pictures of the last run's bank and top are ``doc/images/bank.png`` and ``doc/images/gyrfalcon.png`` (``make
picture``), and the top's pin order is in ``build/gyrfalcon/finish/pin_order.txt``. The whole sign-off has judged
M13's top, both levels of M15, M17, M18 and M19, and M16's bank, see :doc:`signoff_m15`, :doc:`signoff_m17`,
:doc:`top_gates` and :doc:`crosstalk`. The layouts of M19 pass the floorplan and scan check (``make bank-check gyrfalcon-check``), the flow check (``make
check-flow-bank check-flow-gyrfalcon``) and ``make measure``.
