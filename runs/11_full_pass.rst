Full pass on the 53% outline
============================

Runs: ``make grt`` (8 threads) from an empty build folder, then
``make route`` (12 threads) and ``make finish``, RTL of commit 9f2b5d8 and
flow of commit 975debe. The core was sized from the global route's cell area
of run 09 (37,627 um2), which gives a core of 373.5 x 266.8 um and a die of
377.8 x 271.1 um.

Stages to global route
----------------------

The front end took 87 minutes on this machine, against about four hours
for runs 08 and 09.

=================== ========== ==============================================
stage               time       result
=================== ========== ==============================================
synthesis           4 min      257,808 cells
floorplan and grid  3 min      51% of the core before taps and buffers
placement           31 min     257,763 cells, 35,337 um2, setup +17.8 ps (ideal clocks)
clock tree          24 min     4,936 hold buffers, 273,680 cells, 37,297 um2
global route        24 min     no overflow, 25.96% usage, 2.47 m of wire
=================== ========== ==============================================

The larger core eased placement. Setup at SS with ideal clocks was +17.8 ps
after detailed placement, against -17.2 ps on the smaller core of run 08.

Tree and repair
---------------

The tree's hook moved the register clock 21 buffers later, as in run 08:

.. code-block:: text

   clock_balance: axil_clk 453.8 ps before clk
   clock_balance: 21 buffers, 21.9 ps each, axil_clk now -20.3 ps before clk
   [INFO RSZ-0046] Found 5153 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4936 hold buffers.
   slvt_limit: 47621 of 261035 cells SLVT (18.2%), 47621 before, limit 35%

``make report STAGE=4_1_cts`` at first read -117.3 ps of setup at SS and a
core clock mean of 362.9 ps against 562.3 ps for ``axil_clk``. The report
estimated its wires before the SDC had made the clocks, so clock nets took
the signal wire model, while the flow estimates them on M5 once the clocks
exist. With the report changed to do the same, it reads:

.. code-block:: text

   stage_report: 4_1_cts slow setup WNS -16.2 ps TNS -70.5 ps, hold WNS 11.2 ps TNS 0.0 ps
   stage_report: 4_1_cts fast setup WNS 215.0 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps
   stage_report: 4_1_cts mean arrival clk 599.9 ps slow, 354.8 ps fast
   stage_report: 4_1_cts mean arrival axil_clk 628.5 ps slow, 365.7 ps fast

Global route
------------

The global route's hook now picks the port budgets' reference pins on
global-route wires, and its hold repair takes only failing endpoints, since
the tree's repair already held the 10 ps margin. Twelve endpoints failed
and took nine buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 2332 endpoints with setup violations.
       final | ... |    0.049 | ... | u_compactor/u_decoder/even_queue\[0\]\[123\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
       final | ... |   0.362 |   0.000 | u_data_buffer/read_data[147]$_DFF_P_/SI
   [INFO ANT-0002] Found 0 net violations.

In the functional SDC with global-route wires (``make report
STAGE=5_1_grt``):

.. code-block:: text

   stage_report: 5_1_grt slow setup WNS 0.0 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
   stage_report: 5_1_grt fast setup WNS 186.4 ps TNS 0.0 ps, hold WNS 0.4 ps TNS 0.0 ps
   stage_report: 5_1_grt mean arrival clk 605.4 ps slow, 356.5 ps fast
   stage_report: 5_1_grt mean arrival axil_clk 636.3 ps slow, 368.2 ps fast
   stage_report: 5_1_grt 273703 standard cells, 37301 um2, SLVT 17.5%

========================= ================ ================
global route              run 09           this run
========================= ================ ================
setup WNS at SS           -37.1 ps         0.0 ps (+0.05)
setup TNS at SS           -3,281 ps        0
hold WNS at FF            -1.0 ps          +0.4 ps
hold buffers in the hook  894              9
cells, area               278,256, 37,627  273,703, 37,301 um2
overflow                  0                0
stage time                88 min           24 min
========================= ================ ================

M2 carries half of its tracks (49.9%), M3 35.4% and M4 32.3%, while M7 has
0.8%. The read paths of the twelve rebanked macros had 499.8 to 783.2 ps of
slack at SS on the tree's database with placement wires (``make
rebank_slack REBANK_STAGE=4_1_cts``).

Detailed route
--------------

Before the route, a compressed swap device in memory (zram, lz4, 40 GB,
priority 100) was added in front of the 64 GB swap file, both outside the
repository. At least 13 GB of the router's pages lay there, compressed to
about 40% of their size, and the router no longer waited on the disk. At 12
threads it ran four iterations (``DETAILED_ROUTE_END_ITERATION = 3`` counts
from 0) in 1 h 55 min, against 1 h 41 min for the first iteration alone in
run 09:

========= ============ ========== ============
iteration violations   time       peak memory
========= ============ ========== ============
0         92,078       37 min     47.5 GB
1         10,578       44 min
2         6,464        23 min
3         234          10 min
========= ============ ========== ============

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4     M5     M6
   EOL                  0     17      1      0      0      0
   Metal Spacing        0     10     22      0      0      0
   Recheck              1      7      8      6      6      1
   Short                0     15      6      1      0      0
   eolKeepOut           0    129      4      0      0      0
   [INFO ANT-0002] Found 0 net violations.
   Design area 52559 um^2 53% utilization.

The route has 2.02 m of wire and 2.93 million vias, with M7 almost unused
(8.1 mm). Its 234 violations, most of them end-of-line keep-outs on M2, stand
in the database that the finish and sign-off below read. The fourth
iteration removed 96% of what was left, so the next build routes with more
iterations.

