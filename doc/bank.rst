Bank partition
==============

A bank holds its eighth of two grids in eight 256 x 64 single-port SRAMs, transforms one of them in seven passes
of two radix-2 stages each, searches the result for its strongest bin, serves the refine engine's reads and
cancellation writes, and rebuilds its 256 samples of the predicted channel. This note describes how the bank does
that with one read and one write a cycle on four SRAMs and no conflict between them. The figures are for
LANES = 2, the value in the package. LANES = 3 works the same way, and its differences are listed where they arise.

The ports are those of the specification's bank interface. Every input except ``xbo_stop`` goes to a register
first, and every output leaves a register. Inside, every SRAM input pin is driven straight from a register of its
own.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``bank_ctrl``
     - command decode, job queue (two jobs), status words, rebuild credits, response queue, output queue, ``xbo``
       priority, the lanes' advance enable
   * - ``pass_control``
     - stream position counters, read and write addresses, lane controls, turn send and receive
   * - ``stream_map``, ``twiddle_map``
     - stream position to SRAM word, and to each lane's twiddle index, for every pass
   * - ``lane``, ``commutator``, ``sine_rom``
     - butterfly with its delay commutator, complex multiplier and octant sine table
   * - ``bank_memory``
     - the eight ``sram_sp_256x64``, their input registers and request multiplexers, the pass's read capture, the
       one-request check
   * - ``access_port``, ``bin_location``
     - refine reads and cancellation writes, bin to SRAM word
   * - ``peak_search``, ``word_bin``
     - block maxima, rescan, peak report
   * - ``rebuild_control``, ``rebuild_phase``, ``path_store``
     - rebuild sequencing, phase of each path term, the 16 path entries
   * - ``fill_port``, ``link_port``, ``bank_clock_control``
     - fill station, ``xbi`` and ``xbo`` relay stations, root clock gate

Memory map
----------

Buffer A is SRAMs 0 to 3 and buffer B SRAMs 4 to 7. A word holds two samples, sample 0 in bits [31:0]. Within a
buffer a word has a 10-bit location P. Bits P[1:0] select the SRAM and P[9:2] are its address. Nothing else is
folded into the SRAM number.

A sample has 11 index bits: in phase A the local antenna a2 a1 a0, the subband s4..s0 and the occasion o2 o1 o0.
One of them selects the sample within the word (the in-word bit), and the other ten sit in the location bits. A
fill beat carries four antennas of one subband and occasion and is written as two words in one cycle, one for
a1 = 0 and one for a1 = 1. The fill places the bits as follows.

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =======
P9    P8    P7    P6    P5    P4    P3    P2    P1    P0    in-word
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =======
o2    s0    s1    o0    s3    s2    a2    s4    o1    a1    a0
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =======

With ``fill_addr`` = {o, s, half}, the two words of a beat go to SRAMs {o1, 0} and {o1, 1} at address
{o2, s0, s1, o0, s3, s2, half, s4}, so they never meet on one SRAM.

Passes
------

A pass reads the 1,024 words of the buffer in a stream order of its own, one a cycle, and writes each result back
into the word it came from. The lanes are cascaded: lane 0 runs the first stage of the pass and lane 1 the second.
Stages run in the order of the arithmetic: subband (IDFT) s4 to s0, occasion o2 to o0, then after the corner
turn antenna a5 to a0, each axis from its top bit down.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stages
     - Stream bits 0 to 3 (location bits)
     - Rule bit
     - Other
   * - 1
     - s4, s3
     - P2, P5, P0, P1
     - P0
     -
   * - 2
     - s2, s1
     - P4, P7, P0, P1
     - P0
     -
   * - 3
     - s0, o2
     - P8, P9, P0, P1
     - P0
     -
   * - 4
     - o1, o0
     - P1, P6, P0, P2
     - P0
     - corner turn, stream bits 9:7 are the slot
   * - 5
     - a5, a4
     - R2, R1, P1, P0
     - P1
     - R2..R0 are the source bank of the turn
   * - 6
     - a3, a2
     - R0, P3, P1, P0
     - P1
     -
   * - 7
     - a1, a0
     - P0, P2, P1, P3
     - P1
     - peak search, blocks written in order

