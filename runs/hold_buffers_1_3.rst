The top's hold buffers (release 1.3)
====================================

M20's top carries 5,090 hold buffers, against 2,155 in release 1.0. ``make measure-hold-buffers`` sorts them by
the path that each one serves and by the modes and corners in which it is needed. It times the finished top on
the bank's views with the flow's hooks, as the repair did, in both modes at SS and FF. For each buffer it takes
the worst hold path through it in every scene and calls the buffer needed there when that path's slack is less
than the buffer's own delay on it. The path's class comes from its ends: scan shift (a scan port or a scan input
pin), into the banks, out of the banks, the top's ports, and register to register within the spine. Series runs of
buffers share one slack, so the report also counts how many of a run's smallest delays fit into it. That count
leaves out paths that pass two runs and reads high.

M20
---

.. list-table:: M20, hold buffers by class (make measure-hold-buffers)
   :header-rows: 1

   * - Class
     - Buffers
     - Needed alone at FF, both modes
     - Needed alone nowhere
     - Removable together, estimate
   * - scan shift
     - 1,211
     - 1
     - 1,210
     - 1,036
   * - into the banks
     - 0
     - 0
     - 0
     - 0
   * - out of the banks
     - 0
     - 0
     - 0
     - 0
   * - ports
     - 1,090
     - 0
     - 1,090
     - 527
   * - within the spine
     - 2,789
     - 0
     - 2,789
     - 2,708

No buffer is needed at SS, where the worst hold slack is +28.8 ps, and the two modes read alike: hold checks do
not depend on the period, and the scan inputs are timed in the functional mode too. Most buffers see 20 to 40 ps
of hold slack at FF, three or four times the delay of a BUFx2. The ports class is mostly ``srs_data`` into
``u_ingest.beat_data``, eight to eleven buffers a bit, and the spine class is mostly the copy from
``u_refine.u_path_table.working`` to ``frozen`` (1,418 buffers end there). On those paths the capturing branch lies
10 to 30 ps behind the launching one at FF, and 5% of the clock latency is spent on each side for the ports.

The route stage added 2,174 of the 5,090 buffers for 19 ends under the margin. Replaying that stage on M20's
tree gave the same picture: after setup repair 10 ends missed the 3 ps margin at FF and hold repair put in
2,316 buffers. The router's hold repair pads ends that already meet the margin unless it is told to mend only
those that miss it, and with that option the same replay put in 21 buffers and ended at +3.6 ps. Wire estimates
were not the cause: on M20's finished layout, placement and global-route estimates read the hold paths through
the buffers within 1.1 ps of the extracted figure (median of 204 buffers).

Trial T41
---------

T41 builds M20 with hold repair at the top mending only the ends that miss the margin, at the tree, route and
ECO stages (a hook in ``tools/pnr_hooks.tcl``, called from ``repair_paths``, and ``hold_padding 0`` in the top's
settings). The margin stays at 3 ps. The bank and the top's placement came out byte for byte as M20's.

.. list-table:: M20 against T41, hold buffers by class
   :header-rows: 1

   * - Class
     - M20
     - T41
     - T41 needed alone at FF
     - T41 needed alone at SS and FF
   * - scan shift
     - 1,211
     - 650
     - 49
     - 2
   * - ports
     - 1,090
     - 1,020
     - 15
     - 0
   * - within the spine
     - 2,789
     - 533
     - 1
     - 0
   * - all
     - 5,090
     - 2,203
     - 65
     - 2

.. list-table:: M20 against T41, timing in ps
   :header-rows: 1

   * - Run
     - Finish stage setup, hold
     - Top sign-off setup SS
     - Top sign-off hold SS, TT, FF
     - Flat setup SS, FF
     - Flat hold SS, FF
     - Cells
   * - M20
     - +19.8, +9.4
     - +20.7
     - +27.7, +14.6, +8.8
     - +16.3, +151.0
     - +16.3, +5.0
     - 59,624
   * - T41
     - +10.4, +3.5
     - +6.3
     - +10.9, +7.9, +2.1
     - +5.3, +145.1
     - +14.1, +3.0
     - 57,380

The top's sign-off timing group passed on T41 (``signoff run signoff/gyrfalcon.toml --only timing``), and so did
flat timing against its limit of 0 ps, but T41 misses the aim of +10 ps of setup at SS on the top and flat, so it
was not kept. Its worst flat setup path runs from ``pred_ready`` through two BUFx6f hold buffers on the
``pred_ready`` tree to ``u_egress.u_output.main_data[117]``, a port that has little slack on both sides. The
tree stage still put in 1,940 buffers, where M20's put in 2,916, and the ports class hardly moved: the ``srs_data``
chains are sized at the tree stage and carry as much slack on the finished layout as on M20.

What failed or was not run
--------------------------

- T41 misses the setup aim at SS (+6.3 ps on the top, +5.3 ps flat). No second trial was run, for example the
  padding kept at the tree stage and dropped behind it, or the ``pred_ready`` paths kept out of the change.
- The cause of the slack left on the ``srs_data`` chains of the tree stage was not traced.
- The count of buffers that could go together is an estimate, and no buffer was taken out and timed again.
- Crosstalk with switching windows, idle power and the rest of ``make measure`` were not run on T41, nor the
  whole sign-off. ``make measure-scan`` passed on the bank, and the top's scan bench was still building when
  this record was written, so scan shift on T41's top is unchecked.
