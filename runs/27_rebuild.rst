Rebuild from an empty build folder
==================================

Run: ``make signoff`` at commit 251c815 (the RTL of commit 6eefcde and the
flow of run 26) on a new machine, whose build folder began empty. The
stages use 8 threads and the router 12, as in run 25.

Repeat of run 25
----------------

Up to the global route every figure equals run 25's. Synthesis gave the same
cells, the tree stage's hold repair stopped on the same endpoint with the
same count of buffers, and ``make report`` read the same slack:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5572 hold buffers.
   stage_report: 4_1_cts slow setup WNS -6.6 ps TNS -40.4 ps, hold WNS 25.6 ps TNS 0.0 ps
   stage_report: 4_1_cts fast setup WNS 176.4 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps
   stage_report: 4_1_cts 274106 standard cells, 37289 um2, SLVT 17.3%
   stage_report: 5_1_grt slow setup WNS -1.3 ps TNS -7.0 ps, hold WNS 22.5 ps TNS 0.0 ps
   stage_report: 5_1_grt fast setup WNS 184.9 ps TNS 0.0 ps, hold WNS -0.4 ps TNS -0.4 ps
   stage_report: 5_1_grt 274251 standard cells, 37310 um2, SLVT 17.3%

This machine took about twice as long for each stage: global placement
33 min 41 s (18 min in run 25), the tree stage 56 min (28 min) and the
global route 1 h 6 min (34 min). Detailed routing began 3 h 8 min after
the start.

Detailed route
--------------

The route's first iteration ended with the same count as run 25's and took
about 1 h 25 min of the 2 h 10 min that run 25's whole route took. Memory
stood at 46 GB with 12 GB in compressed swap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93191.
       Completing 30% with 69231 violations.

The records were written while the second iteration ran, about 1 h 50 min
into the route. At this machine's speed the route ends about four hours
after it began, and the final stage, the three ECOs and the ``signoff``
command take more than one further session. If the build folder is kept,
``make signoff`` goes on from the last stage that ended.

The build folder was not kept, so the run ended in its detailed route and
left no database. Run 28 begins again from an empty build folder.
