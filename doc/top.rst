Top level
=========

The top level, ``gyrfalcon``, is the spine between the two rows of banks. It takes the SRS stream in at the
west end, spreads each grid over the banks on the fill bus, joins the banks and the spine units through the
crossbar, runs the jobs, and sends the prediction out at the east end. The refine engine sits in the spine too,
and is described in its own note. Every signal between the spine and a bank is registered on both sides.

Spine units
-----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ingest``
     - ``ingest``
     - Takes SRS beats, counts them against the grid and drives the fill bus
   * - ``u_fill_bus``
     - ``fill_bus``
     - One register per bank column along the spine
   * - ``u_xbar``
     - ``xbar``
     - Nine-port crossbar with its stations, including port 8's command station and capture station
   * - ``u_refine``
     - ``refine``
     - Extraction and the path table
   * - ``u_sequencer``
     - ``sequencer``
     - Buffer states, lane jobs and the commands to the banks
   * - ``u_egress``
     - ``egress``
     - Reorder buffer, rebuild credits and the ``pred_`` stream
   * - ``u_regs``
     - ``regs``
     - Register map in the ``clk`` domain
   * - ``u_reg_port``
     - ``reg_port``
     - The ``reg_clk`` side of the register port and the crossing into ``clk``
   * - ``u_core_reset_sync``, ``u_srs_reset_sync``, ``u_pred_reset_sync``, ``u_reg_reset_sync``,
       ``u_reset_release``
     - ``reset_sync``, ``reset_release``
     - Reset synchronizers and the release order

Ingest and fill bus
-------------------

An accepted beat is registered as it arrives and counted in the next cycle. Beat b of a grid goes to bank
(b mod 16) / 2 with ``fill_addr`` = {occasion, subband, b mod 2}, and the buffer that the sequencer named free
when the grid's first beat was counted. Beats that belong to a discarded grid are still written, since the
next grid overwrites them.

The fill bus runs west to east through four column registers. Bank p reads column p mod 4, so a beat reaches
banks 0 and 4 one cycle after the ingest's output register and banks 3 and 7 four cycles after it. The bus has
no back-pressure. Each column's word register sits behind a clock gate that opens with the valid going into the
column, so a column keeps its last word while no beat passes, and a bank reads a word only with its valid.

``srs_ready`` is a register, gated by the asynchronously asserted output of a core reset synchronizer. It
stays high while a grid is open on the input side, that is from its first beat up to the next ``srs_last``,
also while the beats of a misplaced grid are dropped. At a grid boundary it rises only when ``CONTROL.enable``
is set and a buffer is free. After a beat with ``srs_last`` it stays low for three cycles, so that the count
and the sequencer's buffer states have taken the grid in before the next grid's first beat is taken. A grid
therefore costs at least 4,099 cycles at the input, well under the grid interval that the lanes set (:doc:`spec`,
section "Cycle budget").

With ``enable`` cleared, the stream stalls at the next grid boundary. Beats are not taken and dropped there.

Crossbar
--------

Every bank port has an input station and an output station at the switch, and nothing else between the switch and
the bank. The parameter ``WIRE_STATIONS`` can add a wire station each way to any bank, but it is off for all of
them. The wires from the spine centre to the outer banks (0, 3, 4 and 7), about 180 um, take about 190 ps of the
300 ps that the bank port budgets leave outside the bank (:doc:`budgets`), and a wire station each way would add
two cycles to the bank read latency. The input station holds the destination decoded to one request bit for each
output, so the switch compares no port numbers. Port 8's input station for refine traffic is the refine engine's
own request register, which drives the switch directly, and its capture station is the refine capture register.
These are cycles 0 and 7 of the latency table.

The switch is the logic between the input stations and the output stations, and takes one cycle. Each input
head goes to the one output it names, and an output grants at most one head a cycle.

