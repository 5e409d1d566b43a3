Clock tree for the port registers, smaller core
================================================

Runs: ``make place`` and ``make grt`` (8 threads) from an empty build folder,
then ``make route`` (12 threads) and ``make finish``, RTL of commit 9f2b5d8
and flow of commit 4de4d02.

Three misses of run 11 called for a new build: CI's floorplan rule on the
placed database, port skew and the VDD drop.

Outline
-------

CI failed its floorplan rule on the global-placement database:

.. code-block:: text

   FAIL utilization            50.8% of 99625 um2 core (53 +- 2)

The core of run 11 was sized from the routed cell area, while the rule in
CI reads the placed database, before the tree, its repair and the hold
buffers add about 2,000 um2. The core is now sized for 36,700 um2, between
the placed (35,350 um2) and the routed (37,300 um2) area. On this run:

.. code-block:: text

   pass utilization            51.6% of 98018 um2 core (53 +- 2)
   pass aspect_ratio           1.400:1, 370.44 x 264.60 um (1.4 +- 0.01)

Port registers
--------------

Sign-off read 507 of 1,262 port registers more than 50 ps after the mean
clock arrival in run 11. A script of the tree's hook, run on run 11's
routed database with placement parasitics, grouped the clock pins by their
clock gate:

.. code-block:: text

   gate             registers  earliest  median   latest   port registers
   none (root)          2,590   -51.3 ps  -12.9 ps  60.4 ps  640, -26.0 to 60.4 ps
   u_gate_output        4,113    17.7 ps   80.2 ps 159.5 ps  614, 21.7 to 156.3 ps
   u_gate_leaf          5,978    -6.9 ps   11.3 ps  49.2 ps    1
   lane 0               8,662   -50.3 ps  -11.7 ps  17.5 ps    6
   lane 1              10,233   -64.1 ps  -22.0 ps   5.9 ps    0
   lane 2              10,233   -26.3 ps   -7.4 ps  26.1 ps    0

The output group (packer, side writer, data and side buffers) spread over
140 ps. Its latest and earliest registers were both six buffers below the
gate. The difference was the tree nets that the macro hook had loaded:
``macro_clock_attach.tcl`` hung the macros' clock pins straight on nets
up to four levels above the leaves, and the side buffer's four macros hung
on one net with eight pins and their wires. The registers under that net
came late.

Two changes followed. Each macro now gets a clock buffer of its own, fed
from the nearest net four levels above the leaves and placed beside that
net's driver, so that a tree net carries only one more buffer input. A new
hook, ``port_clock.tcl``, then takes buffers out of the delay chain above
the late port registers, as long as no port register below that chain comes
more than 30 ps early. On this run's tree:

.. code-block:: text

   port_clock: 1327 port registers
   port_clock: round 1, 32 of 1327 port registers late, -5.7 to 118.1 ps from the mean 585.8 ps
   port_clock: chain at clkbuf_regs_0_clk, port registers -4.0 to 118.1 ps, 23.1 ps taken out
   port_clock: round 2, 12 of 1327 port registers late, -25.2 to 96.8 ps from the mean 584.4 ps

The same grouping on the tree's database (placement parasitics):

.. code-block:: text

   gate             registers  earliest  median   latest   port registers
   none (root)          2,590   -31.4 ps  -14.0 ps  96.8 ps  637, -25.3 to 96.8 ps
   u_gate_output        4,113    -1.3 ps    9.3 ps  24.7 ps  613, 1.7 to 14.3 ps
   u_gate_leaf          5,978     6.7 ps   22.7 ps  38.0 ps    1
   lane 0               8,662   -26.3 ps    6.9 ps  28.2 ps   10
   lane 1              10,233   -30.8 ps    0.7 ps  19.4 ps    0
   lane 2              10,233   -36.9 ps  -19.7 ps   9.5 ps    1

The registers that are still late are four clock-gate enable registers in
the top level (``lane_enable[1]``, ``output_kind[1]``, ``output_beat``,
``output_bytes[0]``, 70 to 97 ps), whose leaf nets run through long-wire
buffers, and a few ingest registers near 50 ps.

Power grid
----------

Run 11 dropped 21.8 mV (3.11%) on VDD at a data buffer macro, about 11 mV
more than the cells around it. The macro grid's M5 straps, which cross the
macros' M4 supply pins, are now at 2.7 um, twice as dense as the core's.

Stages
------

