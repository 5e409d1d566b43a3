Routed build with the binary choice_kind, and its timing ECO
=============================================================

Runs: the new build from the flow of commit 36f71fe (synthesis with
``flow/synth_canonicalize.tcl``, placed and taken through the tree stage
and global route as variant ``run13``), routed with 12 threads and
finished to a GDS, then ``flow/eco.tcl`` of commit a019ef8 on it through
``make signoff``. The build's results were renamed from ``run13`` to
``base`` before the ECO, so that ``make signoff`` reads them, and run 12's
became ``run12``. The RTL is that of the freeze.

Route
-----

Global route had no overflow (26.4% of the resources used) and its repair
left setup at -1.38 ps and hold at +0.29 ps on the global route's
parasitics. The detailed route was clean after eight iterations in
1 h 45 min, and the stage took 1 h 53 min in all:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 94433.
   [INFO DRT-0199]   Number of violations = 10926.
   [INFO DRT-0199]   Number of violations = 6663.
   [INFO DRT-0199]   Number of violations = 280.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:59:13, elapsed time = 01:44:45, memory = 39741.71 (MB), peak = 47445.12 (MB)

The tree stage's log of this build was overwritten by the repeater trial
of run 14, which was run on a copy of the same placed database and not
kept.

Timing of the routed build
--------------------------

A scratch OpenROAD session read the final database with the flow's SPEF,
one corner a session, and the functional SDC as sign-off reads it. On run
14's ECO database the same session gave exactly sign-off's figures (setup
-49.6 ps on 32 endpoints, TNS -435.4 ps, hold -20.4 ps at SS, port
registers up to 111.2 ps after a mean of 519.3 ps, 23 over), so it stands
in for sign-off's timing between sign-off runs:

.. code-block:: text

   quick: slow setup WNS -26.4 TNS -2123.3, hold WNS -20.6 TNS -47.4, failing 287 setup 5 hold
   quick: slow port registers 1260, mean 518.1 ps, 36 over 50 ps, latest 80.5 u_ingest/u_input/out_data[293]
   quick: fast setup WNS 180.6 TNS 0.0, hold WNS -16.2 TNS -212.2, failing 0 setup 36 hold
   quick: fast port registers 1260, mean 307.6 ps, 16 over 50 ps, latest 58.8 output_bytes[0]

The flow's global route had seen setup at -1.4 ps, so the detailed route
cost about 25 ps on the worst path (run 12: -0.65 to -36.1 ps). Before its
repair, the ECO's timer counted 82 pins over the slew limit, the worst by
55.5 ps.

Register comparison
-------------------

``signoff run --only rtl`` on the routed database (before the ECO) did not
pass, although it had passed on the placed database of the same build:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 970 s
         fail registers: 9897 of 41880 registers' next states differ from the RTL
         fail macros: 46 of 3848 macro inputs differ from the RTL
         note: 104 registers of the RTL have no partner: side_read_address[5], side_read_address[4], data_read_address[3], ...
         note: 72 registers of the final netlist have no partner: g_lane[0].u_lane.u_words._11214_, g_lane[0].u_lane.u_words._11215_, g_lane[0].u_lane.window_busy[0], ...

The ``choice_kind`` differences are gone, as the new synthesis meant. The
rest is the same pattern as run 12: the registers that synthesis merged
(``side_read_address[5]`` is ``u_packer/read_stream[1]`` in the netlist)
are not paired, and everything that they feed differs. The netlists of
the placed and the tree databases have the same register names, the same
merged registers and the same gates around them. What the tree stage
changes for these registers is their scan input (each flop's SI goes from
its own QN to the previous flop of its chain), their clock nets and the
repair buffers. Two more checks of the same kind placed the cause in the
tree stage:

.. code-block:: text

   placed database, scan chains stitched by flow/scan_stitch.tcl alone:
   FAIL  rtl          7 of 9 items passed, 1105 s
         fail pending/registers: nothing fails under the pending row ncs:rtl:registers: remove the row
         fail pending/macros: nothing fails under the pending row ncs:rtl:macros: remove the row
   tree database (4_cts):
   OPEN  rtl          4 of 6 items passed, 1202 s
         fail registers: 9901 of 41863 registers' next states differ from the RTL
         note: 130 registers of the RTL have no partner: u_packer.stream[2].chunks[3], ..., side_read_address[5] and 125 more
         note: 99 registers of the final netlist have no partner: g_lane[0].u_lane.u_words._11214_, ...

So the stitched chains are not the cause. What is left is the rest of the
tree stage: the repair after stitching, the macros' clock pins taken off
and hung on the tree again, the tree itself, the clock balancing, the port
register step and the repair after the tree. Each has to be checked on a
database of its own.

Timing ECO
----------

The ECO's setup margin was raised from 10 to 35 ps. On run 14, endpoints
with less than 60 ps of slack whose clocks had not moved lost up to
39.5 ps between the base's extraction and that of the ECO's new route (1%
of them more than 29 ps, 5% more than 18 ps), while their hold slack moved
by less than 5 ps and their clock pins by less than 3 ps (99% of 41,829).
That comparison ran in scratch sessions of the same kind as above, on both
databases.

