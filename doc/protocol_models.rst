Protocol models
===============

The crossbar links, the fused corner turn with refine reads arriving during it, and the shared port 8 are
checked in two small Murphi models before their RTL is final. ``make model`` installs the Debian package
rumur if it is missing, generates a C verifier for each run, compiles it with ``cc -O2 -mcx16`` and runs it
with four threads and a limit of five minutes. The target runs outside CI. It fails on any error, on a
deadlock, on a run past the limit, and on a run that removes one of the design's rules but does not report
the error that rule prevents. The models are ``murphi/messages.m`` and ``murphi/pipeline.m``, and the runs
with their constants are listed in ``murphi/model.mk``.

Every size is cut to the smallest value at which requests still collide. Fields that a word or a register
does not use in a state stay undefined, so they do not multiply the states.

Message model
-------------

The message model moves whole words between queues. Any enabled move can happen next, so the model covers
every relative delay of the banks, and a trailing partner is simply one of these orders. A word that a bank,
the refine engine, the sequencer or the egress does not expect in its state is an error.

Each bank has two link stations of two words. Its ``xbo`` station stands for the bank's output register and
the crossbar input station in series, and its ``xbi`` station for the crossbar output station and the bank's
input register. A chain of stations behaves as one longer queue (the pipeline model checks this), so the
merge removes only capacity. Port 8 has the refine engine's request register and capture register.

The crossbar moves the head word of an input to its output when the output has room, with three rules:

* a word from port 8 goes into a bank before any turn word for that bank,
* an output into bank p admits turn words of slot s+1 only after all turn words of slot s have passed it,
  and refine traffic is exempt,
* refine responses and peak reports go into port 8 before rebuild words and status.

In the turn pass bank p reads its words in slot order and sends the words of slot s to bank p+s. The read
waits only for room in ``xbo``, behind queued responses and reports. A received word of slot s from bank p-s
waits at the head of ``xbi`` while its target is unread. Every other word leaves ``xbi`` at once: a read goes
into the response queue, a cancellation address opens a write, its data word closes it, and a report request,
a credit or a rebuild command sets a flag or a count.

The refine engine keeps at most ``CREDITS`` reads outstanding, each with a tag, and sends a cancellation as an
address word, a data word and then a report request. The sequencer sends ``OP_REBUILD`` and takes
``STATUS_REBUILD_DONE``. The egress holds each bank's share of one row, grants its credits through port 8 and
sends the output words in row order whenever the next one is present, so a stalled ``pred_`` output is simply
a rule that does not fire.

The model checks these properties:

* Ownership: a turn word is written only into a word its bank has read and not yet refilled, and a response
  answers an outstanding read of the bank that sends it.
* Data: a turn word comes from this slot's sender and lands at its own index, and a response carries the data
  of every write sent to its bank before the read.
* Order: turn words on each link arrive by index, responses from each bank in tag order, rebuild words in
  sequence, and the write data after its address.
* Loss: at the end of a run every word of every bank has been received, every write applied and every rebuild
  word sent out, with no credit left over.
* Deadlock: a state with no enabled rule that is not the end of a run. Every rule except the restart moves a
  word forward or advances a count, so the model has no cycle without progress and deadlock detection covers
  livelock as well.

Pipeline model
--------------

The pipeline model steps registers cycle by cycle, with the environment choosing its inputs in every cycle.

Part 1 is two relay stations in a chain. Each computes its next state exactly as the RTL relay station does.
The sender keeps its word while it sees stop, and the receiver stops at will. The model checks that words
arrive in order without loss or repetition, that ``stop`` is 1 exactly when a station holds two words, and that
after two cycles without a stop from the receiver no stop is up anywhere in the chain, so the chain passes one
word a cycle.

Part 2 is one bank in the turn pass. Its tables are the read pointer, the lane stages, the output queue between
the lanes and ``xbo``, a received-word count per slot, the SRAM holding each word (address modulo 4), the SRAM
output stage of a refine read, the response queue, and the ``xbi`` and ``xbo`` stations. A ghost state per word
(unread, read, written) gives the truth that the tables are checked against. In every cycle:

* the pass reads the next word when the output queue has room for this cycle's word and the next, and the rest
  of the lanes advance one cycle later, so the lanes stall as one,
* the last lane stage writes slot 0's results back in place and puts other slots' words into the output queue,
* a turn word at the head of ``xbi`` is written when the read pointer has passed its target and the write-back
  does not use its SRAM in that cycle, and otherwise waits,
* a received word takes its SRAM ahead of the pass's read, which then waits a cycle with the lanes,
* a refine read leaves ``xbi`` in its arrival cycle, and its response enters ``xbo`` from the SRAM stage when
  the queue is empty and ``xbo`` takes a word, or else joins the queue,
* ``xbo`` takes queued responses first, then the new response, then the output queue.

A second run gives the pass's read priority instead, so the received word also waits for the read's SRAM.

The crossbar offers the next word of any slot or a refine read within the credits, and stops ``xbo`` at will.
The model checks that no SRAM sees two accesses in a cycle, that each received word finds its target read and
not yet written and matches its slot's count, that turn words leave in read order, and that neither queue
overflows. A liveness property requires that the pass can complete from every reachable state.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - Banks (slots in the turn pass)
     - 8 (7 plus slot 0)
     - 4 (3)
     - 4 (3 plus slot 0)
   * - Turn words a slot
     - 128
     - 2
     - 4
   * - Stations on a link, each way
     - 2 to 3
     - 1
     - 1
   * - Lane pipeline, read to write-back
     - about 24
     - 0, the ``xbo`` station reads ahead
     - 5
   * - Output queue, lanes to ``xbo``
     - 4
     -
     - 4
   * - Refine read credits, response queue depth
     - 8, 8
     - 2, 2
     - 3, 3
   * - Refine traffic in a run
     - 27 reads and 27 writes a path
     - 2 reads, or 1 write and its report, to bank 0
     - 3 reads
   * - Rebuild, port 8 run
     - 8 banks, 32 rows of 4 words a bank
     - 2 banks, 2 rows of 2 words a bank
     -

Two words a slot are the fewest at which the deadlock of the next section appears: each of the two trailing
banks needs both of its words for its partner stuck in its ``xbo``. The four banks rotate into each other in
the turn, so refine traffic to bank 0 stands for traffic to any bank. In the pipeline model the write-back of
slot 0 trails the read by 5 words, the fewest at which it can meet a received slot-1 word on one SRAM when the
SRAM is chosen by address modulo 4.

Results
-------

The runs below were taken with ``make model`` on the shared machine, four threads a run. The state counts of
runs that stop at a counterexample vary from run to run, because the threads share the search.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - States
     - Seconds
     - Result
   * - ``turn``
     - turn pass alone
     - 777,735
     - 3.4
     - pass
   * - ``turn_reads``
     - turn pass with 2 reads to one bank
     - 20,785,428
     - 115.2
     - pass
   * - ``turn_write``
     - turn pass with a cancellation write and its report
     - 14,783,283
     - 83.4
     - pass
   * - ``port8``
     - rebuild with credits, reads, a write, commands
     - 15,954,791
     - 49.8
     - pass
   * - ``turn_without_slot_rule``
     - crossbar without the slot rule
     - 12,820,683
     - 66.9
     - deadlock (expected)
   * - ``turn_read_waits_for_xbo``
     - bank holds a read in ``xbi`` while ``xbo`` is full
     - 8,178,341
     - 38.5
     - deadlock (expected)
   * - ``turn_short_queue``
     - response queue one shorter than the credits
     - 1,417
     - 0.0
     - overflow (expected)
   * - ``port8_without_credits``
     - egress without credits
     - 971,099
     - 2.4
     - deadlock (expected)
   * - ``stations``
     - two relay stations in a chain
     - 163
     - 0.0
     - pass
   * - ``bank``
     - bank turn receive with refine reads, received word first
     - 1,187,837
     - 92.3
     - pass
   * - ``bank_pass_first``
     - the same with the pass's read first
     - 1,155,356
     - 87.1
     - pass
   * - ``stations_late_stop``
     - stop taken from the present fill
     - 20
     - 0.0
     - stop mismatch (expected)
   * - ``bank_without_sram_check``
     - received word ignores the write-back's SRAM
     - 114
     - 0.0
     - SRAM conflict (expected)
   * - ``bank_short_queue``
     - response queue one shorter than the credits
     - 131,042
     - 0.5
     - overflow (expected)
   * - ``bank_colliding_map``
     - read and write-back 4 words apart on 4 SRAMs
     - 59
     - 0.0
     - SRAM conflict (expected)