.. list-table::
   :header-rows: 1

   * - Output
     - First
     - Then
   * - bank q
     - the refine request when it names bank q, else the head of port 8's command station when it names bank q
     - the turn word of the current slot, from bank (q - s) mod 8 in slot s
   * - port 8
     - kind ACCESS or CONTROL (refine responses and peak reports)
     - kind DATA or STATUS (rebuild words and job status)

Within each class at port 8, banks are served round robin. Into a bank there is nothing to share within a
class, since port 8 is the only spine source and the slot order leaves one turn source at a time.

Slot order
~~~~~~~~~~

Each output into bank q counts the turn words that pass it. It starts in slot 1, whose only source is bank
q - 1, and moves to slot s + 1 after the 128th word of slot s. After slot 7 (source q + 1) it starts again at
slot 1 for the next grid's turn. A turn word of a later slot waits in its input station, together with what
queues behind it there. Words from port 8 are never held by the rule. Every word that one bank sends to
another is taken as a turn word, because the link carries no other bank-to-bank traffic.

Port 8
------

Port 8 has two inputs into the switch. The refine engine's request register goes straight to the bank outputs,
so a read reaches its bank's output station in the next cycle. The sequencer and the egress share a relay
station, the command station, whose head waits in any cycle in which a refine word is offered. The spine units
are therefore served in a fixed order.

.. list-table::
   :header-rows: 1

   * - Order
     - Source
     - Input
     - Words
   * - 1
     - refine engine
     - its request register
     - reads, cancellation writes, ``OP_REPORT``
   * - 2
     - sequencer
     - command station
     - ``OP_TRANSFORM``, ``OP_LAST_PASS``, ``OP_PATH_GEOMETRY``, ``OP_PATH_AMPLITUDE``, ``OP_REBUILD``
   * - 3
     - egress
     - command station
     - ``OP_CREDIT``

The stop seen by the refine engine is the registered stop of the bank output station that its word names,
selected by the word's destination. The sequencer's stop is the command station's stop, and the egress's also
includes a pending command, so each keeps its word until it is taken. Words of one unit to one bank keep their
order, which is all that the banks rely on.

The refine words must not pass through the command station, since a register between the request register
and the output station would add a cycle to every bank read. The bank read latency measurement gives 7 cycles
for every bank without contention, also for the first read after a bank's root gate has closed.

The capture station hands each word to one unit by its kind, and every unit takes it in the same cycle.

.. list-table::
   :header-rows: 1

   * - Kind
     - Unit
   * - ACCESS, CONTROL
     - refine engine
   * - DATA
     - egress
   * - STATUS
     - sequencer

Egress and credits
------------------

The reorder buffer holds one subband row, 32 words of two samples. Word w of bank p's share of a row lands at
place 4p + w, and beat j of the ``pred_`` stream is places 2j and 2j + 1, the lower place in the low half.
Beats leave in order through a two-entry output station, whose main register drives ``pred_data`` and
``pred_last``.

Credits are counted in words. After a core reset the egress sends ``OP_CREDIT`` with 4 to every bank, and it
sends bank p another 4 each time the second of bank p's two beats of a row leaves the reorder buffer. A bank
never holds more than 4 words of credit, keeps unused credit from one rebuild to the next, and the reorder
buffer has room for every word that a credit allows. A rebuild word therefore never waits at the capture
station, whatever ``pred_ready`` does.

Sequencer
---------

The sequencer keeps a state for each buffer. A buffer that the ingest is filling stays free in this table
until its grid is complete.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
   * - free
     - reset, or the extraction of the buffer's grid ends
   * - full
     - the ingest completes a grid in the buffer
   * - transforming
     - ``OP_TRANSFORM`` is sent for the buffer
   * - searched
     - every bank has sent ``STATUS_TRANSFORM_DONE`` for the buffer

The lanes run one job at a time, and the sequencer issues the next only when every bank has reported the end
of the last one. A transform is one job, passes 1 to 6 and then the last pass, so a rebuild that becomes due in
between waits for it. The rules, in the order the sequencer checks them:

