Global and detailed routing
===========================

Runs: ``make grt`` at 8 threads and ``make route`` and ``make finish`` at 12,
on the clock tree's database of run 08 (RTL of commit 9f2b5d8), with the
hooks of the commit that adds this record.

Global route and its repair
---------------------------

The global route itself was that of run 08: no overflow after five extra
iterations, 27.7% usage, 2.48 m of wire. Run 08 had stopped the stock repair
by hand after 1,000 hold-repair iterations at -1.0 ps. The stock repair is
now skipped (``SKIP_INCREMENTAL_REPAIR``) and ``flow/post_grt.tcl`` runs it
with a bound. Its log showed what run 08 had misread: the repair's iteration
count rises once for each endpoint of a pass, and only 1,160 endpoints
failed the 10 ps margin in the first pass, so run 08 was stopped 160
endpoints before the end of that pass. The buffers that it went on inserting
went to other endpoints inside the margin, while the worst endpoint, a scan
input in lane 2, stayed at -1.0 ps.

.. code-block:: text

   [INFO RSZ-0094] Found 2605 endpoints with setup violations.
          0* | ... | -154.632 | ... | g_lane\[2\].u_lane/split_lengths\[235\]$_DFFE_PP_/D
       final | ... |    0.165 | ... | g_lane\[2\].u_lane/split_lengths\[251\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 1160 endpoints with hold violations.
       final |       0 |     894 |            0 |    +0.1% |  -1.003 |  -1.334 | g_lane[2].u_lane/g_decoder.u_decoder/odd_queue[0][110]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 894 hold buffers.
   worst slack max -0.18
   worst slack min -1.00
   slvt_limit: 48498 of 265919 cells SLVT (18.2%), 48498 before, limit 35%

The stage took 88 minutes, 58 of them in the repair hook. Hold repair on
global-route parasitics took up to 6 s an endpoint. Slack here is the flow's
view: both corners loaded, the scan enable free, hold against a 10 ps
margin.

``make report STAGE=5_1_grt`` then read the database in the functional SDC
with global-route parasitics:

.. code-block:: text

   stage_report: 5_1_grt slow setup WNS -37.1 ps TNS -3281.1 ps, hold WNS 10.6 ps TNS 0.0 ps
   stage_report: 5_1_grt fast setup WNS 154.4 ps TNS 0.0 ps, hold WNS -1.0 ps TNS -1.6 ps
   stage_report: 5_1_grt mean arrival clk 596.0 ps slow, 358.0 ps fast
   stage_report: 5_1_grt mean arrival axil_clk 611.3 ps slow, 354.3 ps fast
   stage_report: 5_1_grt 278256 standard cells, 37627 um2, SLVT 17.4%

The worst setup paths run from ``m_axis_tready`` into the output skid
buffer's spare register, through seven hold buffers and a BUFx10 that drives
96 loads. Their input budget counts from a reference pin whose arrival was
673.3 ps, 77 ps after the mean of 596.0 ps. Both the report and the flow
picked their reference pins without global-route wires: the report sourced
the SDC before it estimated the parasitics, and ``flow/post_grt.tcl`` kept
the SDC that was written after the tree, whose pins were picked with
placement wires. The report now estimates the parasitics first. The hook
must source the SDC again after its first estimate, a change for the next
build of this stage, since the route below was already running on this one.
Sign-off picks the pins itself on extracted wires.

Detailed route
--------------

The first detailed route ran at 12 threads. Its memory rose with the first
iteration's progress and the kernel stopped it at 40% of that iteration:

.. code-block:: text

   Completing 10% with 0 violations.
   elapsed time = 00:03:33, memory = 25120.05 (MB).
   Completing 20% with 12787 violations.
   elapsed time = 00:08:51, memory = 42483.55 (MB).
   Completing 40% with 18447 violations.
   elapsed time = 00:17:51, memory = 43522.88 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 23680 (openroad.bin) total-vm:49995628kB, anon-rss:48939308kB

The machine has 47 GB and no swap. The route was started again at 8
threads, the count of every other stage, which is now the only count in the
Makefile. Its memory followed the same curve (24.4 GB at 10%, 41.6 GB at
20%, 42.9 GB at 40% of the first iteration), so the router's memory here
grows with the routed part of the design and not with its threads. That run
was stopped by hand at 45.4 GB, before the kernel would have stopped it.

A swap file of 64 GB was then added to the machine (``/var/cache``, outside
the repository), and the route was started a third time at 8 threads. With
the kernel's default swappiness of 60, no page went to swap while free
memory fell to 0.5 GB at 60% of the first iteration. After swappiness was set
to 100, 10 GB went to swap within a minute and the route went on, more
slowly once it paged:

.. code-block:: text

   Completing 60% with 36698 violations.
   elapsed time = 00:48:08, memory = 46215.16 (MB).
   Completing 80% with 49413 violations.
   elapsed time = 01:08:57, memory = 47036.13 (MB).
   Completing 90% with 49413 violations.
   elapsed time = 01:22:08, memory = 47248.95 (MB).

At 90% of the first iteration 20 GB were in swap. The router's own count of
violations fell over the iterations that had finished when this record was
last written, while the route was still running:

========= ============ ===========
iteration violations   memory
========= ============ ===========
0         93,257       47.7 GB peak in RAM, about 20 GB in swap
1         10,744
2         6,661
========= ============ ===========

The first iteration took 1 h 41 min. The record therefore has no routed
database, DRC count, GDS or sign-off figures. Detailed routing of this design needs more memory than the
machine's 48 GB, about 67 GB at 90% of the first iteration, because the
design is about five times the planned cell count (``ncs:size`` in
``signoff/pending``).

Next
----

* ``flow/post_grt.tcl`` sources the SDC again after its first estimate, so
  that port budgets follow the tree with global-route wires. It stays
  unchanged until the running route has finished, because a change to a
  stage's hook rebuilds that stage.
* The core is sized from the routed cell area (37,627 um2 at global route)
  for 53% utilization.
* The last setup and hold misses are repaired by an ECO stage on the routed
  database with extracted parasitics.
