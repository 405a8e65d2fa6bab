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
allowed, and 2 gives the smaller bank (see the synthesis record in runs/). The plan estimated about 35,000 cells
a level. Synthesis of commit 3048eca gives the bank 42,405 cells with its scan flops, and synthesis of the gated
top on the bank's views in run M23 (commit 1724fa8) gives the top 46,495, SRAMs and banks aside, so the chip holds
385,735 before layout. Buffers, the clock tree and repair bring the finished bank to 49,549 cells (run M20, whose
bank M24 repeats) and the top to 61,699 (run M24), of which 5,038 are hold buffers, 730 the delay buffers that
balance the top's clock branches and 78 clones of the top's clock gates, which split the widest gates by region
and give the registers behind the ports branches of their own. Most of the difference lies in registers, which
the table counts by unit in the synthesized netlists of run M23.

.. list-table::
   :header-rows: 1

   * - Level
     - Flip-flops by unit
   * - bank (9,177)
     - peak search 4,015 (the power keys of the running maxima), path store 1,120, ``bank_ctrl`` 813, SRAM
       input and output registers 736, two lanes 1,194, rebuild phase 536, rebuild 180, link 286, fill port 140,
       access port 125, pass control 63
   * - top (11,879)
     - refine 5,233, crossbar stations 2,808, egress 2,379, fill bus 568, sequencer 299, ingest 292, register
       port and registers 284, reset logic 14, others 2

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

The refine engine then extracts K paths one at a time. It picks the global peak from the eight banks' reports,
reads its 3 x 3 x 3 neighbourhood, estimates the off-grid offset and the amplitude, subtracts the path's kernel
from the 27 bins, and waits for new reports from the banks it wrote. Each path goes into the path table. When the
extraction ends, its page is frozen, and once the lanes are free, in steady state after the next grid's transform,
the lanes of every bank rebuild their 256 samples of the predicted channel. The egress gathers them in output order
and sends them on the ``pred_`` stream.

Cycle budget
------------

The limit of 8,192 cycles applies to the transform of one grid. The table gives its parts for LANES = 2. The
figures were measured with a probe on the testbench's workload run, on its first grid, which meets no refine
traffic.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles (LANES = 2)
   * - Passes 1 to 7, 1,024 words each
     - 7,168
   * - Lane pipeline after the last read of each pass, 12 cycles a pass
     - 84
   * - Last words of the corner turn
     - 42
   * - Commands and status words between the sequencer and the banks
     - 49
   * - Transform without refine traffic
     - 7,343
   * - Refine traffic during the corner turn
     - up to about 400
   * - Wait for the previous grid's extraction before the last pass
     - none in steady state
   * - Transform, measured in the workload run
     - 7,343 to 7,703, limit 8,192

A pass ends when the lanes have written back its last word, 12 cycles after its last read (:doc:`bank`, SRAM
conflicts). The turn pass ends only when the bank has also written the 896 words it receives. The banks take
every command one cycle apart, from bank 0 to bank 7, so bank 0 waits seven cycles for its last partner, and a
received word passes the sender's output queue and ``xbo`` register, two crossbar stations and the ``xbi``
register before it is written. The turn pass therefore took 35 cycles (bank 7) to 42 cycles (bank 0) longer
than a plain pass of 1,036. The commands and status words are ``OP_TRANSFORM`` on its way to bank 0 (6 cycles),
the last ``STATUS_PASSES_DONE`` on its way to the sequencer and ``OP_LAST_PASS`` back to bank 0 (19), and the last
pass's final block, status word and peak report (24).

Refine words go into a bank ahead of turn words, and each cancellation write holds the bank's ``xbi`` station
for two more cycles while its word is read and merged. A path whose traffic lands in a bank during its turn pass
thus holds back the words that the bank receives by about 140 cycles (27 reads, 55 or 56 write-back words and
two cycles for each of 27 writes), and through the slot rule it holds back the other banks too. A turn pass of
1,100 to 1,450 cycles meets three or four paths, and we estimate 300 to 400 cycles for them. In the workload run,
one path's traffic in each of banks 0, 1 and 7 made the turn pass 1,444 cycles long instead of 1,078, and the
transform 7,703 cycles.

