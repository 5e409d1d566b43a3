Incremental route of the timing ECO
===================================

Runs: ``flow/eco.tcl`` of commit a019ef8 (the ECO of the signed database)
on run 15's routed base database, as the variant ``eco19``, stopped after
its incremental global route (``make eco ECO_VARIANT=eco19
NCS_ECO_STOP=grt``). A scratch session then routed only the nets without a
wire, on the route session of commit c71f468 with its retry on DRT-1231,
alone on the machine (12 threads). This is a trial of the route only and
not part of the flow.

Why
---

Runs 14 to 18 routed every net again after the ECO, and on each of them
the worst setup slack fell by 46 to 60 ps from the ECO's own timer to the
routed database (run 18). An incremental route keeps the routes of the
nets that the ECO did not change, so that their extraction stays that of
the base, which the ECO timed on.

ECO
---

The ECO reproduced run 15's exactly (``eco: after slow setup WNS 27.0 ps``,
583 cells added, 25 resized, 1,186 nets changed). The ECO session had
already taken out the wires of every changed net, and 1,917 nets were left
without a wire.

Route
-----

Pin access found an access point for every pin (``#stdCellPinNoAp = 0``).
The first attempt stopped 20 minutes in, at 40% of the first iteration, on
a scan-enable pin of a flop that the ECO had not changed, as in run 13:

.. code-block:: text

   [ERROR DRT-1231] Pin g_length\[0\].u_length/difference\[15\]\[9\]$_DFFE_PP_/SE does not have access point
   eco_route: no access to g_length\[0\].u_length/difference\[15\]\[9\]$_DFFE_PP_/SE, routing g_length\[0\].u_length/net39760 again

The flop lies 2.8 um from a resized cell. The retry took out the wire of
the flop's scan-enable net (36 pins) and started again from the first
attempt's partial routes. It passed the point of the first failure, and
the violations fell as in a normal route, but its third iteration stopped
on another flop's scan-in pin, about 100 minutes after the route began:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9286.
   [INFO DRT-0199]   Number of violations = 3799.
   [ERROR DRT-1231] Pin u_ingest/u_input/spare_data\[94\]$_DFFE_PP_/SI does not have access point

The full new route of run 18 had 93,631 and 10,864 violations after its
first two iterations. The third attempt started from the first iteration
again and was stopped 10 minutes in, since it could not end and be timed
within the session. No database was written.

What follows from it
--------------------

The router's incremental mode gets past a pin without access on a retry,
but a retry starts again from the first iteration (about 30 minutes each
here), and a new such pin can come in a later iteration. Both pins were
scan pins (``SE``, ``SI``) of flops that the ECO did not change, in rows
with changed cells. The incremental route stays the next step for the ECO,
with the wires of such nets taken out before the route (run 13 took out
only scan-enable nets within 1 um of a changed cell, which did not cover
the first pin here) and enough of the session left for two or three
retries. Timing was not read, since the route did not end.
