Gyrfalcon-CHP interface
=======================

Gyrfalcon-CHP takes SRS channel estimates on the ``srs_`` stream, predicts the channel, and sends it on the
``pred_`` stream. A register port on its own clock sets the number of paths and the target slot and reads the
status. The arithmetic that links the two streams is in :doc:`arithmetic`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 678.168 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, a period of 4 ns or more, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``srs_valid``, ``srs_last``, ``srs_data``
     - in
     - 1, 1, 128
     - ``clk``
     - SRS stream
   * - ``srs_ready``
     - out
     - 1
     - ``clk``
     - SRS stream
   * - ``pred_valid``, ``pred_last``, ``pred_data``
     - out
     - 1, 1, 128
     - ``clk``
     - prediction stream
   * - ``pred_ready``
     - in
     - 1
     - ``clk``
     - prediction stream
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - ``reg_clk``
     - register port
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - register port
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 49
     - shift clocks
     - scan
   * - ``scan_out``
     - out
     - 49
     - shift clocks
     - scan

Streams
-------

Both streams move a beat at a rising edge of ``clk`` where ``valid`` and ``ready`` are both 1. A beat holds four
samples. Sample i (0 to 3) is in bits [32i+31:32i], with I in the low 16 bits and Q in the high 16 bits, both
signed.

An SRS grid is 4,096 beats. Beat b carries occasion b div 512, subband (b div 16) mod 32 and antennas 4 (b mod
16) to 4 (b mod 16) + 3. ``srs_last`` marks beat 4,095.

``srs_ready`` follows these rules:

- It is 0 from the moment ``rst_n`` falls, and after a core reset it stays 0 until ``CONTROL.enable`` has been
  set.
- Once the first beat of a grid has been taken, it is 1 up to and including the next beat with ``srs_last``,
  whatever ``CONTROL.enable`` does, also while the beats of a misplaced grid are dropped.
- It is 0 in the three cycles after a beat with ``srs_last`` has been taken.
- Between grids it is 1 in a cycle if, in the cycle before, ``CONTROL.enable`` was 1 and a buffer was free. A
  buffer is free once the extraction of the grid it held has ended.

A grid therefore takes at least 4,099 cycles at the input. Clearing ``CONTROL.enable`` stops the stream at the
next grid boundary.

A prediction is 512 beats in the same order over antennas and subbands, for the target slot. ``pred_last``
marks beat 511 and is 0 whenever ``pred_valid`` is 0. ``pred_data`` is undefined while ``pred_valid`` is 0.
Predictions leave in the order in which their grids arrived. ``pred_valid`` may drop between
beats, and ``pred_ready`` may stay low for any time without loss. Once ``pred_valid`` is 1, it stays 1 and
``pred_data`` and ``pred_last`` stay unchanged until the beat is taken, except at a core reset.