Extraction
~~~~~~~~~~

An extraction of K paths takes E = K x P plus a few cycles, where P is the time from one pick to the next. P is
about 161 cycles plus the bank's report time R (:doc:`refine`, section "Loop latency"), 346 to 454 cycles in the
workload run. It is 454 when all 27 bins of the path lie in one bank. At K = 16, E lies between 5,540 and 7,270
cycles. The workload run measured 6,614, and a probe run on a grid of sixteen paths, each in one bank, gave
7,263.

An extraction starts once its grid's last pass has ended and the previous grid's ``OP_REBUILD`` has gone out, and
it must end before the next grid's last pass can start. In steady state it runs beside the previous grid's
rebuild and passes 1 to 6 of the next grid.

.. list-table::
   :header-rows: 1

   * - Case
     - Time for the extraction (cycles)
     - Longest extraction at K = 16 (cycles)
     - Margin (cycles)
   * - previous rebuild at K = 16
     - 2,450 + 6,276 = 8,726
     - 7,270
     - 1,456
   * - previous rebuild at K of 8 or less
     - 1,058 + 6,276 = 7,334
     - 7,270
     - 64
   * - no rebuild in between
     - 6,276
     - 7,270
     - -994

The last case arises after the lanes have run out of work, for the first grid after a reset or after a gap in
the input. If the next grid is full when that grid's last pass ends, its transform could start together with
the extraction, with no rebuild in between, and its last pass would wait for the extraction inside
``TRANSFORM_CYCLES``. With K = 16 and every path in one bank the last pass waited 576 cycles, and the transform
took 8,332 cycles, over the limit.

The sequencer therefore holds a transform back while a buffer is searched and its extraction has not yet
started or still has more than ``TRANSFORM_HOLD_PATHS`` (13) paths to go. Once three of sixteen paths are done,
the rest take at most 13 x 454 = 5,902 cycles, which passes 1 to 6 cover, so the last pass does not wait. The
grid waits in its buffer instead, as it does behind a rebuild. Its prediction comes no later than without the
hold when the extraction is long, and up to three paths' time (about 1,400 cycles) later when it is short. The
hold keeps the transform within the limit for P up to about 545 cycles, 20% above the longest P measured.

.. list-table::
   :header-rows: 1

   * - Bench run ``one_bank`` (K = 16, every path in one bank)
     - ``TRANSFORM_CYCLES`` of the second grid
     - Extraction beside it
   * - without the hold
     - 8,332
     - 7,256
   * - hold at 14 paths to go
     - 7,988
     - 7,256
   * - hold at 13 paths to go (the design)
     - 7,700
     - 7,256

In the workload run the hold delays the second grid's transform, the first one after a reset, by about 950
cycles, so the first prediction comes 18,462 cycles after the first beat instead of 17,514. The steady-state
interval stays at 9,588 cycles, because there the previous rebuild has already let three paths finish.

Grid interval
~~~~~~~~~~~~~

For each grid the lanes run a transform and the rebuild of the grid before, so in steady state these two jobs
set the grid interval.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles (LANES = 2)
   * - Transform
     - 7,343 to 7,703
   * - Rebuild, the larger of 256 K / LANES and 1,024, plus its start and last row
     - 1,058 at K = 1, 2,125 at K = 16
   * - Refine traffic at port 8 during the rebuild
     - up to about 330
   * - Grid interval at K = 16
     - about 9,470 to 10,160, 9,588 measured
   * - Grid interval at K of 8 or less
     - about 8,400 to 9,090

