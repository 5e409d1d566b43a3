Sign-off of run 15's timing ECO, and the register comparison
============================================================

Runs: ``make signoff`` on the flow of commit 98c1990, which kept the
route, finish and ECO results of run 15 (their inputs were unchanged),
wrote the hand-off views again and ran ``signoff run signoff/ncs.toml -j 8
--record`` on the ECO database, then the own checks. The bench and the
mutant check in it ran on the bench before the wide LENGTH stripes were
added. Beside it, scratch databases of the tree stage were taken through
``signoff run --only rtl`` to find where the register comparison failed on
runs 12 to 15.

Sign-off
--------

.. code-block:: text

   FAIL  rtl          7 of 9 items passed, 1421 s
           fail pending/registers: nothing fails under the pending row ncs:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row ncs:rtl:macros: remove the row
   FAIL  electrical   7 of 13 items passed, 3588 s
           fail slew/func/FF: 21 pins over; worst g_lane[1].u_lane/g_decoder.u_requests/place38321/A 0.34 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 3603 s
           fail setup/func/SS: -0.019928 ns (at least 0), u_core_reset_sync/stage[1]$_DFF_P_/QN to g_lane[2].u_lane/g_decoder.u_decoder/odd_queue[1][106]$_DFFE_PP_/D; 26 of 86803 endpoints miss, by 0.22 ns in all
           fail hold/func/TT: -0.000852 ns (at least 0), s_axis_tuser[1] to u_ingest/u_input/spare_data[289]$_DFFE_PP_/D; 2 of 86803 endpoints miss
           fail hold/func/FF: -0.009091 ns (at least 0), rst_n to u_core_reset_sync/stage[0]$_DFF_P_/D; 41 of 86803 endpoints miss, by 0.1041 ns in all

Timing came out exactly as the scratch timing session of run 15 had read
it on the flow's extraction (setup -19.9 ps on 26 endpoints, hold -9.1 ps
at FF on 41). DRC, LVS, the grid, power, IR drop, placement, crossings,
equivalence, routing, the gate-level bench and the bench, coverage and
mutants pass. The clock checks:

.. code-block:: text

   OPEN  clocks       13 of 16 items passed, 6784 s
           fail port_skew/func/SS/clk: 0.067059 ns (at most 0.05), u_core_reset_sync/stage[0]$_DFF_P_/CLK at 0.5861, mean 0.5191; 53 of 1261 port registers over
           fail slew/func/TT: 88.497 ps (at most 60), lane_enable[2]$_DFF_P_/CLK; 1 of 41876 pins over
   SIGNOFF FAIL ncs (not signed off): 22 passed; failed: rtl, electrical; open: size, slack, clocks, goals

The latest port register is the core reset synchronizer's first stage,
which takes ``rst_n``. Sign-off counts it among the port registers, since
``rst_n`` has a budget, while the tree's hooks and the ECO leave the reset
ports out, so nothing brought it nearer the mean. The other 52 registers
over 50 ps are ingest registers and ``lane_enable[0]`` at 50 to 57 ps, as
the scratch session read them. ``lane_enable[2]`` hangs straight on a repeater net of the
ungated tree that also drives buffers.

========================== ================== ==================
figure                     run 15 before ECO  run 16 (sign-off)
========================== ================== ==================
setup at SS                -26.4 ps, 287      -19.9 ps, 26
setup TNS at SS            -2.12 ns           -0.220 ns
hold at TT                 n/a                -0.85 ps, 2
hold at FF                 -16.2 ps, 36       -9.1 ps, 41
port registers over 50 ps  36, worst 80.5 ps  53, worst 67.1 ps
clock pins over 60 ps      n/a                1, 88.5 ps at TT
data pins over slew limit  82 (ECO's timer)   13 at SS, 21 at FF
IR drop, VDD               n/a                2.60% (18.2 mV)
power, workload            n/a                217.2 mW, 106.4 mW of it macros
========================== ================== ==================

The first column is the scratch timing session on the flow's extraction,
which leaves the reset ports' registers out of the port registers, the
second sign-off's own. Hold at TT was not read before the ECO.

The own checks that ``make signoff`` runs after the command passed all
seven on the same database, with the figures of run 15 (utilization
53.60%, SLVT 17.03%, idle power 7.26%, 0 failing scan chains, 0 unknowns
after reset, floorplan rules, read latency one cycle).

The register comparison passed on the ECO database, for the first time
on a routed database, so its two pending rows were removed. The slew
misses are new: the ECO repaired slew to a 5% margin on the base's
extraction, and its new route took 13 nets of lane 1's range queue past
the limit. Both rows now stand in ``signoff/pending`` with these figures.

Register comparison
-------------------

The comparison had failed on the routed databases of runs 12 to 15 and on
run 15's tree database (9,901 registers differ, 130 RTL registers and 99
final registers unpaired), and passed on the placed database with the
chains stitched. A scratch script repeated the tree stage on run 15's
placed database and wrote a database after each step, and each was
compared with the RTL:

