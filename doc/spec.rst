Gyrfalcon-CHP specification
===========================

Gyrfalcon-CHP predicts the downlink channel of one user for a 64-antenna precoder. It takes the user's SRS
channel estimates (64 antennas, 32 subbands, 8 occasions), transforms them into the angle-delay-Doppler
domain, extracts up to 16 paths with off-grid refinement, and rebuilds the 64 x 32 channel at a target slot
from the path list. It runs on ASAP7 at 1,474.56 MHz (678.168 ps), twelve times the 122.88 Msps sample rate.
The chip carries three instances, one per sector.

The ports, registers and stream formats are in :doc:`interface`. The arithmetic, bit for bit, is in
:doc:`arithmetic`. This document covers the structure, the internal links, the floorplan and the clocking.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``gyrfalcon``
     - 1
     - ``ingest``, fill bus, ``xbar``, ``refine`` with ``path_table``, ``sequencer``, ``egress``, ``regs``,
       ``reg_port``, reset synchronizers
   * - bank partition
     - ``bank``
     - ``u_bank0`` to ``u_bank7``
     - ``bank_ctrl``, LANES x ``lane``, twiddle and sine tables, commutators, eight ``sram_sp_256x64``,
       ``fill_port``, ``link_port``, ``peak_search``, rebuild phase logic, clock gates

LANES is 2. LANES = 1 needs 14,336 butterfly cycles and misses the 8,192-cycle limit, so only 2 and 3 are
allowed, and 2 gives the bank nearer 35,000 cells (see the synthesis record in runs/).

Data flow
---------

A grid arrives as 4,096 beats on the ``srs_`` stream. The ingest sends each beat along the fill bus to the
bank that holds its antennas, so bank p receives antennas 8p to 8p+7 of every subband and occasion, which is
512 beats. Bank p holds two buffers. Buffer A is SRAMs 0 to 3 and buffer B is SRAMs 4 to 7, each 1,024 words
of two samples. One buffer fills while the other is transformed and searched.

The transform runs in seven passes over the buffer, each reading one word and writing one word a cycle in
place. Passes 1 to 4 (phase A) take the IDFT over subbands and the DFT over occasions, for the bank's eight
antennas. Pass 4 also carries the corner turn, in which bank p sends delays 4q to 4q+3 to bank q over the
crossbar. Passes 5 to 7 (phase B) take the DFT over all 64 antennas for the bank's four delays. Pass 7 also
feeds the peak search, which keeps the largest ``|x|^2`` of each block of 32 bins.

The refine engine then extracts K paths one at a time. It picks the global peak from the eight banks'
reports, reads its 3 x 3 x 3 neighbourhood, estimates the off-grid offset and the amplitude, subtracts the
path's kernel from the 27 bins, and waits for new reports from the banks it wrote. Each path goes into the
path table. When the extraction ends, its page is frozen and the lanes of every bank rebuild their 256
samples of the predicted channel. The egress gathers them in output order and sends them on the ``pred_``
stream.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles (LANES = 2)
   * - Passes 1 to 7, 1,024 words each
     - 7,168
   * - Pipeline fill at six pass boundaries, at most 24 each
     - 144
   * - Last words of the corner turn
     - about 30
   * - Transform, total
     - about 7,350, limit 8,192
   * - Rebuild, larger of 256 K / LANES and 1,024
     - 2,048 at K = 16

The fill of a grid takes 4,096 cycles at one beat a cycle, so the transform sets the grid interval.

Internal links
--------------

The crossbar joins nine ports: banks 0 to 7 and port 8, the spine endpoint shared by the sequencer, the refine
engine and the egress. Every link is 64 bits of data plus ``valid``, ``stop`` and a sideband (``dest`` out of a
bank, ``src`` into a bank, ``kind`` both ways).

Link protocol
~~~~~~~~~~~~~