In steady state the next grid's extraction runs beside the rebuild, and its words take port 8 ahead of the
rebuild words and the egress's credits. At K = 16 that made the rebuild 2,445 to 2,456 cycles long instead of
2,125. The fill of a grid takes at least 4,099 cycles at one beat a cycle (:doc:`interface`) and starts when an
extraction frees its buffer. After that extraction ends, the lanes still run the next last pass (1,066 cycles)
and a rebuild, so the fill ends first when the extraction's margin in the table above is at least 4,100 cycles
less the last pass and the rebuild, about 590 cycles at K = 16. At a constant K the margins are larger (1,456
cycles at K = 16 and about 3,700 at K = 8), so the lanes set the interval. After K rises from 8 or less to 16,
the lanes can wait up to about 850 cycles for a fill.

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

The bank runs its jobs in the order of their commands, each to its end, and a job stalls only on back-pressure.
A transform and a rebuild are lane jobs. Refine reads and cancellation writes are served between SRAM accesses of
a job at any time, since they go to the other buffer.

Refine traffic
~~~~~~~~~~~~~~

The refine engine keeps at most ``READ_CREDITS`` (8) reads outstanding, and each bank holds a response queue of
that depth. A read is taken from the ``xbi`` station in the cycle it arrives, because the response queue has
room by construction. The bank therefore never raises ``xbi_stop`` because its ``xbo`` link is busy, which would
let refine reads and the corner turn block each other. At the bank's ``xbo`` register, responses go first,
then reports and status, then turn and rebuild words. At the crossbar, words from port 8 go first into a bank,
and refine responses and reports go first into port 8.

A cancellation write is an access word with bit 63 set followed by a data word with the new sample. Port 8
sends nothing else to the bank in between, but turn words from other banks may arrive between the two, so the
bank holds the address until the data word comes. After its last write to a bank, and after that write's data
word, the refine engine sends that bank ``OP_REPORT``.

Corner turn
~~~~~~~~~~~

Pass 4 runs in slots. In slot s (0 to 7), bank p reads the 128 words bound for bank p+s (mod 8) and sends them,
and receives 128 words from bank p-s (mod 8). Slot 0 is the bank's own block and stays local. Link words carry
no index, so the bank counts the words it receives in each slot, taking the slot from the source (bank number
minus source, mod 8). The k-th word received in slot s is written into the k-th word that the bank read in
slot s. A received word waits at the head of the ``xbi`` station while that word is still unread, or while the
pass's write-back uses its SRAM in that cycle. Otherwise it takes its SRAM ahead of the pass's read, which then
waits a cycle together with the lanes.

Each crossbar output into a bank admits turn words of slot s+1 only after all 128 words of slot s have passed
it. It knows a word's slot from its source. Its count starts at slot 1, since slot 0 never crosses the crossbar,
and after the 128th word of slot 7 it starts again at slot 1 for the next grid's turn. Without this rule, banks
that drift apart under refine traffic can deadlock. Two banks still exchanging slot 4 while their partners have
entered slot 5 each hold a slot-5 word in ``xbi`` whose target is unread, and neither can send its slot-4
words. Refine traffic is exempt from the rule.

Rebuild and egress
~~~~~~~~~~~~~~~~~~

Bank p sends its rebuild samples in output order (subband, then antennas 8p to 8p+7), two to a word, only
while it holds credits. The egress keeps a reorder buffer of one subband row (64 samples, 32 words). After a
core reset it gives each bank a credit of four words, its share of one row, and it gives bank p four more each
time bank p's share of a row has left the buffer on ``pred_``. It does so for the last row of a rebuild as
well, and the bank keeps that credit for the next rebuild, so a bank never holds more than its share of one
row. A rebuild word therefore never waits in port 8's capture register, and a stalled ``pred_`` output never
holds refine traffic.

Scheduling
~~~~~~~~~~

The sequencer tracks the two buffers (free, filling, full, transforming, searched) and the lane jobs. A buffer
is free once its grid's extraction has ended, and only a free buffer is filled. The lanes of all banks run one
job at a time, and the sequencer sends the next job command only when all eight banks have sent the status word
of the last one. A transform is one job, ``OP_TRANSFORM`` (passes 1 to 6) and then ``OP_LAST_PASS``, so a rebuild
that becomes due in between waits for its end. The sequencer checks these rules in this order, one decision a
cycle:

