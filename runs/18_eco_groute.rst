Timing ECO on global-route parasitics
=====================================

Runs: ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of commit f83f80c on
run 15's routed base database, as the variant ``eco18`` (``make eco
ECO_VARIANT=eco18 NCS_ECO_STOP=grt``, then the route session and the
flow's final report and GDS), alone on the machine. Timing was read by the
scratch timing session of runs 15 and 17 on the flow's extraction, one
corner a session.

Cause
-----

Run 17's worst setup path and all of its slew misses lay on one net of
lane 1's decoder, which the ECO's ``repair_design`` had made: a new
``BUFx24`` (``wire46631``) driving 115 loads. The ECO timed a net that it
changed on the placement estimate, and the estimate had put that net's
worst load slew at 138 ps, against 349 ps on the routed extraction. A
scratch session on run 17's database timed 6,614 nets (every net of 17 or
more pins and every net that the ECO made) three ways, and compared the
worst load slew of each with that of the routed extraction:

======================== ===== ========================= =========================
nets                     count routed / placement est.   routed / global-route est.
                               median, 99th percentile   median, 99th percentile
======================== ===== ========================= =========================
made by the ECO          1,159 1.00, 1.44                0.95, 1.15
made by the ECO, 30 pins 15    1.63, 2.52                1.09, 1.35
and more
others, 60 pins and more 467   1.31, 2.14                1.05, 1.32
others, 30 to 59 pins    2,886 1.13, 1.64                0.99, 1.21
others, under 30 pins    2,102 1.06, 1.45                0.98, 1.18
======================== ===== ========================= =========================

On the 115-load net the global-route estimate gave the path's slack as
-21.4 ps, against -20.6 ps on the routed extraction and +57.2 ps on the
placement estimate.

Changes
-------

* After its clock moves, the ECO takes out every signal wire, routes every
  net globally, and repairs on global-route parasitics under the base's
  SPEF, as the flow does after its own global route. The first trial read
  the base's guides as routes, and ``repair_design`` stopped on a net whose
  routes reached one of its seven pins (RSZ-0074). The same net failed on a
  new global route while the nets kept their wires, and passed once the
  wires were taken out first. The estimate on global routes does not clear
  the nets that the moves invalidated, and repair then stopped with
  EST-0104, so a placement estimate goes first.
* The slew margin is 15%, the 99th percentile above for changed nets.
* A register hung straight on a tree net that also feeds tree buffers,
  more than 40 um from the net's nearest buffer, gets a leaf buffer of its
  own beside that buffer (``lane_enable[2]``, 99.8 um away, 88.5 ps of
  clock slew at TT in run 16, and ``u_ingest/window_write[3]``, 57.6 um).

ECO
---

.. code-block:: text

   eco: 16 leaf buffers moved on the clock tree, 11 repeaters added
   eco: 2 registers on trunk nets given a leaf buffer
   eco: wires of 261235 nets taken out
   eco: port registers after the moves, 5 more than 40 ps from the mean, worst 64.3 ps
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 38 buffers in 32 nets.
   [INFO RSZ-0094] Found 2457 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 174 hold buffers.
   eco: after slow setup WNS 24.3 ps TNS 0.0 ps, hold WNS 19.6 ps TNS 0.0 ps
   eco: after fast setup WNS 177.4 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: after failing endpoints 0 setup, 0 hold; worst slew slack 34.4 ps; violations 0 slew, 0 cap
   eco: 647 cells added, 47 resized; 1352 nets changed

The ECO's session took 29 minutes (run 17: 14), of which the hold repair
on global routes took 9. The global route had no overflow.