Stream bit 0 always carries the stage bit of lane 0 and stream bit 1 that of lane 1, because each lane's commutator
pairs words a fixed distance apart in the stream (next section). The remaining stream bits are free, and we use
them for the SRAM rule below. Table entries not shown run through the remaining location bits upward.

Commutators
-----------

The butterfly of lane j pairs the two samples of one word. Its commutator first exchanges samples between the word
at stream position t and the word at t + 2^j (t with bit j clear), so that the pair of the lane's stage lands in one
word: (x0, x1) and (y0, y1) leave as (x0, y0) and (x1, y1). It is a single delay commutator with a delay of 2^j words
on the upper sample before the switch and on the lower one after it, 2 x 2^j samples of storage (64 flops in lane 0,
128 in lane 1, 256 in lane 2 of LANES = 3), and a latency of 2^j cycles. Each exchange moves the old in-word bit into
the stream bit of the lane and makes the lane's stage bit the new in-word bit, so the bit placement changes from
pass to pass. ``stream_map`` holds the placement of every pass, and ``twiddle_map`` takes each stage's twiddle
index from the stream bits that carry the lower bits of its axis at that lane.

A lane is commutator, sum and difference (17 bits), two multiply stages on an 18 x 16 split into 10 x 16 and
8 x 16 partial products, the sum with its rounding constant, and saturation. The twiddle index passes an octant
fold, the 129-entry octant table and a quadrant rotation, one register each, so a lane takes its index two cycles
before its pair leaves the commutator.

SRAM conflicts
--------------

The write of stream position t is decided L advancing cycles after its read, so in every cycle the pass decides the
read of position t and the write of position t - L. Both go through the SRAM input registers (next section), so the
SRAMs see the same pattern one cycle later. Let the rule bit be the location bit whose content sits at stream bit N
(N = LANES, the first free stream bit). That SRAM bit then equals bit N of the stream position. If L is 2^N modulo
2^(N+1), subtracting L always inverts bit N of the position, whatever borrow runs above it, so the read and the
write always differ in that SRAM bit. For LANES = 2 that means L = 4 modulo 8, and the pipeline gives exactly 12:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - SRAM input register, SRAM read, capture register
     - 3
   * - lane 0: commutator, sum, two products, rounded sum
     - 1 + 3
   * - lane 1: commutator, sum, two products, rounded sum
     - 2 + 3
   * - total, write decided from lane 1's rounded sum through its saturation into the SRAM input register
     - 12

A lane's output is its rounded sum through the saturation, without a register, so the next lane's commutator
takes it directly. That keeps the total at 12 with the SRAM input register in the loop. For LANES = 3 the raw
latency is 19 and the rule needs 8 modulo 16, so five pad registers make it 24.

The content of the rule bit must not be a stage bit of the pass. In phase A, P0 holds a1, which no phase A stage
touches. P1 starts with o1, which the turn pass replaces with Doppler bit v0, and no phase B stage touches that.
Pass 1 as an example, with SRAM = {P1, P0} = {t3, t2}, in the cycles in which the requests are decided:

===== ========== ========== ============= ===========
cycle read pos.  read SRAM  write pos.    write SRAM
===== ========== ========== ============= ===========
12    12         3          0             0
13    13         3          1             0
14    14         3          2             0
15    15         3          3             0
16    16         0          4             1
17    17         0          5             1
18    18         0          6             1
19    19         0          7             1
===== ========== ========== ============= ===========

A fill beat writes the other buffer, and refine accesses and the rescan use the searched buffer, which is never the
one being transformed. ``bank_memory`` counts the requests that enter each SRAM's input register every cycle and
raises an assertion error when one gets two.

SRAM input registers
--------------------

Each SRAM has its own enable, write, address and write data registers, and the layout places them beside the SRAM.
The request multiplexers feed these registers, so every request reaches its SRAM one cycle after it is decided, and
a read's word is on the SRAM output in the second cycle after its request. Reads and writes of every source are
delayed alike, so the pattern of the previous section holds at the SRAM pins. The address and write data registers
load every cycle. The turn receive and the pass read are decided last in the cycle, so the address multiplexer takes
the pass read's address when no other request is made and selects the received word's address last. The write data
multiplexer uses neither decision. During the turn pass, a write on the job's buffer that is not a pass write is a
received word, and any other write that is neither a fill nor a pass write is a cancellation write.

Each read source picks up its data two cycles after its request.