#. ``OP_LAST_PASS``, once every bank has sent ``STATUS_PASSES_DONE`` and the previous grid's extraction has
   ended, because there is one set of block maxima.
#. The frozen page's paths (``OP_PATH_GEOMETRY`` and ``OP_PATH_AMPLITUDE`` for each path, to every bank), once
   an extraction has ended and no rebuild is running, since a bank keeps one set of paths. They may go while a
   transform runs.
#. ``OP_REBUILD`` with the frozen K and target slot, once the paths have been sent and the lanes are idle.
#. ``OP_TRANSFORM`` for a full buffer, once the lanes are idle and no rebuild is pending, because a pending
   rebuild belongs to the older grid. With both buffers full, the one filled first goes first.

When grid N+1 is already being transformed as grid N's extraction ends, as it is in steady state, the rebuild of
grid N runs after that transform, not inside it, and ``TRANSFORM_CYCLES`` never includes a rebuild. The refine
engine starts on a searched buffer once the previous grid's ``OP_REBUILD`` has gone out, because the end of the new
extraction freezes the other page. ``TRANSFORM_CYCLES`` counts from the cycle in which ``OP_TRANSFORM`` is issued
to the cycle of the last ``STATUS_TRANSFORM_DONE``. It includes the wait for the previous grid's extraction before
``OP_LAST_PASS`` (section "Cycle budget").

Since the sequencer waits for every bank's status word, a bank never has more than one job open, counting each
job from its command to its status word. The bank's limit of three open jobs, the running one and two in its
queue, is therefore a bound that is never reached. A job command that found the queue full would wait at the
head of the ``xbi`` station and hold the turn words of a running transform behind it (:doc:`bank`, section
"Job queue").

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

The chain is seven cycles for every bank, against the limit of nine, also for the first read after the bank's
root clock gate has closed. Cycle 3 is the bank's SRAM input register, since every SRAM input is driven straight
from a register beside its SRAM. The wires from the spine centre to the outer banks (0, 3, 4 and 7) fit the bank
port budgets (:doc:`budgets`), so the crossbar has no wire stations. Its parameter ``WIRE_STATIONS`` can still
add one each way to a bank, at two cycles of latency, which would make that bank's chain nine cycles. Nothing
else may be added inside the peak, refine and cancel loop.

Floorplan
---------

The floorplan scripts derive both outlines from the netlist and a few settings, in the order below. The figures
are those of the layouts built from commit cdeefd5.

Bank
~~~~

The eight SRAMs (fakeram_256x64, 16.72 x 42.0 um) stand in two columns of four, flush with the west and east core
edges, pins facing inward. Their origins sit on a 2.16 um grid, where the 0.27 um rows and the 0.048 um M4
tracks of their pins meet, so the column pitch is 43.2 um and a column is 171.6 um tall. Below the columns a
south strip of 24 rows (6.48 um) holds the port registers, whose pins run along the whole south edge, and a
1.08 um SRAM halo separates it from the columns. The core height follows from these.

The width follows from the cells. The synthesized netlist with its scan flops swapped in holds 42,405 cells of
6,277.6 um2. The SRAM columns with their pin halo (1.62 um) and halo (1.08 um), clipped to the core, take
6,338.3 um2. At 63% the core must be 16,302.7 um2, which is 90.93 um wide. The script rounds this down to a whole
number of sites that also leaves the die an odd number of half M5 pitches wide (see the top below), which gives
90.504 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core height: strip, halo, column, rounded up to a row
     - 6.48 + 1.08 + 171.6 + 0.12 = 179.28 um
   * - core width
     - 90.504 um (1,676 sites)
   * - starting utilization
     - 6,277.6 / (90.504 x 179.28 - 6,338.3) = 63.5%
   * - aspect
     - 1.98, against 2:1
   * - die, with a 1.08 um margin
     - 92.664 x 181.44 um, 16,813 um2, against the specification's ceiling of 17,460 um2