#. ``OP_LAST_PASS`` once every bank has sent ``STATUS_PASSES_DONE`` and the other buffer is not searched, which
   means the previous grid's extraction has ended.
#. The frozen page's paths, once an extraction has ended and no rebuild is running, since a bank keeps only
   one set of paths. Path k goes as a geometry word and an amplitude word to banks 0 to 7 in turn.
#. ``OP_REBUILD`` with the frozen K and target slot, once the paths are sent and the lanes are idle.
#. ``OP_TRANSFORM`` for a full buffer, once the lanes are idle and no rebuild is pending, because a pending
   rebuild always belongs to the older grid. With both buffers full, the one completed first goes first.

Every command goes to banks 0 to 7 in turn. The refine engine starts on a searched buffer once the previous grid's
``OP_REBUILD`` has gone out, because the end of the new extraction freezes the other page. ``TRANSFORM_CYCLES``
counts from the cycle in which ``OP_TRANSFORM`` is issued to the cycle of the last ``STATUS_TRANSFORM_DONE``, the
wait for the previous extraction included.

Resets
------

``rst_n`` and ``reg_rst_n`` each go through a synchronizer in their own domain, asserted asynchronously and
released after two edges. The core reset then fans out as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Leaves reset, cycles after the synchronizer
     - Enters reset, edges after ``rst_n`` falls
   * - banks 1, 2, 5 and 6 (inner column register)
     - 1
     - 1
   * - banks 0, 3, 4 and 7 (outer column register)
     - 2
     - 2
   * - spine units (``ingest``, ``fill_bus``, ``xbar``, ``refine``, ``sequencer``, ``egress``, ``regs``, the
       ``clk`` side of ``reg_port``)
     - 6
     - 1

The four cycles between the deepest bank stage and the spine cover the bank's own reset register and leave
every bank idle before the first command can reach it. ``srs_ready`` and ``pred_valid`` fall with the output of
a synchronizer of their own, placed at the west and the east port, because an output path leaves no time for a
wire from the spine centre. These two only gate their ports, and the ingest and the egress leave reset several
cycles after any of the three core synchronizers. Every station's stop is set while the spine is in reset, so
no port takes a transfer from the moment ``rst_n`` falls.

Register port
-------------

An access is carried into the ``clk`` domain with a four-phase handshake. The ``reg_clk`` side takes the
access from the pins when ``reg_req`` rises, holds it in registers and raises its request. The ``clk`` side
sees the request through a synchronizer, copies the held access into its own registers, has ``regs`` carry it
out and raises its acknowledge. The ``reg_clk`` side then raises ``reg_ack`` with the read data and lowers its
request, and the ``clk`` side lowers its acknowledge. ``reg_ack`` falls when the host lowers ``reg_req``, and a
new access starts only after the acknowledge has been seen low. The read data stay in a register without reset
from the end of the access to the next one, so the ``reg_clk`` side never samples them while they change.

A core reset sets a flag on the ``clk`` side, which clears only after a round trip to the ``reg_clk`` side. Four
more levels cross for it, each through a two-stage synchronizer: a probe and the core's reset state
(``core_in_reset``) from the ``clk`` side, and an answer and a tick from the ``reg_clk`` side. The tick changes at every ``reg_clk`` edge at which that side sees the flag. The
probe is 0 through the core reset. Once the spine is out of reset, the ``clk`` side counts four ticks and then
raises the probe if it sees the answer at 0. The ``reg_clk`` side raises its answer when it sees the flag and the
probe with its own request low, and lowers it when it sees either fall. The ``clk`` side clears the flag when it
sees the answer at 1 and the request low. An answer that was on its way when the probe fell has crossed by the
fourth tick, so only an answer to this reset's probe clears the flag. The flag therefore lasts until the
``reg_clk`` side has seen it, however short the core reset and however slow ``reg_clk``. The answer and the tick
go on through the port's own reset, in which the request is low, so a ``reg_rst_n`` reset does not lengthen the
round trip. The tick is held at 0 only while the ``reg_clk`` side sees both resets, which gives it a defined value
after power-up; a port reset over the spine's release holds the ticks back by up to the two edges in which that
side still sees the core in reset. In the unit bench's seven runs (``make test-reg-port``, ``reg_clk`` 4 to
59.8 ns) the flag clears 6 to 10 rising edges of ``reg_clk`` after the spine leaves reset, and the ``reg_clk``
side sees it clear by the 12th, with or without a port reset in that time; the bench checks the 12.

