Buffer ECO in new sessions, and the last port register
======================================================

Runs: ``make signoff`` at commit 9bd8a5d on run 25's build folder, which
kept every stage up to the threshold ECO (their inputs were unchanged), so
only the buffer ECO (``flow/eco_wire.tcl``, variant ``wire``, 12 threads)
ran again before the final report, the GDS and the ``signoff`` command.
Beside it, one-corner scratch sessions on the threshold ECO's database and
``signoff run --only rtl`` on that database with a trial configuration.
The scratch sessions are not part of the project.

Why
---

Run 25's buffer ECO stopped at 586 violations. Its first attempt met
DRT-1231 on a scan-enable pin of an unchanged flop at 90% of the first
iteration, with 265 violations, about as many as runs 22 and 23 had at
that point before they reached none:

.. code-block:: text

   [ERROR DRT-1231] Pin g_length\[2\].u_length/slot\[4\]\[1\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_packer/stripe_queue/_646_/SE does not have access point
       Completing 10% with 586 violations.
   [INFO DRT-0199]   Number of violations = 1028.
   [INFO DRT-0199]   Number of violations = 586.

The retry in the same session took out the pin's net and called the router
again, which started from the stopped attempt's partial routes: the third
attempt began with 586 violations, 283 of them spacing or shorts against
the supply nets on M1, M2 and M6, most far from any new cell and on nets
that the ECO had not touched (clock nets, a one-load net laid along an M6
strap), and from its third iteration on it moved none of them.

Changes
-------

On DRT-1231 the session now writes the pin's net to
``6_eco_wire_access.txt`` in the variant's results, marks a retry and
stops. ``make`` then starts the stage again from the threshold ECO's
database, and the new session takes out the listed nets' wires before its
global route, beside the new cells' nets and the nets of the timing ECO's
route violations. Listed nets are dropped when the threshold ECO's database
is newer than the list. This run began with the two nets of run 25's
attempts in the list.

The threshold ECO had left one port register over the limit (53.7 ps after
the mean at SS), ``output_beat``, the east edge's output valid. Its four
lowest clock buffers were SLVT already, and its leaf's input wire runs
128 um from its parent in the middle of the block. A one-corner scratch
session swapped the fifth buffer up, ``clkbuf_1_1_1_clk_regs``, the
parent of the east half's leaves, to its SLVT twin:

========================== ============ ============
slow corner (scratch)      before       after
========================== ============ ============
``output_beat``            53.7 ps      46.8 ps
next port register         47.9 ps      41.1 ps
earliest port register     -26.8 ps     -26.6 ps
mean arrival               519.1 ps     518.9 ps
setup WNS                  +11.0 ps     +11.0 ps
hold WNS                   +16.1 ps     +22.3 ps
========================== ============ ============

At the fast corner setup (+184.9 ps) and hold (+1.2 ps) did not change,
and ``output_beat`` went from 47.5 to 45.1 ps. The buffer ECO now swaps, a
pass at a time, the lowest clock buffer that is not yet SLVT on the path of
each port register more than 50 ps after the mean, which moves no wire.
In this run it swapped that one buffer:

.. code-block:: text

   eco_wire: port register output_beat$_SDFF_PP0_ 53.7 ps after the mean
   eco_wire: clock buffer clkbuf_1_1_1_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   eco_wire: buffered slow setup WNS 11.0 ps, hold WNS 22.3 ps, 0 pins over the slew limit
   eco_wire: buffered typ setup WNS 136.8 ps, hold WNS 10.1 ps, 0 pins over the slew limit
   eco_wire: buffered fast setup WNS 203.4 ps, hold WNS 0.8 ps, 0 pins over the slew limit

Register comparison
-------------------

On run 25's database the comparison with the RTL failed again (9,893 of
41,878 next states, 110 RTL and 79 final registers without a partner),
while ``equiv`` and the gate-level bench passed. Both lists hold the same
registers: the queues' 2-bit write and read pointers, which
synthesis turns into anonymous registers (``_441_``, ``_442_`` beside
``count[2:0]`` in every ``ncs_fifo``), the lanes' and the compactor's
window flags and split ranks, the packer's read addresses and the side
writer's partial-word bus, which the synthesized netlist no longer names.
The command's help gives ``[[retimed]]`` for registers that synthesis moved
or recoded, so ``signoff/ncs.toml`` now lists these. With that list the
comparison on the threshold ECO's database (the final database without the
buffer ECO's seven buffers, same registers) passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1100 s
           note: not a full proof: 266 of 130182 compare points rest on 20000 random cycles (g_lane[0].u_lane.depth[2], g_lane[0].u_lane.held_depth[2], g_lane[0].u_lane.split_depth[2] and 263 more)

Run 23's passing comparison also rested 266 points on random cycles.

Route
-----

The buffer ECO began with the two nets of run 25's attempts in its list,
and its first attempt met no pin without an access point in the first
iteration, which ended at 439 violations (run 25's first attempt stood at
265 at 90% of it when DRT-1231 stopped it). The second iteration had
reached 90% with 209 violations when the session ended, and every run of
the session ended with it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 439.
       Completing 90% with 209 violations.

The build folder was not kept for the next session, so run 26 left no
database, and neither its route nor its sign-off has a result. The
retry's change of session and the port register's clock buffer therefore
stand untested in the full chain. ``make signoff`` began again from an
empty build folder as run 27.