With the earlier 10.8 um strip the core was 183.6 um tall, the 2:1 limit then set the width to 91.8 um, and the
start was 59.7%. The check of the placed level (``scripts/check_floorplan.tcl``) measures the start on the
floorplan's netlist and fails below 63%.

All 302 signal pins sit on M5 along the south edge. The fill inputs (142) may use 0.02 to 0.44 of the edge, the
crossbar link (144) 0.56 to 0.98, and the clock, reset, bank number and scan pins (16) the part between them. Each
span of 38.9 um holds 810 M5 tracks, room for 405 pins at the minimum distance of two tracks. The pin placer packs
each group at that distance toward the middle of the edge, nearest the logic, so in the finished bank the fill
pins take 27.2 to 40.8 um and the crossbar pins 51.9 to 68.3 um.

Top
~~~

The banks form two rows of four around a spine. The north row has its pin edge to the south and the south row is
mirrored in y, so every pin edge faces the spine. The east half of each row (banks 2, 3, 6 and 7) is also
mirrored in x, so that every bank's crossbar pins lie on the side nearest the spine centre, where the crossbar's
stations are. A pin at x in the master then lands at the block's origin plus 92.664 - x. Block origins sit on a
0.432 um grid, a whole number of M5 pitches, and M5 tracks lie at 0.012 um plus a whole number of 0.048 um
pitches. With the die 1,930.5 M5 pitches wide, a mirrored pin lands on a track exactly when the pin does in the
master, so every pin of every copy is on a track. The floorplan check looks up each block pin in its layer's
tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bank pitch: bank width and a 10.8 um channel, rounded up to the 0.432 um grid
     - 103.68 um, so the channels are 11.016 um, against the specification's 12 um
   * - core width: four banks, three channels
     - 403.92 um
   * - spine height
     - 54.0 um
   * - core height: two bank rows and the spine
     - 416.88 um
   * - die, with a 1.08 um margin
     - 406.08 x 419.04 um, 170,164 um2, against the specification's ceiling of 175,900 um2

The spine is sized by its wires, not its cells. The top's 7,460 um2 of cells (scan flops in) would fill a spine
of about 20 um at 63%. In the routed top, 1,304 signal nets cross the middle of the spine from west to east. The
banks are open to the top on M7 alone, so these nets can use only the spine's own horizontal tracks, and M2
carries the cells' pins and rails. In 54 um the spine holds 1,125 M4 and 843 M6 tracks, 1,968 in all, or 1,673
at the router's 15% reduction. The crossing nets then take 78% of them, which leaves room for the detours around
the crossbar. At 45 um the reduced tracks (1,394) would barely exceed the nets.

The only cells outside the spine sit in the centre channel, which carries the clock trunk and the register port
from the north edge. The other channels have no rows. The SRS stream enters on the west edge and the prediction
leaves on the east edge, each 131 pins on M4 within the spine's height, about 0.40 um (eight tracks) apart.

Clocks and resets
-----------------

``clk`` runs the core at 678.168 ps. ``reg_clk`` runs the register port at 4 ns, and the port is designed for a
period of 4 ns or more; ``reg_clk`` is asynchronous to ``clk``.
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
register holds a valid word. The gate's enable register loads from the boundary inputs at the same edge as the
boundary registers, so the gate is open in the cycle in which the first word sits in its boundary register, and
that word waits no extra cycle. The gate closes only with no job, empty stations and no pending report.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's registers run on gated branches of ``clk`` too. The entry, the trunk and the H to the eight bank clock
pins stay ungated, since each bank gates its own tree. Below the tap every top register either sits behind a
clock gate or on a free branch of its own. A gate covers a group of wide data registers that load only with a
valid word, a busy phase or a register access. State machines, valid bits, running counters and the registers
with a reset stay on the free branch, so that reset and the control flow never wait for a gate.