Decisions
---------

The models fixed these points, which the specification states as rules:

* The k-th word received in slot s is written into the k-th word the bank read in slot s. Link words carry no
  index, so the bank counts received words per slot, with the slot taken from the source (bank id minus
  source, modulo 8), and compares the target with its read pointer.
* A received word waits while the write-back uses its SRAM in that cycle. It takes its SRAM ahead of the pass's
  read, which then waits a cycle together with the lanes. The model passes with this order and with the pass's
  read first, and the first order keeps the partner's link moving.
* The read is decided a cycle ahead of the rest of the lanes, which advance one cycle later, so the read waits
  unless the output queue has room for this cycle's word and the next. The lanes stall as one, the distance
  between a read and the write-back of the same word stays fixed, and the word-to-SRAM map must put those two
  accesses on different SRAMs. With four SRAMs chosen by address modulo 4, a distance that is a multiple of 4
  fails.
* A refine read leaves ``xbi`` in its arrival cycle. Its SRAM data goes straight into ``xbo`` when the response
  queue is empty and ``xbo`` takes a word, and otherwise to the tail of the queue, so responses from one bank
  stay in order. The queue must be as deep as the read credits, because every outstanding read can be answered
  while ``xbo`` is stopped.
* ``xbo`` takes queued responses, then the new response, then reports and status, then turn and rebuild words.
* Turn words from other banks may arrive between a cancellation's address word and its data word, so the bank
  holds the address until the data word comes. Port 8 sends nothing else in between, and the refine engine
  asks for a report only after the write's data word.
* The egress returns a credit for each output word of a bank except those of the bank's last row, so a bank
  ends a rebuild with no credit and its credits never exceed its share. A credit that arrives before
  ``OP_REBUILD`` is kept.
* The slot rule counts turn words only. A refine word never waits for it.

Counterexamples
---------------

Each counterexample below is a sequence of events at the model's size, followed by the way to reach the same
state at full size. The model's ``xbo`` stands for the bank's output register and the crossbar input station,
and its ``xbi`` for the crossbar output station and the bank's input register.

Corner turn without the slot rule. Banks 1 and 3 trail, and banks 0 and 2 run ahead.

#. All four banks read their two slot-1 words.
#. Bank 0's slot-1 words reach bank 1, and bank 0 reads its slot-2 and slot-3 words at once. Its slot-2 words
   reach bank 2, and its slot-3 word 0 reaches bank 3's ``xbi``.
#. Bank 2 writes bank 0's slot-2 words and bank 1's slot-1 words, sends its slot-2 words to bank 0, reads its
   slot-3 words and sends both to bank 1.
#. Bank 3's slot-1 words reach bank 0 last. Banks 1 and 3 read their slot-2 words, which go to each other.
#. Bank 3's ``xbi`` holds bank 0's slot-3 word 0, whose target is unread, with bank 2's slot-1 word 1 behind it.
   Bank 1's ``xbi`` holds bank 2's two slot-3 words, whose targets are unread. The ``xbo`` of banks 1 and 3 each
   hold two slot-2 words for the other, so neither can read on. Nothing moves.