A core reset that falls while the flag of an earlier one still stands extends that flag, and the ``reg_clk``
side sees the two as one. An access that was waiting for the earlier reset waits on and is carried out after the
later one. A core reset that falls after the flag has cleared, but before the ``reg_clk`` side has seen it clear,
is either seen as part of the earlier one or meets the waiting access taken, which then ends as an access open
at a core reset does.

While the ``reg_clk`` side sees the flag, it ends an open access with ``reg_ack`` and read data 0, clears the read
data of an access that is already acknowledged, and starts no new one. The host can raise an access while that
side is in its own reset, recovers from it or still closes the previous access. Such an access is marked if the
flag is not yet seen, and if the flag comes before the access is taken, it ends with ``reg_ack`` and read data 0
as well. The marks clear only when ``reg_req`` is seen low, so a mark made during a ``reg_rst_n`` reset stands
when the reset ends. A
request that the ``reg_clk`` side raised before it saw the flag has thus ended or been withdrawn by the time it
answers. The ``clk`` side carries out no request while
the flag stands, so a request left from before the reset is never carried out after it.

The flag is set at the second ``clk`` edge after ``rst_n`` falls and reaches the ``reg_clk`` side through a
two-stage synchronizer, so that side acts at the third or fourth rising edge of ``reg_clk`` after the fall. Until
then an access that the ``clk`` side finished before its reset can still be acknowledged with its value. The read
data come straight from their register, which changes only at a ``reg_clk`` edge, so the host never takes a mix
of the value and 0.

After a ``reg_rst_n`` reset the ``reg_clk`` side waits until it has seen ``reg_req`` low, sampled from the
first reset edge on, and the acknowledge low. A host that keeps ``reg_req`` high through the reset must
therefore lower it before its next access. The ``clk`` side finishes an access whose request was withdrawn
while it ran without raising the acknowledge, so a write that had reached it is carried out once.

The outcomes at the port are those of :doc:`interface`, section "Resets". Two ``reg_rst_n`` pulses that leave the
port no ``reg_clk`` edge out of reset in between count as one reset. An access that the host raises between the
two pulses is then one raised during that reset, which the port takes after the release if it saw ``reg_req``
low before. A host that lowers ``reg_req`` after the second pulse without an acknowledge can meet the port
taking the access from its last sampled request, with whatever the pins hold then, and raising ``reg_ack`` while
``reg_req`` is low. This is not mended. The crossing is designed for a ``reg_clk``
period of 4 ns or more, with ``clk`` at 678.168 ps. The design's bench runs it at 4 ns and the register
port's unit bench at 4 to 59.8 ns (:doc:`verification`).

Registers
~~~~~~~~~

The register rules are in :doc:`interface`. ``SATURATIONS`` adds the refine engine's count and each bank's job
count from its status word, both registered for a cycle first, so a clearing write loads the saturations that
arrive in its cycle. Reads of the path table borrow the refine engine's index port in the cycles in which the
sequencer is not loading a path, so such a read can take a cycle longer.

Scan
----

The scan map is in :doc:`interface`, section "Scan". The top's own nine chains are stitched after placement, so
the RTL ties their outputs low.