Every gate is the kit's integrated clock gate behind the ``clock_gate`` wrapper, with ``scan_en`` on its test
enable, so in the ``shift`` mode every gate is transparent and every chain shifts. A gate's enable is the OR of
the load conditions of the registers behind it, or a signal that covers them, and each register keeps its own load
condition inside the gated process. So a gate that opens more often than needed changes nothing, and one that
opened less would lose a word. Enables come from registered valid, busy and phase signals through a few levels of
logic at most, because a gate's clock arrives ahead of its registers' clock. No input port reaches an enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Enable
     - Registers behind the gates
   * - crossbar
     - one in each of the 18 stations
     - a word offered or waiting in the auxiliary register (``in_valid || aux_valid``), for the main and the
       auxiliary register together
     - station data, 2,602 of 2,808 flops
   * - refine engine
     - 17
     - a peak report arriving (report keys), a word at port 8 or a cancelled sample (27 samples), the run state
       (request word), the schedule's entry step (working page), all reports fresh (frozen page, neighbour bins),
       the multiply, landing and estimator stages, a division running
     - 5,070 of 5,233 flops
   * - egress
     - 33
     - a rebuild word for place k (one gate per place); the output station as in the crossbar
     - reorder buffer 2,048 and station data 258, 2,306 of 2,379 flops
   * - fill bus and ingest
     - 2
     - a valid going into any of the four columns, and a counted beat that is not dropped
     - column words 564 of 568 and fill word 141 of 292 flops
   * - sequencer
     - 3
     - a command about to be built, the path-sending phase, and the counter events (end of a transform, a grid
       done, a prediction done, reset)
     - command word, held path entry and the three status counters, 233 of 299 flops
   * - registers and register port
     - 3
     - a register access or reset; a status word, a saturation or an access; the synchronized request with the
       core side idle
     - read data, configuration and saturation counts, access word, 163 of 281 flops

The unit gated least is the ingest. Its beat register (129 flops) loads every cycle, because putting
``srs_valid`` on its enable would put a port onto a gate's enable. The ``reg_clk`` side of the register port and
every synchronizer stay ungated. In all, 11,079 of the top's 11,876 flops sit behind 76 gates in the synthesized
netlist, and in idle every one of these gates is closed. Registers that pass a word straight from one to the next
share a gate where they can (a station's two registers, the four fill bus columns), so that the link between them
stays on one clock branch.

No word waits for a gate. A gate opens at the edge after its enable rises, and the enable is high in the cycle in
which the word stands at the register's input, so the register takes the word at the same edge as it did without
the gate. The data path latencies of the tables above (bank read latency, transform, prediction) are therefore
the same as without gates.

The clock stage first clones gates, each clone a copy of the kit's gate with the same clock, enable and test
enable, so that the function stays the RTL's. A gate with more than 96 registers gets a clone for each share
along the spine, and a gate with registers behind the top's ports among its loads gets a clone for them. It hangs
the gates, one buffer for the free registers and one for the free port registers on the top's tap, builds a tree
below each of them, and then puts delay buffers ahead of each early branch until the mean clock arrival of every
branch lies within half a buffer of the latest one at SS. A delay ahead of the tap, or else ahead of the H, then
lines the top's registers up with the banks' port registers, where it brings them closer.

Power
-----

The specification limits standard-cell power with the input stream stalled to 15% of full-load power at TT. In
idle the data stays still, so what remains is the clock: the trees, the gates and the clock pins of every register
whose branch still runs. Each bank stops its tree behind its root gate and keeps only its boundary stations
running. In release 1.0 the top had no gates, and its 11,859 registers and their tree drew 31.7 of the 39.3 mW of
idle power, against 7.6 mW for all eight banks, which gave 18.8% of full load on activity recorded from the
netlists. The top's gates (above) leave the top's free registers, the gates themselves, the trees above them and
the trunk and H to the bank pins running in idle. We aim at 12% or less in both idle windows, to keep margin on the
specification's limit, and the banks stay as they are.
