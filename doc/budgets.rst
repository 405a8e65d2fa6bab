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
across the pin. At SS with the 5% derate, the top's side of an input takes about:

- 60 ps from the station's clock to its output (DFFHQNx2, LVT),
- 40 ps of wire and one buffer from the station to the bank pin, the station being within 50 um of it,
- 30 ps of skew between the station and the bank's port registers after balancing.

That is 130 ps. The bank's side takes the port buffer, up to four hold buffers for the 0 ps minimum delay
(about 40 ps at FF, so some 90 ps at SS), the wire to the port register along the south edge and its setup, about
170 ps in all. Together they take 300 ps of the 658, and we give each side half of the rest: 300 ps outside and
358 ps inside. Outputs are the mirror image, with the bank's clock-to-output and the top's setup.

The minimum delays are 0 ps on both sides. A bank input must therefore hold against data that changes right at
the mean clock arrival, which covers the station's shortest clock-to-output at FF (about 20 ps) with room for the
skew. A bank output meets the top's hold with the bank's own clock-to-output.

The outer banks (0, 3, 4 and 7) are the farthest from the crossbar. Their stations still sit beside their pins,
so the long wire lies between two top registers, not across the bank pin. If it misses, the wire station that
the specification allows goes onto that wire, and the bank budgets stay as they are.

Clock
-----

The bank's ``clk`` pin reaches its port registers through the ungated branch and the root gate. This insertion
delay is part of the bank's timing model at each corner, as the model's clock tree path. The top's tree builder
reads it from there and lands the clock on each bank pin early by that much, which puts the bank's port
registers level with the top's stations. The flat timing run reads the same figure from the bank's own
parasitics.
