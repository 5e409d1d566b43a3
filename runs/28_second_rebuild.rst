Second rebuild from an empty build folder
=========================================

Run: ``make signoff`` at commit 46facb5 (the RTL of commit 6eefcde and the
flow of run 26) on a new machine, whose build folder began empty again.
The stages use 8 threads, the router 12 and the timing ECO's route 14, as
in run 25. This machine runs at run 25's speed.

Up to the timing ECO
--------------------

Every stage up to the detailed route gave run 25's figures: the same
count of cells, 5,572 hold buffers at the tree and 63 at the global route,
and no overflow. Synthesis took 3 min 21 s, global placement 18 min, the
tree stage 25 min and the global route 27 min, so detailed routing began
1 h 46 min after the start.

Detailed routing at 12 threads took 1 h 56 min (peak 48.8 GB) and ended
without a violation or an antenna violation. Its first four iterations
repeat run 25's counts. Run 25's record gives its fifth iteration as the
last, and here three more iterations were needed to clear the last few:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93191.
   [INFO DRT-0199]   Number of violations = 10964.
   [INFO DRT-0199]   Number of violations = 6892.
   [INFO DRT-0199]   Number of violations = 240.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The final stage took 15 minutes. The timing ECO then printed, before and
after its repair, the same lines as run 25, with the same 15 leaf buffers
moved on the clock tree and 11 repeaters added:

.. code-block:: text

   eco: before slow setup WNS -33.7 ps TNS -4696.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   eco: before fast setup WNS 196.4 ps TNS 0.0 ps, hold WNS -10.2 ps TNS -33.4 ps
   eco: after slow setup WNS 1.4 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps
   eco: after fast setup WNS 185.5 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: 344 cells added, 23 resized; 704 nets changed
   eco: wires of 259728 nets taken out

Its route of every net at 14 threads began 3 h 51 min after the start of
the run. Two hours later it had repeated run 25's counts and was in its
last iterations with the one violation that run 25's route left (a short
on M2 in lane 0's PRESENT encoder, which the buffer ECO routes again):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93671.
   [INFO DRT-0199]   Number of violations = 10948.
   [INFO DRT-0199]   Number of violations = 6735.
   [INFO DRT-0199]   Number of violations = 290.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.

The records were written at that point. The threshold ECO, the buffer
ECO, the views, the project's own checks and the ``signoff`` command were
still to run, which at this speed takes about five more hours, more than
was left of the working session. If the build folder is kept, ``make
signoff`` goes on from the last stage that ended.

Each mode's SDC on the routed database
--------------------------------------

The SDC step of ``make views`` (``flow/views_sdc.tcl``, one mode and one
corner a session) had never run. While the timing ECO routed, it was run
by hand on the routed base database and its extraction, that is on no
final database, into a folder outside the build's views. It wrote all four
files, each with the mode's case analysis on ``scan_en``, its clock
periods, the 5% derates and the macros' 10% derates, and the port delays
against the reference pins that the mode's SDC picked on that database:

.. code-block:: text

   ncs_func_slow.sdc    create_clock clk 1000, axil_clk 2000, set_case_analysis 0 scan_en
   ncs_func_fast.sdc    create_clock clk 1000, axil_clk 2000, set_case_analysis 0 scan_en
   ncs_shift_slow.sdc   create_clock clk 10000, axil_clk 10000, set_case_analysis 1 scan_en
   ncs_shift_fast.sdc   create_clock clk 10000, axil_clk 10000, set_case_analysis 1 scan_en

Each file holds 758 input delays, 728 output delays, 381 driving cells and
364 loads. The Liberty and LEF steps were not run here.