The route session found a guide on every net and routed the block clean
after eight iterations in 2 h 2 min, alone on the machine (peak 47.5 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93631.
   [INFO DRT-0199]   Number of violations = 10864.
   [INFO DRT-0199]   Number of violations = 6989.
   [INFO DRT-0199]   Number of violations = 329.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

Timing
------

.. code-block:: text

   quick: slow setup WNS -21.5 TNS -513.2, hold WNS 5.4 TNS 0.0, failing 98 setup 0 hold
   quick: slow port registers 1261, mean 519.6 ps, 73 over 50 ps, latest 59.8 lane_enable[0]
   quick: slow clock slew 88.979332 u_core_reset_sync/stage[1]
   quick: slow clock slew 68.642754 lane_enable[2]
   quick: fast setup WNS 164.4 TNS 0.0, hold WNS -15.1 TNS -138.8, failing 0 setup 39 hold

============================ ====================== ====================== ======================
figure                       run 16 (sign-off)      run 17 (scratch)       this run (scratch)
============================ ====================== ====================== ======================
setup at SS                  -19.9 ps, 26           -20.6 ps, 34           -21.5 ps, 98
setup TNS at SS              -0.220 ns              -0.168 ns              -0.513 ns
hold at SS                   +7.3 ps                +2.4 ps                +5.4 ps
hold at FF                   -9.1 ps, 41            -22.3 ps, 36           -15.1 ps, 39
port registers over 50 ps    53, worst 67.1 ps      58, worst 80.4 ps      73, worst 59.8 ps
worst data slew, SS          340.0 ps (FF)          348.6 ps               366.3 ps
============================ ====================== ====================== ======================

The run is worse than run 16, so the signed database stays that of run 16.
The scratch session also read the worst clock-pin slew at SS, which
sign-off reads at TT. It found two pins over 60 ps: ``lane_enable[2]`` on
its new leaf buffer at 68.6 ps, since a ``BUFx8`` does not drive 100 um of
wire within the limit, and the core reset synchronizer's last stage at
89.0 ps, which the ECO of commit c71f468 (here and in run 17) hangs on a
trunk net 75.7 um away.

A scratch session timed the three worst setup paths of this run on the
base database and on this one:

================================ ========= ========= ====================================
endpoint                         base      this run  cause
================================ ========= ========= ====================================
lane 2 ``split_lengths[25]``     +40.0 ps  -21.5 ps  no cell changed; the new routes of
                                                     two nets behind weak drivers grew
                                                     from 9.0 to 12.0 fF (``AOI221x1``,
                                                     slew 202 to 279 ps) and from 15.7 to
                                                     17.9 fF (``XNOR2x2``)
lane 1 decoder                   +28.2 ps  -20.3 ps  the 15% slew margin made
``request_next[0]``                                  ``repair_design`` split the 115-load
                                                     net into two ``BUFx24`` stages, and
                                                     its route came out about 45 ps slower
                                                     than its global route's estimate
lane 2 decoder                   +25.2 ps  -13.0 ps  the reset synchronizer's last stage,
``even_queue[1][142]``                               launched 82 ps earlier than in the
                                                     base, gained two hold buffers (about
                                                     50 ps) and 89 ps of clock slew
================================ ========= ========= ====================================

The hold misses at FF are scan-in pins of ``u_regs`` counters and of the
core reset synchronizer's first stage, which miss on the base as well
(-9.3 and -13.5 ps). Their capture clocks came 26 to 33 ps later than on
the base (``u_regs/present_bytes[25]`` 369.2 to 401.8 ps), below tree
buffers that took moved leaves. The ECO times those buffers' nets on the
base's SPEF, in which the moved pins have no wire.

Over the 9,454 register inputs with less than 80 ps of setup slack on the
base, the scratch session read this change of slack from the base to each
ECO database (the repair's gains included):

=============== ============ ============ ======= ===========
database        1st pctile   5th pctile   median  worst
=============== ============ ============ ======= ===========
run 16          -24.3 ps     -18.8 ps     +29.3   -39.6 ps
run 17          -16.5 ps     -2.7 ps      +29.8   -54.0 ps
this run        -38.7 ps     -17.0 ps     +26.6   -61.5 ps
=============== ============ ============ ======= ===========

So the global-route estimate does catch the wide nets that repair makes,
but two things cost more than it gained. A new global route of every net
moves unchanged nets' routes further from the base's extraction than a new
detailed route on the base's guides did, and the wider slew margin adds a
buffer stage on wide critical nets. The full new route of every net
remains the main source of error: on each ECO database so far (runs 14,
16, 17 and this one), the worst setup slack fell by 46 to 60 ps from the
ECO's own timer (+10.1, +27.0, +28.7 and +24.3 ps) to the routed
database.

What follows from it
--------------------

* ``flow/eco.tcl`` is put back to the ECO of commit a019ef8, which made
  the signed database of run 16, so that ``make signoff`` rebuilds that
  database. The ECOs of runs 17 and 18 stay in the history (commits
  c7e944f and f83f80c) with these records.
* An ECO that keeps the routes of unchanged nets is the next step. On the
  routed database that needs the detailed router's incremental mode, which
  stopped on DRT-1231 in run 13.
* A register on a trunk net needs a stronger leaf buffer, or one placed
  halfway, to stay within 60 ps of clock slew.
* Clock nets that the moves change should be timed on their global routes
  and not on the base's SPEF entries, which lack the moved pins' wires.
* Moving the reset synchronizer's last stage earlier gains nothing once
  the hold repair behind it is counted.

Not run
-------

Sign-off, the own checks and the hand-off views were not run on this
database.