.. list-table::
   :header-rows: 1

   * - Source
     - Data taken by
   * - pass read
     - the capture register, directly from the read multiplexer or from a hold register
   * - refine read
     - the response, in the ``xbo`` station or the response queue
   * - cancellation write, read of its word
     - the merge register
   * - rescan
     - the peak search's sample registers

The capture register advances with the lanes, and it takes each word at its first advancing edge after the SRAM
has read it. Without a stall that is the edge at which the word is on the SRAM output. After a stall the word
waits in the hold register, which loads in the one cycle that the word is on the output. The capture register
thus holds each word one advancing cycle later than it did when the requests went to the SRAM directly, and lane
0 gives that cycle back with its unregistered output, so L stays 12.

Corner turn
-----------

Pass 4 runs in slots. Its stream bits 9:7 are the slot s, and slot s reads location region p + s (the region is P9
to P7, the delay bits d4 to d2 after pass 3), which holds the delays of bank p + s. Slot 0 is written back in place.
Words of slots 1 to 7 go to the output queue and leave with destination p + s.

Bank p receives the words of slot s from bank p - s in that bank's stream order. The j-th received word goes to the
location that this bank read at position j of the same slot, so every bank's words keep the same bit placement.
A received word is written when that position has been read and the pass write of the cycle is on another SRAM.
It takes its SRAM ahead of the pass read, which then waits one cycle. The wait shifts this bank's reads against
the arriving words. In pass 4 the SRAM is {t0, t2}, so once the distance between the read and the arriving word is
odd, or 4 modulo 8, no two meet again. Waiting in the ``xbi`` station instead would stop the sending bank as well
and keep the distance where it is, and an early bench run lost 880 cycles that way.

After the turn, region P9..P7 holds the source bank r = a5 a4 a3 as 2p - r (modulo 8), since p + s = 2p - r. Phase B
works on the source bank bits R2..R0 and maps them through 2p - R. The bank can take the next pass only after it
has written all 896 received words.

Bins
----

After pass 7 the searched buffer holds bin (d, g, v) of this bank (d4..d2 = p) at the location below, with g5 in
the in-word bit. ``bin_location`` and ``word_bin`` hold this table.

================= ===== ===== ===== ===== ===== ===== ===== =======
P9..P7            P6    P5    P4    P3    P2    P1    P0    in-word
================= ===== ===== ===== ===== ===== ===== ===== =======
2p - {v2, g0, g1} v1    d0    d1    g2    g4    v0    g3    g5
================= ===== ===== ===== ===== ===== ===== ===== =======

For LANES = 3, P4 holds v2 and the region holds 2p - {d1, g0, g1}.

Peak search
-----------

A block is the 16 words with the same P9..P4 (64 blocks of 32 bins), which pass 7 writes in 16 consecutive cycles. The
power I^2 + Q^2 of each written sample is compared within the block, with the key {power, inverted bin} so that a tie
goes to the smaller bin, and a sample slot without a valid word loses every comparison. Each block's best enters a ring
of 64 entries that rotates one place a block on its own clock gate, so no entry needs a load multiplexer or a read
multiplexer. The bank maximum follows from the blocks as they enter. After the 64th block the bank sends
``STATUS_TRANSFORM_DONE`` and then the ``OP_PEAK`` word.

Each cancellation write marks its block. ``OP_REPORT`` walks the ring once. An unmarked block is passed on as it is,
and a marked block is read again through all four SRAMs at once (eight samples a cycle, four cycles) and its new best
replaces the old. The walk takes 64 cycles plus about 11 for each marked block. A refine access takes its SRAM
ahead of the rescan.

Refine accesses
---------------

============ ==================================================================
cycle        bank
============ ==================================================================
2            request in the ``xbi`` station, bin mapped to its SRAM and address
3            request in the SRAM input register
4            SRAM takes the address, data through the read multiplexer
5            response in the ``xbo`` station
============ ==================================================================

If the ``xbo`` station is full, the response waits in a queue of ``READ_CREDITS`` entries and leaves ahead of every
other word, so a read is always taken in the cycle it arrives. A cancellation write reads its word when the address
word arrives and writes the merged word when the data word is at the head of the station, at least three cycles
later. The root gate's enable register takes the arriving ``xbi`` word as the station does, so a closed gate is
open in the cycle that the request sits in the station, and the first request after an idle period waits no
extra cycle. The cancellation write costs the refine engine about 48 cycles of stop for the 56 words of a path,
because each data word waits two cycles at the head of the station while its merge word is read and loaded.

