Bank port budgets
=================

Every bank port is registered at the boundary, and the top keeps a station register next to each bank pin: the
crossbar's input and output stations, the fill column registers and the reset pipeline register. A path across
a bank pin therefore runs from one register to another with a short wire on each side. We split the period
between the two levels so that each side can be timed alone. The bank's constraints hold the bank side, and the
top sees the rest through the bank's timing model.

Budgets
-------

Delays count from the mean clock arrival at the bank's registers (``at_mean_arrival`` in the constraints). The
top balances its boundary registers to the banks' port registers, so that arrival is also the launch and
capture time of the top's stations.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside the bank (max, min)
     - Left inside the bank at SS
   * - ``fill_*``, ``xbi_valid``, ``xbi_data``, ``xbi_src``, ``xbi_kind``, ``xbo_stop``, ``rst_n``, ``bank_id``
     - in
     - 300 ps, 0 ps
     - 358 ps to the port register, setup included
   * - ``xbo_valid``, ``xbo_data``, ``xbo_dest``, ``xbo_kind``, ``xbi_stop``
     - out
     - 300 ps, 0 ps
     - 358 ps from the port register's clock
   * - ``scan_in``, ``scan_out`` (functional mode)
     - in, out
     - 300 ps, 0 ps
     - 358 ps
   * - every data port (shift mode, 5 ns)
     - in, out
     - 1,000 ps, 0 ps
     - 3,980 ps

``scan_en`` is held by case analysis in both modes and has no budget.

Derivation
----------

The period is 678.168 ps, less 20 ps of setup uncertainty, which leaves 658 ps for a register-to-register path
across the pin. The crossbar's input and output stations sit at its switch in the spine centre. Every bank
faces its crossbar pins toward that centre (banks 2, 3, 6 and 7 are mirrored in x), and in the placed top of
commit cdeefd5 these pins lie 30 to 46 um along the spine from the centre for the inner banks (1, 2, 5 and 6)
and 133 to 150 um for the outer banks (0, 3, 4 and 7), with 27 um across the half spine to the bank edge. The
wires are thus about 70 um and 180 um long. Before the mirroring, banks 3 and 7 reached about 200 um. At SS with
the 5% derate, the top's side of a bank input takes about:

.. list-table::
   :header-rows: 1

   * - Part
     - Inner banks
     - Outer banks
   * - station clock to output (DFFHQNx2, LVT)
     - 60 ps
     - 60 ps
   * - wire and one buffer from the station to the bank pin
     - 40 ps
     - 100 ps
   * - skew between the station and the bank's port registers after balancing
     - 30 ps
     - 30 ps
   * - top's side
     - 130 ps
     - 190 ps

The outer banks' wire is an estimate from the platform's figures for M4, 20.3 ohm and 0.189 fF per um, which
make 180 um 3.7 kOhm and 34 fF. The wire alone adds about 0.38 RC, 47 ps, at its far end. A BUFx12f beside the
station drives it in about 35 ps at SS and adds some 15 ps to the station's own delay, so the wire and its buffer
take about 97 ps, which we count as 100.

The bank's side takes the port buffer, up to four hold buffers for the 0 ps minimum delay (about 40 ps at FF, so
some 90 ps at SS), the wire to the port register along the south edge and its setup, about 170 ps in all. An
outer bank's input thus needs 190 + 170 = 360 ps of the 658. We give the top a round 300 ps, 110 ps more than
the outer banks need, and the bank the other 358 ps, 188 ps more than it needs. Outputs are the mirror image,
with the bank's clock-to-output and the top's setup.

The minimum delays are 0 ps on both sides. A bank input must therefore hold against data that changes right at
the mean clock arrival, which covers the station's shortest clock-to-output at FF (about 20 ps) with room for the
skew. A bank output meets the top's hold with the bank's own clock-to-output.

If a routed top misses on an outer bank's long wire, the crossbar's parameter ``WIRE_STATIONS`` adds a wire
station each way to that bank, beside its pins. The long wire then lies between two top registers, the bank
budgets stay as they are, and that bank's read latency rises by two cycles to nine, the specification's limit.

Clock
-----

The bank's ``clk`` pin reaches its port registers through the ungated branch, and its other registers through
the root gate, all on one balanced tree. The insertion delay is part of the bank's timing model at each corner,
as the model's clock tree path, and the bank's views also give the mean latency of its port registers at each
corner. The top's clock stage drives the bank pins on an H along the spine and puts a delay ahead of the tap of
its own registers, so that these lie level with the bank's port registers, and it prints how far they lie
behind them. Below the tap the top's clock gates and the buffer of its free registers each have a tree, and delay
buffers line these branches up with each other, so the budgets below hold for gated and free registers alike.
The flat timing run reads the same figures from the bank's own parasitics.

On the finished top of run M18 with extracted wires, the bank clock pins see the clock 228.6 ps after the
``clk`` port at SS and 142.5 ps at FF. The top's 11,079 gated registers see it at 514.8 ps and 305.4 ps on
average, and its 691 free registers at 504.3 ps and 296.3 ps, so the gated registers lie 10.5 ps behind the free
ones at SS and 9.1 ps at FF. At the clock tree stage, with estimated wires, the stage put them 4.2 ps behind at
SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - bank port registers behind the bank's ``clk`` pin
     - 245 ps
     - 148 ps
   * - top registers behind the banks' port registers
     - 16 ps
     - -8 ps

The figures are those of the layout run M7. The top's tree sets its registers 15 ps behind the banks' port
registers at SS. They come out 8 ps ahead at FF, because the top's delay buffers slow down more from FF to SS
than the bank's tree, which holds gates and longer wires. Every top register hangs below that one tap, not only
those at the bank pins. Lining up only the stations and leaving the rest of the top about 250 ps earlier fails on the
paths from the stations into port 8's capture station and the refine engine, which have 35 to 65 ps of slack
with ideal clocks. The run records of the top's clock structure give the trials.

Top port reference
------------------

The top's own ports (the SRS and prediction streams, ``pred_ready`` and the scan data of the ``clk`` chains)
have budgets that count from one reference at each corner: the mean clock arrival at the top's own registers.
That is what ``at_mean_arrival`` gives in the top's sign-off, which sees the banks as blocks, what the top's
Liberty models carry as their clock tree path, and what the integration notes ask the chip to balance the
``clk`` pin to. A flat analysis would average the banks' registers as well, which see the clock some 80 ps
earlier at SS, so flat timing, the crosstalk analysis and the bank views check name the top's own reference
register instead (see the measurement plan, Flat timing). On a rebuild of run M19 the flat analysis with the
all-register mean read -7.6 ps of hold at SS on ``scan_in[40]`` and ``pred_ready``. Against the top's own
reference the same layouts read +16.3 ps.

The registers behind those ports form clock branches of their own in the top's clock stage, so that they see
the clock at that reference and not at the end of a deep gated branch. Each clock gate with port registers
among its loads gets a clone with the same enable for them, and the free port registers share one buffer on the
tap. The stage prints how far they lie from the top's mean at SS and FF.
