Sign-off of the buffer ECO
==========================

Runs: ``make signoff`` at commit 6960402 with 12 threads for the router
and ``-j 8`` for the command. Every stage up to the threshold ECO was
already built from the same inputs (run 21's database, variant ``vt``), so
the command ran ``make eco_wire`` (1 h 16 min, the router 1 h 03 min),
the flow's final report and GDS, ``make views``, ``signoff run
signoff/ncs.toml -j 8 --record`` (2 h 44 min) and the own checks.

Why
---

Run 20, the first sign-off with setup and hold met, left three misses in
the clock tree and the electrical checks. Run 21 kept the threshold ECO
to the data path, which a scratch session read as no port register over
50 ps. Run 22 showed on run 20's database that seven buffers and a route
of only their nets clear the slew misses. This run signs the two
together.

Buffer ECO
----------

The threshold ECO of run 21 had cleared the slew misses that its timer
sees, so the buffers went to nets whose loads come within 10% of the
limit at SS. The same seven buffers as in run 22 were placed:

.. code-block:: text

   eco_wire: before slow setup WNS 10.1 ps, hold WNS 18.2 ps, 0 pins over the slew limit
   eco_wire: g_lane[1].u_lane/g_decoder.u_requests/net38320, 29 loads over the slew limit behind a new buffer
   eco_wire: u_packer/output_buffer/net29878, 24 loads over the slew limit behind a new buffer
   eco_wire: clock slew 91.9 ps at lane_enable\[2\]$_DFF_P_
   eco_wire: lane_enable\[2\]$_DFF_P_, a clock buffer halfway to wire40198
   eco_wire: 7 buffers added, 7 new cells, wires of 7 nets taken out
   [INFO DRT-0199]   Number of violations = 330.
   [INFO DRT-0199]   Number of violations = 176.
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The route met no DRT-1231 and reached no violation in its fourth
iteration. Its peak was 47.5 GB, with part of it in compressed swap.

Sign-off
--------

.. code-block:: text

   OPEN  size         1 of 2 items passed, 69 s
   FAIL  electrical   13 of 14 items passed, 3719 s
           fail pending/slew/*: nothing fails under the pending row ncs:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 3741 s
   FAIL  clocks       16 of 18 items passed, 7532 s
           fail pending/port_skew/*: nothing fails under the pending row ncs:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row ncs:clocks:slew/*: remove the row
   PASS  routing      6 of 6 items passed, 9867 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL ncs (not signed off): 24 passed; failed: clocks, electrical; open: size, goals

Every timing, clock and electrical item passes in both modes at every
corner. The two checks fail only on their pending rows, which no miss
stands under any more, and the three rows are removed. What is left open
is the cell count and the short-block rate, both in the RTL. LVS, DRC,
the grid, IR drop (VDD 2.60%), power (217.2 mW), placement, macros,
crossings, equivalence, the register comparison with the RTL, the
gate-level bench, the bench, coverage and mutants (28 of 30) pass as on
run 20. The own checks pass 7 of 7 on this database.

=========================== ================== ==================
figure                      run 20 (sign-off)  run 23 (sign-off)
=========================== ================== ==================
setup at SS                 +8.7 ps            +9.9 ps
hold at SS, TT, FF          +4.8, +2.7, +2.4   +18.2, +9.2, +2.4
                            ps                 ps
port skew at SS (``clk``)   68.3 ps, 253 over  49.2 ps, 0 over
port skew at TT, FF         n/a                39.4, 34.1 ps
worst clock pin slew        88.5 ps at TT      46.0 ps at TT
data pins over slew limit   0 SS, 4 TT, 20 FF  0, 0, 0
worst data slew             337.8 ps at FF     311.4 ps at SS
SLVT share (own check)      17.02%             17.05%
utilization (own check)     53.60%             53.60%
idle power (own check)      7.27%              7.28%
=========================== ================== ==================

The shift mode reads the same hold figures, and its setup is met by more
than 7.4 ns. The worst port register is now ``lane_enable[2]`` itself,
49.2 ps after the mean of 519.3 ps at SS: the buffer halfway along its
clock wire fixed the slew and added delay. It meets the limit by 0.8 ps.

What was not done
-----------------

The command's DRC ran its deck on 206 of the die's 1,026 windows, as in
every run before, and the register comparison rests 266 of its compare
points on 20,000 random cycles. The verdict is FAIL because of the three
stale pending rows. A whole second run with the rows removed did not fit
in the session. ``signoff run --only electrical,clocks -j 4`` with the
new pending file, on the same database, gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2544 s
   PASS  clocks       16 of 16 items passed, 5972 s
   SIGNOFF PARTIAL ncs (not signed off): 2 passed; not run: lock, design, bench, ...

With the pending file of this commit, the only open items of a whole run
would be the cell count and the short-block rate. That whole run has not
been made.