Rebuild
-------

The rebuild walks subband s from 0 to 31 and antenna 8p to 8p + 7. For each sample, lane l takes paths l,
l + LANES, and so on, one a cycle, so a sample takes max(1, ceil(K / LANES)) cycles. Each lane's phase is
(64 a theta - 128 s tau + 2 t nu) modulo 2^18, from three small products, and its table index the rounded top ten
bits. The lane multiplies alpha by the table entry and rounds by 2^14. The terms of all lanes are summed over the
paths of the sample, saturated once, and two samples form a word. Words leave only while the bank holds credits.
Every pipeline register of the lanes and the rebuild advances on one enable, which stops when the output queue of
four words could not take the words still to come, so back-pressure never loses a word.

Job queue
---------

The bank runs one job and queues up to two more in ``bank_ctrl``. A job command that arrives while two jobs are
queued waits at the head of the ``xbi`` station, and every word behind it waits as well. During a transform those
include the other banks' turn words, so the turn pass cannot end and the transform never finishes. A rebuild that
still needs credits stalls in the same way, because ``OP_CREDIT`` comes through the same station. The sequencer
must therefore keep at most three jobs open in a bank, counting each job from its command to its status word. It
keeps one, since it waits for every bank's status word before the next job command (:doc:`spec`, section
"Scheduling"). The next queued job starts in the cycle after the status word leaves the bank, well before a command
sent in answer to that status word can arrive.

An assertion in ``bank_ctrl`` raises an error if a job command is ever taken into a full queue. It checks the
bank, not the sequencer, since a command that waits at a full queue is legal at the bank's port. It is armed by
the first cycle in which the bank's reset register is low, so a run from a random start cannot trip it before the
pipelined reset has arrived. The unit bench ``bank_jobs_tb`` fills the queue on purpose and checks that the fourth
command waits at the link (:doc:`verification`, section "Unit benches").

Status words
------------

``STATUS_PASSES_DONE``, ``STATUS_TRANSFORM_DONE`` and ``STATUS_REBUILD_DONE`` carry in bits [31:0] the number of
saturated components of that job, as the arithmetic counts them. A status word leaves after the job's last turn or
rebuild word.

Words that were not read
------------------------

An SRAM that is not enabled in a cycle gives an undefined word in the next one, and the macro's simulation model
gives an unknown. No comparison, enable, counter or state machine of the bank may depend on such a word, nor on a
pipeline slot that holds no valid word. The bank keeps this rule as follows.

- The pass hold register loads only in the cycle in which a pass read's word is on the SRAM output, and the capture
  register takes either that word or the hold register. In the slots after the last read of a pass, and during a
  rebuild, the first lane sees the last word read again.
- Lane results carry no valid bit. ``pass_control`` issues writes, turn words and the peak search's feed, and counts
  saturations, only at stream positions 0 to 1,023 of the pass, and a lane result at such a position depends only
  on words that the pass read.
- The peak search's sample registers take the four SRAM outputs of the searched buffer in every cycle outside the
  last pass, and samples 2 to 7 keep whatever they last took while the pass feeds samples 0 and 1. Every sample
  carries a valid bit, and each comparison decides on the valid bits before it compares powers.
- The access port forms a read response or a merge word only from the SRAM output two cycles after its own request.
  The response, output and job queues are read only while they hold a word.
- A rebuild term whose path number is K or more takes the geometry of whatever entry it indexes, but its amplitude
  is set to zero at the phase stage, so it adds exactly zero.
- The data, destination and kind at ``xbo`` are undefined while ``xbo_valid`` is 0, and the spine must not use them.

Clocking
--------

``bank_clock_control`` drives the root gate, with ``scan_en`` as its test enable. Ahead of it, on the ungated clock,
sit the reset register, the bank number register, the fill station, both link stations and the gate's enable
register. The enable register is set while ``rst_n`` or the reset register is low, when a fill beat for this bank or
an ``xbi`` word arrives, while either link station holds a word, and while the bank is busy (a job running or
queued, a status or report to send, a rescan, a response on its way or an open cancellation write, a word in a
queue). Everything else runs on the gated tree. Below it, each lane, the peak ring and each path entry field have
unit gates, and the fill station's data registers load through a gate of their own.