=================== ========== ==============================================
stage               time       result
=================== ========== ==============================================
synthesis           4 min      as run 11
floorplan and grid  1 min      core 370.44 x 264.60 um
placement           27 min     254,517 cells
clock tree          41 min     4,364 hold buffers, 260,670 cells, SLVT 18.3%
global route        28 min     no overflow, 26.36% usage, 2.47 m of wire;
                               setup -0.65 ps, hold 0.0 ps (flow's view)
=================== ========== ==============================================

The tree's hold repair took 25 minutes (4,487 endpoints, 4,364 buffers).
Global-route repair now keeps a 15% slew and 10% capacitance margin, since
run 11's extraction found 137 pins over the limit where the global route's
estimate had none.

Detailed route and finish
-------------------------

``make route`` took 2 h 29 min at 12 threads, with compressed swap in memory
(peak 47.2 GB). With twelve iterations allowed, the router reached no
violation in its eighth:

.. code-block:: text

   iteration   0       1       2      3    4    5    6    7
   violations  91,466  10,480  6,237  220  28   7    7    0

Iterations 0 to 3 took 40, 57, 28 and 12 minutes, the rest under two
minutes each. Run 11 had stopped after iteration 3 with 234 violations.
``make finish`` took 17 minutes.

On the final database:

.. code-block:: text

   FIGURE utilization_pct 53.61 (52.0 to 54.0), core 1.400:1 (1.386 to 1.414), 370.4 x 264.6 um, 273328 instances: pass
   FIGURE slvt_share_pct 18.34 (at most 35.0), 47825 of 260768 cells: pass

The flow's own drop analysis (``6_report``, its activity and 0.63 V) read
21.6 mV on VDD, 3.43%, against 3.86% on run 11. Sign-off's IR check, at
its own supply and power, was not run on this database.

Timing ECO, first trial
-----------------------

``make eco NCS_ECO_STOP=grt`` (8 threads) on this run's database read the
flow's extraction at both corners and the flow SDC:

.. code-block:: text

   eco: before slow setup WNS -36.1 ps TNS -1689.3 ps, hold WNS -1.7 ps TNS -1.7 ps
   eco: before fast setup WNS 160.4 ps TNS 0.0 ps, hold WNS -12.3 ps TNS -619.2 ps
   eco: 20 late port registers moved on the clock tree
   eco: after slow setup WNS 5.8 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   eco: after fast setup WNS 160.4 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
   eco: after failing endpoints 0 setup, 0 hold; worst slew slack 2.4 ps; violations 0 slew, 0 cap

Against run 11, the total negative setup slack fell from -4.61 ns to
-1.69 ns before the ECO. The late-register step moved 20 port registers,
among them the five clock-gate enable registers of the top level and the
last words of the ingest's input buffer, all onto one buffer's net and up
to 148 um away. Those moves are timed on placement estimates and are not
to be trusted: the step now keeps to buffers within 30 um and three moved
pins a buffer. The trial then stopped after legalisation with a Tcl error
in the scan for changed nets (``eco.tcl, 225 Invalid method``), whose cause
has not been found. It did not reach the incremental global route, and no
ECO database of this run exists.

Sign-off, in part
-----------------

``signoff run --only slack,clocks,electrical -j 3`` on this run's base
database (an uncommitted copy of ``signoff/ncs.toml`` whose ``[files]``
name the base variant, since the ECO database does not exist):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2568 s
   FAIL  slack        28 of 36 items passed, 2572 s
         fail setup/func/SS: -0.036122 ns (at least 0), g_lane[2].u_lane/g_decoder.u_decoder/odd_read$_SDFF_PP0_/QN to g_lane[2].u_lane/g_decoder.u_decoder/partial_position[56]$_DFF_P_/D; 176 of 86803 endpoints miss, by 1.678 ns in all
         fail output_setup/func/SS: -0.011743 ns (at least 0), u_ingest/window_write[2]$_SDFF_PP0_/QN to scan_out[11]; 1 of 362 endpoints miss
         fail hold/func/TT: -0.00621 ns (at least 0), ... 2 of 86803 endpoints miss
         fail hold/func/FF: -0.012253 ns (at least 0), g_lane[2].u_lane/split_lengths[166]$_DFFE_PP_/QN to g_lane[2].u_lane/split_lengths[134]$_DFFE_PP_/SI; 179 of 86803 endpoints miss, by 0.5321 ns in all

=============== ====================================== ======================================
check           run 11                                 run 12 (base, before the ECO)
=============== ====================================== ======================================
electrical      137 pins over 320 ps at SS, fail       pass
setup at SS     -31.4 ps, 506 endpoints, -4.61 ns      -36.1 ps, 176 endpoints, -1.68 ns
hold at FF      -13.9 ps, 92 endpoints                 -12.3 ps, 179 endpoints, -0.53 ns
hold at SS, TT  -6.2 ps, -9.9 ps                       -1.7 ps, -6.2 ps
=============== ====================================== ======================================

The clocks check of the same run (port skew and clock-pin slew) had not
reported when this record was written, so run 12's port skew has no
sign-off figure. The tree's own estimate above is the only one.

Not run
-------

On this run: sign-off's routing, antenna, DRC, LVS, IR, power, equivalence
and register checks (only slack, clocks and electrical were run), the bench on its netlist, the own checks other than
``utilization`` and ``slvt_share``, and the timing ECO's detailed route.