At full size this is a pair p and p+4 still exchanging slot 4 while banks p+3 and p+7 have entered slot 5 and
send to them. The bench reaches it by running grid N's extraction during grid N+1's turn pass with all K paths
in delays 4p to 4p+3 and 4p+16 to 4p+19, so every refine read and cancellation lands on banks p and p+4, which
fall more than a slot behind. With the rule the transform must complete with the model's result. A directed
crossbar test offers slot s+1 turn words to an output before the 128th slot-s word has passed and checks that
they wait, while a refine read to the same bank passes.

Bank that holds a read while ``xbo`` is full (design review R4). Bank 3 trails.

#. All banks read their slot-1 words. Bank 3 stops there, and its slot-1 words for bank 0 stay in its ``xbo``.
#. Bank 0 reads all its words. Its slot-3 words for bank 3 wait in its ``xbo``, because bank 3's ``xbi`` is
   full of bank 1's slot-2 words, whose targets bank 3 has not read. The words of banks 1 and 2 for bank 0 wait
   at the crossbar for bank 3's slot-1 words, as the slot rule requires.
#. Two refine reads, which the slot rule lets pass, reach bank 0's ``xbi``. Bank 0 holds them because its
   ``xbo`` is full.
#. Bank 3's slot-1 words cannot enter bank 0's ``xbi``, so bank 3 cannot read on, its targets stay unread and
   bank 0's ``xbo`` never drains.

The bench sends 27 reads back to back to one bank during slot 4 while that bank's slot-4 partner trails, and
checks that every response returns and the transform completes.

Response queue shorter than the credits. Bank 0 has read ahead and its ``xbo`` holds two turn words. Two reads
arrive and leave ``xbi`` at once. The first waits in the queue and the second finds it full. In the pipeline
model the same happens with three reads while the crossbar stops ``xbo``. The bench holds one bank's ``xbo``
stopped (a trailing turn partner, or a bank-level bench holding ``xbo_stop``), sends ``READ_CREDITS`` reads, and
checks all eight responses in order after the stop falls.

Egress without credits (design review R3). Two banks.

#. The refine engine sends two reads, a cancellation and a report request to bank 0, and the sequencer sends
   ``OP_REBUILD`` to both banks.
#. Bank 1 sends its four rebuild words. The egress takes the two of row 0, and the two of row 1 fill port 8's
   capture register, because bank 1's share of the reorder buffer is full.
#. The egress waits for bank 0's row 0, which is behind bank 0's two responses, and those cannot enter the
   capture register. Refine and the output both stop for good.

The bench runs K = 1, where the rebuild runs at its full rate, holds ``pred_ready`` low for long stretches while
the next grid's extraction reads, and checks that the extraction and the output complete and match the model.

Received word that ignores the write-back's SRAM. The pass reads words 0 to 4 without a stall, and the partner's
slot-1 word 0 waits in ``xbi`` for its target, word 4. In the cycle after word 4 is read, the last lane stage
writes word 0 back to SRAM 0 and the received word, now free to go, is written into word 4 on the same SRAM. At
full size this happens at the start of slot 1, while slot 0's results are still written back and the partner is
ahead. The bench's assertion of one access per SRAM and cycle covers it, with a partner that runs ahead into
slot 1.

Station stop taken from the present fill. The station fills to two words in a cycle where its stop is still 0,
and one cycle later it would take a third word. The RTL relay station takes stop from the next fill, as the
model does.

Read and write-back a multiple of the SRAM count apart. With four lane stages the pass's read and the
write-back of the word read four words earlier fall on one SRAM in slot 0.

What the models leave out
-------------------------

The models leave out the arithmetic, the bins and addresses of refine reads (a response returns the number of
writes its bank has applied), slot 0's traffic in the message model, passes other than the turn pass, the
sequencer's other commands and the pass status words, the crossbar's own stations and the outer banks' wire
stations (merged into the link stations), and resets. Refine traffic goes to one bank during the turn, and at
most two reads or one write a run. The pipeline model has one bank, cancellation writes there go to the other
buffer and are left out, and its SRAM map is address modulo 4 rather than the bank's own map.