The SRAMs and their input registers are on the gated tree too. A request that meets a closed gate therefore waits
in its input register and is carried out at the next edge, ahead of any later request, and a read's word waits on
the SRAM output in the same way. Only a fill beat can wait like this, since every other source keeps the bank busy
until its data are taken, so no refine read loses a cycle to the gate.

Results
-------

A scratch bench of eight banks on a simple crossbar fills buffer A with random grids, runs both transform jobs,
reads all 16,384 bins back through the access path, cancels one peak and asks for a report, and rebuilds with the
path page. The expected data come from the reference model. The figures below are those of the design with the
SRAM input registers, which gave the same cycle counts as the design without them.

.. list-table::
   :header-rows: 1

   * - Check
     - LANES = 2
     - LANES = 3
   * - bins, peak reports, report after cancellation, rebuilt samples
     - all equal
     - all equal
   * - saturation count (full-scale grid, 16 paths)
     - equal (80 and 2,763)
     - not run
   * - transform cycles, OP_TRANSFORM to the last report
     - 7,453
     - 5,373
   * - turn pass, cycles
     - 1,217
     - 1,161

The scratch bench's crossbar is simpler than the top's. In the top-level workload run, measured with a probe, the
turn pass of LANES = 2 took 1,071 to 1,078 cycles without refine traffic and up to 1,444 with it (:doc:`spec`,
section "Cycle budget").

Trial synthesis of the bank alone (SS, LVT, no layout) gave the following. LANES = 2 is kept.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Estimated slack
   * - 2
     - 42,413
     - 9,177
     - -21 ps (output budget of ``xbo_valid``)
   * - 3
     - 52,190
     - 10,521
     - -26 ps (output budget of ``xbo_valid``)

At LANES = 2 the SRAM input registers take 592 bits, and with the hold register and the longer read pipelines, less
the output register that lane 0 no longer has, the bank gained 633 registers. Before them it had 41,527 cells and
8,544 registers in the same synthesis, with an estimated slack of -24 ps on the same output. The estimate has no
wires to the SRAMs, so it cannot show what the registers gain in the layout. Without wires, the paths into the SRAM
input registers have at least 122 ps of slack at SS (the address, from the turn receive's decision), and the SRAM
pins 502 ps.

The miss on ``xbo_valid`` is not a long path. The port comes straight from the ``xbo`` station's main register,
which also feeds the station's own advance logic and the root gate's enable, and the netlist adds only the
inverter that a flop with a QN output needs, 98 ps in all. The estimate takes the depth of the clock tree and its
margins off a path that ends at a port and needs the word 77 ps after the registers' clock edge, so every
``xbo_data`` bit misses by 19 ps as well. The layout's budget counts from the mean clock arrival at the registers
instead. A routed bank with the same link port met ``xbo_valid`` with 100 ps of slack at SS and every other
``xbo`` output with at least 44 ps, through the inverter and a port buffer.

The top-level testbench then ran all eight banks on the crossbar, with grids in both buffers back to back, refine
accesses during the turn pass (486 of them in its workload run), resets in mid-job and the gate opening on a
fill and on a refine read after a long idle period. All its runs agree with the reference model. With a probe
on those runs, no bank held more than 4 words of credit or more than one queued job, path words arrived during
transform jobs, and every bank answered refine reads in 7 cycles without contention, closed gate included. Drift
between banks was only as large as those runs made it.

All eight runs also pass in the four-state simulator, in which an SRAM that is not enabled returns an unknown
word. Before the rules in the section on words that were not read, every run failed there. The peak search compared
whole keys, so the unknown power of an invalid sample slot made the block maxima and the peak report unknown, the
refine engine then read unknown bins, and the bank's one-request check failed in every cycle. With those rules, a
probe on the eight runs found no unknown value in the banks' SRAM requests, pass, job and peak state, queue counts,
credits and saturation counts, nor in any word at the banks' or the crossbar's ports in a cycle where its valid is
set. After the SRAM input registers were added, all eight runs pass again, and a probe finds no unknown enable, no
unknown write or address of an SRAM that is enabled, and no unknown write data of one that writes.
