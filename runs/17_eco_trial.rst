Trial of the next timing ECO
============================

Runs: ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of commit c71f468 on
run 15's routed base database, as the variant ``eco16`` (``make eco
ECO_VARIANT=eco16 NCS_ECO_STOP=grt``, then the route session and the
flow's final report and GDS), beside the sign-off of run 16. Timing was
read by the scratch timing session of run 15 on the flow's extraction, one
corner a session, which gave sign-off's own figures on runs 14 and 15.
Sign-off did not run on this database.

Changes
-------

Run 16 showed four causes, each met by a change in the ECO:

* The setup misses (-19.9 ps) all started at the core reset
  synchronizer's last stage, which the tree builder had put on a deep leaf
  of the port-register branch, 621.6 ps after the clock port at SS against
  499.8 ps at the lane 2 decoder registers that its paths reach. The ECO
  now hangs it on the nearest tree buffer 60 to 120 ps ahead of the mean.
* Hold at FF missed on input ports into port registers whose clocks the
  ECO had moved (-9.1 ps, 41 endpoints), after its timer had read +8.0 ps.
  A moved clock pin keeps its net's old SPEF entry, in which it has no
  wire. The 83 registers with a moved clock now get 23 ps of hold
  uncertainty (15 ps over the clock's) during the repair.
* Data slew missed by up to 6% on nets that the repair had left within a
  5% margin, so the margin is 10%.
* The route took 29 GB of swap in the ECO's session. It now runs in a
  session of its own on the database and guides that the ECO writes. A
  check in that session stops if a net with two or more pins has no guide.

ECO
---

.. code-block:: text

   eco: 15 leaf buffers moved on the clock tree, 11 repeaters added
   eco: u_core_reset_sync/stage\[1\]$_DFF_P_ 40.9 ps from the mean, now on clkbuf_3_7_0_clk_regs at -76.6 ps, 75.7 um away
   eco: 83 registers with a moved clock get 23 ps of hold uncertainty
   eco: after slow setup WNS 28.7 ps TNS 0.0 ps, hold WNS 19.6 ps TNS 0.0 ps
   eco: after fast setup WNS 180.6 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: after failing endpoints 0 setup, 0 hold; worst slew slack 33.7 ps; violations 0 slew, 0 cap
   eco: 628 cells added, 25 resized; 1267 nets changed

The ECO's session took 14 minutes. The route session found a guide on
every net and routed the block clean after nine iterations in 2 h 25 min,
slowed by swapping beside the sign-off run (and stopped for a few minutes
while that run's routing check finished):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93950.
   [INFO DRT-0199]   Number of violations = 10813.
   [INFO DRT-0199]   Number of violations = 6754.
   [INFO DRT-0199]   Number of violations = 292.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Timing
------

.. code-block:: text

   quick: slow setup WNS -20.6 TNS -167.5, hold WNS 2.4 TNS 0.0, failing 34 setup 0 hold
   quick: slow port registers 1261, mean 519.3 ps, 58 over 50 ps, latest 80.4 u_core_reset_sync/stage[0]
   quick: fast setup WNS 175.4 TNS 0.0, hold WNS -22.3 TNS -123.4, failing 0 setup 36 hold
   quick: fast port registers 1261, mean 308.2 ps, 1 over 50 ps, latest 52.5 u_core_reset_sync/stage[0]

============================ ====================== ======================
figure                       run 16 (sign-off)      this trial (scratch)
============================ ====================== ======================
setup at SS                  -19.9 ps, 26           -20.6 ps, 34
setup TNS at SS              -0.220 ns              -0.168 ns
hold at SS                   +7.3 ps                +2.4 ps
hold at FF                   -9.1 ps, 41            -22.3 ps, 36
port registers over 50 ps    53, worst 67.1 ps      58, worst 80.4 ps
============================ ====================== ======================

The scratch session now counts the reset synchronizers' first stages among
the port registers, as sign-off does. The reset paths left the worst
setup list: the ECO's timer put the last stage's clock 117.5 ps earlier. The worst
path is now lane 1's decoder, ``odd_read`` to ``request_next[0]``, through
a 115-load net behind a ``BUFx24`` and a NAND2 of 176 ps. The ECO's timer
had left every path at least 28.7 ps positive, so the new route of every
net again cost up to about 50 ps on such a path, more than the 35 ps
setup margin. The worst hold at FF is ``rst_n`` into the synchronizer's
first stage, whose clock came 80.4 ps after the mean at SS (40.9 ps in
the base database, 67.1 ps in run 16). Neither the ECO nor its timer
counted the first stage as a port register, so nothing held it near the
mean while the route changed its leaf's wire. The trial is therefore not
better than run 16 as a whole, and the signed database stays that of run
16.

``signoff run --only rtl,electrical`` on this database (a scratch
configuration that differs from ``signoff/ncs.toml`` only in its
database) gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 849 s
   OPEN  electrical   7 of 13 items passed, 2123 s
           fail slew/func/SS: 39 pins over; worst g_lane[1].u_lane/g_decoder.u_decoder/_08901_/B 0.3486 ns (at most 0.32)
           fail slew/func/FF: 53 pins over; worst g_lane[1].u_lane/g_decoder.u_decoder/_08901_/B 0.3793 ns (at most 0.32)

The register comparison passed here as well. The slew margin of 10% did
not hold: the misses lie on lane 1's decoder again, on the loads of the
same 115-load net as the worst setup path, whose wire the new route
changed after the ECO's repair had read the base's extraction (39 pins at
SS and 53 at FF, against 13 and 21 in run 16).

What follows from it:

* The reset synchronizer's clock is right, and the reset paths met setup.
* The first stage must be moved with the port registers. The ECO now
  counts the reset ports' registers among them (commit c7e944f). A scratch
  ECO session on the same base (variant ``eco17``, stopped after the
  moves) then found 47 late port registers and moved the first stage's
  leaf buffer, whose input arrived 3.3 ps after the mean, onto a tree
  buffer 42.3 ps ahead of the mean.
* The full new route of every net moves near-critical paths by up to
  50 ps and takes wide nets up to 18% past the slew limit from within a
  10% margin, so a margin that covers it costs area everywhere. A route
  of only the changed nets, which stopped on DRT-1231 in run 13, is the
  better next step, now that the route has a session of its own in which a retry
  costs little memory.

Not run
-------

Sign-off, the own checks and the hand-off views were not run on this
database. A step that moved registers hung straight on trunk nets of the
tree (``lane_enable[2]``, 88.5 ps of clock slew in run 16) onto a leaf
buffer within 40 um and 15 ps was tried in the ``eco17`` session: it found
five such registers and no leaf buffer for any of them, so it was taken
out again and the clock slew miss stays open.