============================================== =========================
database                                       register comparison
============================================== =========================
placed, chains stitched                        pass (run 15)
after ``pre_cts.tcl`` (chains, repair)         pass, 1062 s
after the tree and ``macro_clock_attach.tcl``  pass
after ``clock_balance.tcl``                    pass, 1066 s
after ``port_clock.tcl``                       pass, 1066 s
the flow's tree database (after repair)        fail, 9,901 differ
the same with every buffer removed             fail, 9,901 differ
run 15's ECO database                          pass (sign-off above)
============================================== =========================

So the change came with the tree stage's timing repair. A script compared
the netlists written from the database after ``port_clock.tcl`` and from
the flow's tree database, cell by cell, with each input traced through
buffers to its driving cell: apart from the tree's dummy loads, which
differ between the two tree runs, they are the same, with 6,746 buffers
added and 39 removed, and each register has the same clock gate, the same
scan enable and the same cone of logic. The netlist that sign-off itself
exported from the database without buffers differs from that of the
database after ``port_clock.tcl`` only in one OR3 whose inputs A and C
are swapped. The comparison's verdict therefore followed something other
than the logic, most likely the order in which it pairs the registers that
synthesis recoded or merged (the lanes' ``window_busy``, the queues' 2-bit
pointers, the packer's read addresses), and it passes on the database that
is signed. This was read from the outcomes above and not traced inside the
command, so it stays a weakness: a later database may fail the comparison
again without a change of logic. ``equiv`` proves the final netlist equal
to the synthesized one on every run.

Mutants
-------

Of the three survivors of run 05, the LENGTH encoder's bit 23 needed a
list length of 2^23 or more. A stripe whose leaf block is left out ends
on an order fault, and the specification closes it with the blocks that
were accepted, so its list levels may hold lengths up to the 32-bit
offsets' range in a few beats. The ``rle`` run now ends with three such
stripes (``tests/cases/wide_lengths.json``), of depth 1, 2 and 3, so that
each LENGTH encoder packs DIRECT runs at 24 bits with bit 23 set, a DELTA
run at 24 bits and DIRECT runs at 16 and 32 bits. With one expected byte
changed (bit 23 of a packed value) the run failed, ``LENGTH: byte 5
expected 08 seen 88``, and so did the mutant, which is now caught:

========================================= ========== ==========
figure (``--only mutants``, -j 4)         before     after
========================================= ========== ==========
mutants caught, all modules               27 of 30   28 of 30
mutants caught, control logic             20 of 20   20 of 20
check time                                410 s      377 s
========================================= ========== ==========

For the other two (the output gate's enable held on, the side writer's
``busy`` held off) a scratch copy of the mutant bench recorded every output
port in every cycle of all twelve runs from zero and all-ones starts. The
second changed no port. The first changed only ``m_axis_tdest`` and
``m_axis_tlast`` one edge earlier while ``m_axis_tvalid`` was low, in a
core reset of the ``registers`` run, which the specification leaves free.
The bench is not allowed to read signals inside the design, so neither has
a test, and both stay listed.

With the new stripes, ``--only bench,goals,coverage`` passed all 16 bench
items and measured 99.3% of lines and 99.2% of branches (98.7% and 96.8%
in this sign-off run). The short-block rate stays at 0.771.

Not run
-------

The scratch tree databases were made with the committed hooks in a scratch
session and not kept. The bench with the wide LENGTH stripes ran in its
own bench, coverage and mutant checks, not in this sign-off run, and
gate-level simulation was not run on it.