A grid whose ``srs_last`` is not on its beat 4,095 is discarded and sets ``ERROR.framing``. If ``srs_last`` comes
early, counting restarts at the next beat. If beat 4,095 lacks ``srs_last``, ``ERROR.framing`` is set at that
beat, the beats up to and including the next ``srs_last`` are dropped, and counting restarts after it.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable. The device raises ``reg_ack`` with ``reg_rdata`` valid (for a read) once the access has been
carried out in the core. The host then lowers ``reg_req``, and the device lowers ``reg_ack``. For a write,
``reg_rdata`` is 0. ``reg_ack`` and ``reg_rdata`` change only after rising edges of ``reg_clk``, except that
``reg_ack`` falls at once with ``reg_rst_n``. The host drives ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` from ``reg_clk`` (:doc:`integration` gives their input delays), so each level of ``reg_req`` lasts
over at least one rising edge of ``reg_clk``. Addresses are byte addresses of 32-bit registers, and an address
that is not a multiple of 4 is outside the map. A read of an address that is not in the map returns 0 and a
write there has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x4743_4850
     - fixed identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: grids are accepted while 1. Clearing it lets the grid being filled complete.
   * - 0x008
     - ``PATHS``
     - RW
     - 16
     - bits [4:0] K, the number of paths to extract (0 to 16). A write of any 32-bit value above 16 stores 16.
   * - 0x00C
     - ``TARGET_SLOT``
     - RW
     - 0x0800
     - bits [15:0] target slot in occasions, unsigned with 8 fraction bits
   * - 0x010
     - ``STATUS``
     - R
     - 0
     - bit 0 filling (a grid's first beat has been taken and its beat 4,095 has not, and no beats are being
       dropped), bit 1 transforming, bit 2 extracting, bit 3 rebuilding, bit 4 page (the frozen page)
   * - 0x014
     - ``SATURATIONS``
     - R, write clears
     - 0
     - count of saturated components (:doc:`arithmetic`), stops at 0xFFFF_FFFF
   * - 0x018
     - ``ERROR``
     - R, write 1 clears
     - 0
     - bit 0 ``framing``: a grid was discarded for a misplaced ``srs_last``
   * - 0x01C
     - ``TRANSFORM_CYCLES``
     - R
     - 0
     - cycles of the last grid's transform
   * - 0x020
     - ``GRIDS``
     - R
     - 0
     - grids accepted
   * - 0x024
     - ``PREDICTIONS``
     - R
     - 0
     - predictions sent
   * - 0x100 + 16k
     - ``PATH_GEOMETRY[k]``
     - R
     - 0
     - frozen page, entry k + 1 (bits [31:21] delay, [20:9] angle, [8:0] Doppler)
   * - 0x104 + 16k
     - ``PATH_AMPLITUDE_I[k]``
     - R
     - 0
     - frozen page, entry k + 1 (amplitude I, 18 bits sign-extended)
   * - 0x108 + 16k
     - ``PATH_AMPLITUDE_Q[k]``
     - R
     - 0
     - frozen page, entry k + 1 (amplitude Q, 18 bits sign-extended)
   * - 0x10C + 16k
     - ``PATH_COUNT``
     - R
     - 0
     - K of the frozen page (the same value at every k)

In the path registers, k = 0 to 15, and path k is entry k + 1 of the frozen page (:doc:`arithmetic` numbers
the entries from 1 to K).

``PATHS`` and ``TARGET_SLOT`` are sampled when an extraction starts, and frozen with its page when it ends. A
write while the design is busy therefore applies from the next extraction on.

A write to ``SATURATIONS`` sets the count to the saturations that arrive in the cycle in which the write is
carried out, so a saturation in that cycle is counted once and none is lost. A framing error in the cycle of a
write that clears ``ERROR.framing`` leaves the bit set. ``GRIDS`` counts the grids that end on their beat 4,095
with ``srs_last``, so a discarded grid is not counted. ``PREDICTIONS`` counts the predictions whose last beat has
been taken on ``pred_``. A read of ``GRIDS`` or ``PREDICTIONS`` includes every grid and prediction completed
before its ``reg_req`` rose.

Resets
------

A core reset (``rst_n``) alone returns every core unit to idle. Grids in flight and their predictions are lost,
a partly sent prediction is cut without ``pred_last``, and the registers return to their reset values.
``srs_ready`` drops as soon as ``rst_n`` falls, and neither stream moves a beat until the reset has been
released and the design is idle.

The core reset reaches the register port through a synchronizer in the ``reg_clk`` domain, three or four rising
edges of ``reg_clk`` after ``rst_n`` falls (with the specification's clocks). Since ``reg_rdata`` changes only
after a rising edge, the host always takes a whole word.

.. list-table::
   :header-rows: 1

   * - Access at a core reset
     - Outcome
   * - acknowledged before ``rst_n`` fell, or with ``reg_ack`` rising after one of the first three rising edges
       of ``reg_clk`` that follow the fall
     - ``reg_rdata`` is the access's value or 0. If ``reg_ack`` is still high after the third or fourth of those
       edges, ``reg_rdata`` changes from the value to 0 there and stays 0 until the access ends.
   * - still open at the fourth rising edge after the fall
     - completes with ``reg_ack`` and ``reg_rdata`` 0
   * - made after the second rising edge of ``reg_clk`` after the fall, while the core is in reset
     - waits, and is carried out once the core has left reset. One made before that edge may instead end like an
       open access, with ``reg_ack`` and ``reg_rdata`` 0, and is then not carried out.
   * - waiting for an earlier core reset that the port still holds
     - waits on, and is carried out once the core has left the later reset, unless the port has already taken
       it (below): it then ends like an access open at the later reset

A write that was open when ``rst_n`` fell may or may not have been carried out before the reset, and the reset
returns every register to its reset value in either case, unless the write was waiting for an earlier core
reset. The port holds a core reset until it sees the reset's flag clear, at the latest at the 14th rising edge
of ``reg_clk`` after ``rst_n`` rises (with the specification's clocks), and a ``reg_rst_n`` reset in that time
does not lengthen the hold. A core reset that falls while the port holds an earlier one may count as part of
it. One that falls by the sixth rising edge after ``rst_n`` rises always does, and an access that waits for the
earlier reset is then carried out after the later one. One that falls later may instead find that access taken,
and the access then ends with ``reg_ack`` and ``reg_rdata`` 0 and is not carried out, or, if the core carried it
out before the fall, like any access open at a core reset. ``runs/reg_port_reset.rst`` gives the runs that
measured these edge counts. A completed access is never repeated.

A register port reset (``reg_rst_n``) alone lowers ``reg_ack`` and ends any open access. The core keeps running.
A write that was open when ``reg_rst_n`` fell is carried out once or dropped, and it is never acknowledged. It is
carried out if the port had passed it to the core, which the port does at the second rising edge of ``reg_clk``
with ``reg_req`` high once the previous access has closed. A write that the core has carried out stays, and none
is repeated. After the reset the port takes a new access only once it has seen ``reg_req`` low, so a host that
keeps ``reg_req`` high through the reset must lower it first. An access raised while ``reg_rst_n`` is low, after
the port has seen ``reg_req`` low in that reset, waits for the release. If ``rst_n`` falls before the port takes
it, it ends with ``reg_ack`` and ``reg_rdata`` 0 once the port is released, as an access open at a core reset
does, and it is not carried out. This holds also when the port reset began during an earlier core reset or
while the port still held it, unless the access was raised while the port held that earlier reset and the later
one counts as part of it, as above. Two ``reg_rst_n`` pulses that leave the port no rising edge of ``reg_clk`` out of
reset in between count as one reset, and the rules above then fail for an access raised between them: the port
may carry it out and acknowledge it after the release, and if the host lowers ``reg_req`` without an acknowledge,
the port may take it with the pins as they are then. A host that raises ``reg_req`` only after the fourth rising
edge of ``reg_clk`` after ``reg_rst_n`` rises never meets this case, since the port has then had an edge out of
reset.

Scan
----

In the ``shift`` mode ``scan_en`` is 1, and every chain shifts one bit at each rising edge of its clock. A chain
holds at most 2,000 flops and never mixes clock domains. The chains are stitched after placement, so in the RTL
every ``scan_out`` bit is 0.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 5p to 5p + 4, for p = 0 to 7
     - the five chains of bank p
   * - 40 to 47
     - the top's ``clk`` chains
   * - 48
     - the top's ``reg_clk`` chain

The count rests on LANES = 2, at which the bank synthesizes to 9,177 flops and needs five chains of at most
2,000. LANES = 3 gives 10,521 flops and would need six chains a bank, 57 ports in all. The top's 13,005 flops,
nearly all on ``clk``, need seven ``clk`` chains, and the eighth leaves room.