Finish and sign-off
-------------------

``make finish`` took 17 minutes: fill, extraction (260,453 nets), the
flow's reports and the GDS. The flow's own static drop analysis read 3.86%
on VDD and 3.03% on VSS. Then ``signoff run signoff/ncs.toml -j 8 --record``
ran on the final database, and ``make own_checks`` beside it.

=============== ========================================================== =========
check           result                                                     verdict
=============== ========================================================== =========
equiv           final netlist proved equal to the synthesized one          pass
gatesim         24 of 24 on both netlists                                  pass
structure       29 unread inputs and 2 constant outputs not yet listed     fail
rtl             311 of 42,222 registers' next states differ from the RTL   fail
placement       4 of 4                                                     pass
macros, grid    11 of 11, 7 of 7                                           pass
crossings       2 of 2                                                     pass
drc             3 of 3 (97,844 markers in 17 rules that stock blocks       pass
                break too)
lvs             17 shorts, among them two to VDD and VSS                   fail
power           4 of 4                                                     pass
ir              VDD 3.11% (21.8 mV) at a data buffer macro, VSS within 3%  fail
clocks          port registers up to 164.5 ps from their mean at SS,       fail
                about 500 of 1,262 over 50 ps; one clock pin at 142.4 ps
                slew at TT
exceptions,     3 of 3, 19 of 19, 21 of 21                                 pass
constrained,
sdc
=============== ========================================================== =========

The port-skew miss shows that the tree balances the registers that meet the
ports no better than the rest: the worst, in the side writer, is clocked at
699.8 ps against a mean of 535.4 ps at SS. The slew miss is the clock pin of
``lane_enable[2]``, one of 41,876 clock pins.

The unread inputs are word offsets, write data bits and ``wstrb[1]`` that
no register field takes, and ``s_axis_tkeep[6:0]``, which never change the
word count of the last body beat. Both response ports hold their low bit at
0. With these listed under ``[[allow]]``, ``signoff run --only structure``
passes (7 of 7). The 17 shorts are the router's last shorts (22 markers).

The run took 3 h 20 min, most of it in the ``routing`` check, which checks
the routed wires tile by tile and splits a tile that runs out of time. It
ended:

.. code-block:: text

   SIGNOFF FAIL ncs (not signed off): 18 passed; failed: rtl, structure, routing, ir, lvs, slack, clocks, electrical; open: size, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` found the router's violations again (129 end-of-line
keep-outs and 22 shorts on M2 to M4 among them), ``electrical`` 137 pins
over the 320 ps slew limit at SS (worst 386 ps, in lane 1), and
``corners`` and ``parasitics`` passed. ``runs/signoff.csv`` holds the
run's 18 figures. Slack, functional mode:

======= =========== ==========
corner  setup WNS   hold WNS
======= =========== ==========
SS      -31.4 ps    -6.2 ps
TT      +133.3 ps   -9.9 ps
FF      +188.8 ps   -13.9 ps
======= =========== ==========

At SS 506 of 86,803 endpoints miss setup (TNS -4.61 ns), and at FF 92
miss hold. The worst setup paths run from ``u_side_writer/offer[5]`` into a LENGTH
encoder's ``difference`` register (-31.4 ps) and from an ingest descriptor
queue into the compactor's drop decoder (-26 ps). The worst hold paths end
at ingest registers, some from ``s_axis_tuser`` with its zero minimum input
delay (-12.3 ps at FF). The global route had read these paths as met, so
the extracted wires cost up to about 31 ps of setup and 14 ps of hold.

The project's own checks on the final database:

.. code-block:: text

   FIGURE utilization_pct 52.76 (52.0 to 54.0), core 1.400:1 (1.386 to 1.414), 373.5 x 266.8 um, 273723 instances: pass
   FIGURE slvt_share_pct 18.33 (at most 35.0), 47854 of 261058 cells: pass
   FIGURE scan_chains_failing 0 (6_final, 16 chains of 2787 2788 2787 2787 2787 2788 2787 2787 2788 67 2787 2787 2788 2787 2787 2787 flops, build 178 s, shift 0 s): pass
   FIGURE x_after_reset_unknown 0 (6_final, resets core control both, compile 17 s, run 18 s): pass
   FIGURE idle_power_pct 7.05 (at most 15.0), idle 7.836 mW, full load 111.213 mW of standard cells, TT, SPEF, pins annotated 99.9% and 99.9%: pass
   FIGURE read_latency_cycles 1
   own checks on 6_final: 6 passed, 1 failed

The failing check was the floorplan rules, which counted filler cells as
used area (97.7%) and then stopped on a method that ``dbWire`` lacks. Once
corrected (commit d53e696) they were run alone on the same database and
passed every rule: 52.8% utilization, no signal shape on M8 or M9, every
port on its edge and layer.

Route repair
------------

A hook was tried that destroys the wires of the signal nets named in the
router's violation report and starts the router again with the stage's
arguments. Run alone on the routed database, beside the sign-off run, it
found 234 violations on 112 nets. The router did not keep to those nets: its
first iteration swept the whole design again and ended with 2,346
violations, against 234 before:

.. code-block:: text

   post_drt: 234 violations, 112 nets rerouted
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 100% with 1945 violations.
   [INFO DRT-0199]   Number of violations = 2346.

With the sign-off run beside it, the machine paged 58 GB, and the run was
stopped by hand in its second iteration, 75 minutes in, so that sign-off
could finish. It wrote nothing, and the hook was removed. The next build
gives the router twelve iterations in its own stage instead, since its
fourth iteration had removed 96% of what was left.