A word moves at a rising edge where ``valid`` is 1 and ``stop`` is 0. A sender keeps its word while it sees
``stop``. Every station is a two-entry queue (main and auxiliary register) whose outputs all come straight from
registers. Its ``stop`` output is registered and is 1 exactly when the queue will hold two words after the
edge, so a word sent in the cycle that ``stop`` rises still finds the auxiliary register free. An empty
station adds one cycle of latency, and a chain of stations passes one word a cycle. This is the relay station
of "Floorplan Assisted Data Rate Enhancement through Wire Pipelining: A Real Assessment" (Casu and
Macchiarulo, ISPD 2005), section on shell and relay station interaction. All stop registers reset to 1.

Word kinds
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Spine to bank
     - Bank to spine
     - Bank to bank
   * - 0 data
     - cancellation data word (sample in bits [31:0])
     - rebuild samples, two a word
     - turn words, two samples a word
   * - 1 access
     - read or cancellation address, bit 63 write, bin in bits [13:0], tag in bits [19:16]
     - read response, sample in bits [31:0], bin in bits [45:32], tag in bits [51:48]
     -
   * - 2 control
     - command, opcode in bits [63:60]
     - peak report, opcode ``OP_PEAK``, ``|x|^2`` in bits [31:0], bin in bits [45:32]
     -
   * - 3 status
     -
     - job status, code in bits [63:60]
     -

A sample is 16-bit I in its low half and 16-bit Q in its high half. A bin is delay (5 bits), angle (6) and
Doppler (3), from most to least significant. The codes are in ``rtl/gyrfalcon_pkg.sv``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Fields
     - Action in the bank
   * - ``OP_TRANSFORM``
     - bit 0 buffer
     - Runs passes 1 to 6 on the buffer, then sends ``STATUS_PASSES_DONE``
   * - ``OP_LAST_PASS``
     - bit 0 buffer
     - Runs pass 7 and the peak search, sends ``STATUS_TRANSFORM_DONE`` and then its peak report
   * - ``OP_PATH_GEOMETRY``
     - bits [59:56] path index, [31:21] delay, [20:9] angle, [8:0] Doppler
     - Stores the path's position for the next rebuild
   * - ``OP_PATH_AMPLITUDE``
     - bits [59:56] path index, [35:18] amplitude Q, [17:0] amplitude I
     - Stores the path's amplitude
   * - ``OP_REBUILD``
     - bits [20:16] K, [15:0] target slot
     - Rebuilds the bank's 256 samples, sends them to port 8 as credits allow, then ``STATUS_REBUILD_DONE``
   * - ``OP_CREDIT``
     - bits [3:0] words
     - Adds rebuild credits
   * - ``OP_REPORT``
     - none
     - Scans the blocks written since the last report again and sends a new peak report

The bank runs whole jobs, oldest first, and a job stalls only on back-pressure. A transform and a rebuild are
lane jobs. Refine reads and cancellation writes are served between SRAM accesses of a job at any time, since
they go to the other buffer.

Refine traffic
~~~~~~~~~~~~~~

The refine engine keeps at most ``READ_CREDITS`` (8) reads outstanding, and each bank holds a response queue of
that depth. A read is taken from the ``xbi`` station in the cycle it arrives, because the response queue has
room by construction. The bank therefore never raises ``xbi_stop`` because its ``xbo`` link is busy, which would
let refine reads and the corner turn block each other. At the bank's ``xbo`` register, responses go first,
then reports and status, then turn and rebuild words. At the crossbar, words from port 8 go first into a bank,
and refine responses and reports go first into port 8.

A cancellation write is an access word with bit 63 set followed by a data word with the new sample. After
its last write to a bank, the refine engine sends that bank ``OP_REPORT``.

Corner turn
~~~~~~~~~~~

Pass 4 runs in slots. In slot s (0 to 7), bank p reads the 128 words bound for bank p+s (mod 8) and sends them,
and receives 128 words from bank p-s (mod 8). Slot 0 is the bank's own block and stays local. A received word
is written into a word that the same slot has already read. It waits in the bank's ``xbi`` station while that
word is still unread or its SRAM is busy in that cycle.