46 port registers were more than 40 ps late, too many to move one by one,
so the ECO moved their leaf buffers instead. Two changes were needed for
this build: the leaves of the latest registers (``clkbuf_leaf_286`` and
``287``, up to 80.5 ps) also drive a dummy load of the tree
(``clkload145``, a ``BUFx4`` with no output), which the ECO had taken for
a buffer below the leaf, and two leaves found no source in the 25 ps
window of tree arrivals, since the tree's levels lie about 35 ps apart.
The window is now 40 ps wide:

.. code-block:: text

   eco: 46 port registers late, more than the ECO moves one by one
   eco: clkbuf_leaf_286_clk_regs, port registers 80.4 to 80.5 ps, input 32.3 ps, now on clkbuf_2_3_0_clk_regs at -108.1 ps, 190.6 um away through a new repeater
   eco: clkbuf_leaf_287_clk_regs, port registers 79.8 to 80.2 ps, input 32.3 ps, now on clkbuf_3_3_0_clk_regs at -77.8 ps, 210.9 um away through a new repeater
   eco: 15 leaf buffers moved on the clock tree, 11 repeaters added
   eco: port registers after the moves, 5 more than 40 ps from the mean, worst 64.3 ps

Repair then took setup from -26.4 ps to +27.0 ps on the ECO's timer,
mostly by threshold swaps, and hold to +8.0 ps at FF:

.. code-block:: text

   [INFO RSZ-0094] Found 2721 endpoints with setup violations.
   [INFO RSZ-0051] Resized 378 instances: 29 up, 0 up match, 0 down, 349 VT
   eco: after slow setup WNS 27.0 ps TNS 0.0 ps, hold WNS 19.6 ps TNS 0.0 ps
   eco: after fast setup WNS 180.6 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: after failing endpoints 0 setup, 0 hold; worst slew slack 16.1 ps; violations 0 slew, 0 cap
   eco: 583 cells added, 25 resized; 1186 nets changed
   eco: wires of 259901 nets taken out

The detailed route of every net was clean after seven iterations in
1 h 58 min (peak 43.2 GB), with no DRT-1231 and no antenna violation.

Timing after the ECO
--------------------

The same scratch session on the ECO's final database with the flow's new
extraction, one corner a session:

.. code-block:: text

   quick: slow setup WNS -19.9 TNS -220.0, hold WNS 7.3 TNS 0.0, failing 26 setup 0 hold
   quick: slow port registers 1260, mean 519.1 ps, 52 over 50 ps, latest 57.0 lane_enable[0]
   quick: fast setup WNS 165.9 TNS 0.0, hold WNS -9.1 TNS -104.1, failing 0 setup 41 hold
   quick: fast port registers 1260, mean 308.1 ps, 0 over 50 ps, latest 33.4 u_ingest/u_input/spare_data[21]

===================== ========================== ==========================
figure                run 15, routed             run 15, ECO
===================== ========================== ==========================
setup at SS           -26.4 ps, 287 endpoints,   -19.9 ps, 26 endpoints,
                      -2.12 ns                   -0.220 ns
hold at SS            -20.6 ps, 5 endpoints      +7.3 ps
hold at FF            -16.2 ps, 36 endpoints     -9.1 ps, 41 endpoints
port registers, SS    80.5 ps, 36 over 50 ps     57.0 ps, 52 over 50 ps
port registers, FF    58.8 ps, 16 over           33.4 ps, none over
===================== ========================== ==========================

The worst setup path now starts at the core reset synchronizer's second
stage, whose clock arrives at 621.6 ps, and ends at a lane 2 decoder
register clocked at 499.8 ps, through the reset's buffers (a 64-load
buffer alone takes 83.6 ps). The ECO's margin was not reached: its repair
stopped at +27.0 ps with 44 endpoints inside the margin, and the new route
then took about 47 ps from this path. Hold at FF lost 17 ps against the
ECO's timer. The leaf moves took the latest port registers from 80.5 to
57.0 ps at SS, but a wider group of ungated ingest registers
(``spare_data``, ``level_active``, ``lane_enable``) now sits between 50
and 57 ps, so more registers are over the limit than before.

Own checks
----------

``scripts/own_checks.sh`` on the ECO's final database passed all seven:

.. code-block:: text

   FIGURE utilization_pct 53.60 (52.0 to 54.0), core 1.400:1 (1.386 to 1.414), 370.4 x 264.6 um, 274971 instances: pass
   FIGURE slvt_share_pct 17.03 (at most 35.0), 44688 of 262411 cells: pass
   floorplan rules: all passed
   FIGURE scan_chains_failing 0 (6_final, 16 chains of 2787 2788 2787 2787 2787 2788 2787 2787 2788 67 2787 2787 2788 2787 2787 2787 flops, build 205 s, shift 0 s): pass
   FIGURE x_after_reset_unknown 0 (6_final, resets core control both, compile 17 s, run 18 s): pass
   FIGURE idle_power_pct 7.26 (at most 15.0), idle 8.076 mW, full load 111.299 mW of standard cells, TT, SPEF, pins annotated 99.9% and 99.9%: pass
   FIGURE read_latency_cycles 1

Not run
-------

``signoff`` on the ECO database. ``make signoff`` wrote the hand-off views
from it and started the sign-off run, which could not end within this
working session; run again, it goes on from the ECO's result.