Each crossbar output into a bank admits turn words of slot s+1 only after all 128 words of slot s have passed
it. It knows a word's slot from its source (slot = destination - source, mod 8). Without this rule, banks that
drift apart under refine traffic can deadlock: two banks still exchanging slot 4 while their partners have
entered slot 5 each hold a slot-5 word in ``xbi`` whose target is unread, and neither can send its slot-4
words. Refine traffic is exempt from the rule.

Rebuild and egress
~~~~~~~~~~~~~~~~~~

Bank p sends its rebuild samples in output order (subband, then antennas 8p to 8p+7), two to a word, only
while it holds credits. The egress keeps a reorder buffer of one subband row (64 samples, 32 words), gives
each bank a credit of four words for its share of the row, and returns credits as the row's beats leave on
``pred_``. A rebuild word therefore never waits in port 8's capture register, and a stalled ``pred_`` output
never holds refine traffic.

Scheduling
~~~~~~~~~~

The sequencer tracks the two buffers (free, filling, full, transforming, searched) and the jobs. A buffer is
free once its grid's extraction has ended, and only a free buffer is filled. It sends ``OP_TRANSFORM`` when a
buffer is full and the lanes are idle, and ``OP_LAST_PASS`` once every bank has sent ``STATUS_PASSES_DONE``
and the previous grid's extraction has ended, because there is one set of block maxima. The refine engine
starts when all eight banks have reported. When the extraction ends, the sequencer sends the frozen page's
paths and ``OP_REBUILD`` to every bank. ``transform_cycles`` is the number of cycles from ``OP_TRANSFORM`` to
the last ``STATUS_TRANSFORM_DONE`` of a grid.

The sequencer never sends a bank a job command (``OP_TRANSFORM``, ``OP_LAST_PASS``, ``OP_REBUILD``) while that
bank has three jobs open, counting each job from its command to its status word. A bank queues two jobs behind
the one it runs, and a further job command would wait at the head of the ``xbi`` station and hold the turn words
of a running transform behind it.

Bank read latency
-----------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - refine request register (port 8 input station)
   * - 1
     - crossbar output station for bank p
   * - 2
     - bank ``xbi`` station
   * - 3
     - SRAM input register
   * - 4
     - SRAM takes the address
   * - 5
     - bank ``xbo`` register, SRAM data through the read mux
   * - 6
     - crossbar input station for bank p
   * - 7
     - refine capture register (port 8 output station)

The chain is seven cycles for every bank, against the limit of nine. Cycle 3 is the bank's SRAM input
register, since every SRAM input is driven straight from a register beside its SRAM. The wires from the spine
centre to the outer banks (0, 3, 4 and 7) fit the bank port budgets, so the crossbar has no wire stations.
Nothing else may be added inside the peak, refine and cancel loop.

Clocks and resets
-----------------

``clk`` runs the core at 678.168 ps. ``reg_clk`` runs the register port at 4 ns and is asynchronous to ``clk``.
In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 5 ns.

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through a synchronizer in their
own domain. Every other flop has a synchronous reset or none. The banks get the core reset as a synchronous
input, pipelined from the top's synchronizer through one register at each bank column. ``srs_ready``,
``reg_ack`` and every station's readiness drop with the asynchronously asserted synchronizer output, and stop
registers reset to stop, so no port accepts a transfer while the logic behind it is in reset. On release the
banks leave reset first, and the ingest, sequencer and refine engine a fixed number of cycles after the
deepest bank reset stage.

In each bank, a root clock gate stops the bank's tree when the bank has no work, with unit gates below it.
The boundary stations (fill, ``xbi``, the ``xbo`` stop register), the reset pipeline register and the gate's
enable sit on a short ungated branch ahead of it. The gate opens while reset is asserted or any boundary
register holds a valid word, so the first word waits one cycle in its boundary register. It closes only with
no job, empty stations and no pending report.
