Timing ECO on run 12
====================

Runs: ``flow/eco.tcl`` on the routed base database of run 12 (12
threads), as ``make eco`` runs it, twice: first without and then with the
scan-enable step of commit a61520d, which commit 36f71fe took out again.
Then the whole sign-off of run 12's base database. The RTL and the base
database are those of run 12.

ECO
---

The ECO reads the base database and the flow's extraction at both
corners, sources the flow SDC, moves late port registers onto earlier tree
buffers, repairs slew, setup and hold with placement estimates on the
nets that it changes, legalises only new and resized cells, and routes the
changed nets incrementally. Its own timing, on the extraction for every
net that it leaves alone:

.. code-block:: text

   eco: before slow setup WNS -36.1 ps TNS -1689.3 ps, hold WNS -1.7 ps TNS -1.7 ps
   eco: before fast setup WNS 160.4 ps TNS 0.0 ps, hold WNS -12.3 ps TNS -619.2 ps
   eco: lane_enable\[1\]$_DFF_P_ 104.3 ps late, now on clkbuf_5_28__f_clk_regs, 107.6 um away
   eco: output_kind\[1\]$_DFF_P_ 109.5 ps late, no tree buffer within reach
   eco: 4 late port registers moved on the clock tree
   eco: after slow setup WNS 5.8 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   eco: after fast setup WNS 160.4 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
   eco: after failing endpoints 0 setup, 0 hold; worst slew slack 2.4 ps; violations 0 slew, 0 cap
   eco: 81 scan-enable nets beside changed cells routed again
   eco: 374 cells added, 7 resized; 858 nets changed, 484 of them had wires

The Tcl error of run 12's first trial (``eco.tcl, 225 Invalid method``)
did not come back. The line was in the scan for changed nets, after a
late-register step that had moved 20 clock pins up to 148 um. A scratch
session that repeated that step without repair passed the scan, and so did
this run, whose bounded step moved four. The cause stays unexplained.

Pin access in the incremental route
-----------------------------------

The first attempt of this run routed only the changed nets and stopped
twice in the router's first iteration, each time more than 20 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin g_length\[2\].u_length/header_values\[322\]$_DFFE_PP_/SE does not have access point
   eco: no access to g_length\[2\].u_length/header_values\[322\]$_DFFE_PP_/SE, routing net38645 again
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/u_child/out_data\[217\]$_DFFE_PP_/SE does not have access point
   eco: no access to g_lane\[2\].u_lane/u_child/out_data\[217\]$_DFFE_PP_/SE, routing net38385 again

Both pins are the scan enables of flops that the ECO did not touch, and
each retry started from the previous attempt's partial routes, so the
router's violations grew from 1,245 to 2,544. The attempt was stopped in
its third retry.

A second attempt first routed again, from the start, every scan-enable net
of a flop within 1 um of a changed cell (81 nets), on the guess that a new
neighbour had taken the pins' access. It stopped on the same pin, at the
same point of the first iteration:

.. code-block:: text

   eco: 81 scan-enable nets beside changed cells routed again
   eco: 374 cells added, 7 resized; 858 nets changed, 484 of them had wires
       Completing 70% with 1807 violations.
   [ERROR DRT-1231] Pin g_length\[2\].u_length/header_values\[322\]$_DFFE_PP_/SE does not have access point

So the guess was wrong, and that step was taken out of the script again.
The same pin fails at the same point whether or not the nets around it
are routed again, and in the first attempt the retry that routed its own
net again got past it. That points at the router's pin access on a routed
database rather than at the ECO's cells (a similar report for another
design stands in the router's issue list as DRT-1231 on a pin that pin
access had found an access point for). Each failure costs one first
iteration, about 25 minutes, and the attempt was stopped to leave the
machine to the sign-off run below. No ECO database exists, and sign-off ran on the base database.

Sign-off of run 12
------------------

``signoff run -j 10 --record`` on run 12's base database (an uncommitted
copy of ``signoff/ncs.toml`` whose ``[files]`` name the base variant) gave
the first whole sign-off of run 12:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 756 s
   PASS  drc          3 of 3 items passed, 1699 s
   FAIL  lvs          7 of 8 items passed, 1968 s
         fail pending/shorts: nothing fails under the pending row ncs:lvs:shorts: remove the row
   FAIL  rtl          4 of 6 items passed, 2808 s
         fail macros: 46 of 3848 macro inputs differ from the RTL: u_side_buffer.u_bank1_slice1.u_ram/raddr_in[4], ...
         fail registers: 10213 of 41878 registers' next states differ from the RTL: g_length[0].u_length.choice_kind[0], ...
   FAIL  electrical   13 of 14 items passed, 3770 s
         fail pending/slew/*: nothing fails under the pending row ncs:electrical:slew/*: remove the row
   OPEN  slack        28 of 36 items passed, 3791 s
   PASS  power        4 of 4 items passed, 5816 s
   PASS  crossings    2 of 2 items passed, 5894 s
   FAIL  ir           2 of 3 items passed, 6596 s
         fail pending/drop/VDD: nothing fails under the pending row ncs:ir:drop/VDD: remove the row
   PASS  macros       11 of 11 items passed, 6740 s
   OPEN  clocks       11 of 16 items passed, 8368 s
         fail port_skew/func/SS/clk: 0.10946 ns (at most 0.05), output_kind[1]$_DFF_P_/CLK at 0.6284, mean 0.5189; 12 of 1263 port registers over
         fail slew/func/TT: 109.96 ps (at most 60), lane_enable[2]$_DFF_P_/CLK; 1 of 41876 pins over
   PASS  constrained  19 of 19 items passed, 8368 s
   PASS  sdc          21 of 21 items passed, 8369 s
   FAIL  routing      6 of 7 items passed, 10285 s
         fail pending/*: nothing fails under the pending row ncs:routing:*: remove the row
   OPEN  goals        2 of 3 items passed, 0 s
   figures: ... die_area_um2=1.0078e+05 core_area_um2=98018 cell_area_um2=36922 wire_length_um=2.0095e+06 power_mw=217.51 period_ns=1 setup_slack_ns=-0.036122 hold_slack_ns=-0.012253 ...
   SIGNOFF FAIL ncs (not signed off): 19 passed; failed: rtl, routing, ir, lvs, electrical; open: size, slack, clocks, goals; ...

The run took 2 h 50 min at ten jobs, most of it in the routing check.

The four rows that failed only because a pending row had nothing left to
cover (routing, LVS shorts, VDD drop, slew) are taken out of
``signoff/pending``, so the checks that remain open on run 12 are the
register comparison, setup and hold, port skew and one clock pin's slew,
the cell count and the short-block rate.
Against run 11:

=================== ===================================== =====================================
check               run 11                                run 12
=================== ===================================== =====================================
structure           29 unread inputs, 2 constant outputs  pass, with the inputs and outputs
                                                          listed and their reasons
routing             234 violations, 22 shorts             pass
lvs                 17 shorts                             pass
electrical          137 pins over 320 ps at SS            pass
ir, VDD             3.11% (21.8 mV)                       2.61% (18.3 mV); VSS 2.36%
setup at SS         -31.4 ps, 506 endpoints, -4.61 ns     -36.1 ps, 176 endpoints, -1.68 ns
hold at FF          -13.9 ps, 92 endpoints                -12.3 ps, 179 endpoints
port skew at SS     164.5 ps, 498 of 1,262 over           109.5 ps, 12 of 1,263 over
clock-pin slew, TT  142.35 ps                             109.96 ps
rtl                 311 differ                            311 differ, 9,902 unmatched, 46 macro
                                                          inputs differ
=================== ===================================== =====================================

The denser macro grid of run 12 cleared the VDD drop, the macro clock
buffers and the trimmed chains took most port registers within the
limit, and the slew and capacitance margins of the global-route repair
cleared the slew misses.

Late port registers
-------------------

The twelve late port registers are top-level enable registers
(``output_kind[1]``, ``lane_enable[1]``, ``output_beat``,
``output_bytes[0]``) and ingest registers in the east half of the core. A
scratch session on the tree's database (placement parasitics) traced
their clocks:

.. code-block:: text

   output_kind\[1\]$_DFF_P_ at 281.8 171.7 master SDFHx2_ASAP7_75t_R CLK arrival 96.8
      clkbuf_leaf_290_clk_regs                 BUFx8_ASAP7_75t_L      at  283.4  174.4 fanout   3 out 96.5
      wire39757                                BUFx12f_ASAP7_75t_SL   at  165.1  165.5 fanout   3 out -10.3
      clkbuf_5_5__f_clk_regs                   BUFx8_ASAP7_75t_L      at   88.8  165.8 fanout   7 out -48.5

(arrivals in ps from the mean of the ``clk`` registers, locations in um).
Their branch of the ungated tree starts at a level-5 buffer in the west,
and a repeater at x = 165 um drives three leaf buffers up to 120 um
away, so these registers come about 140 ps after the level-5 buffer
where the mean register comes 50 ps after it. The same leaf net carries
the clock pin over the slew limit. Neither the chain trimming of
``port_clock.tcl`` nor the ECO's move to an earlier buffer within reach
touches this, because no earlier net of the ungated tree runs near them.
The fix, a branch of its own for these leaf buffers, is not made yet.

Register comparison
-------------------

The ``rtl`` check of the whole run compared run 12's final netlist:

.. code-block:: text

   fail registers: 10213 of 41878 registers' next states differ from the RTL
   note: 105 registers of the RTL have no partner: side_read_address[5], side_read_address[4], data_read_address[3], ...
   note: 74 registers of the final netlist have no partner: g_lane[0].u_lane.u_words._11214_, ...

Of the 10,213, 311 differ (as in run 11, from ``choice_kind``) and 9,902
are unmatched. The unpaired RTL registers are ones that synthesis merged
with equal registers (the packer's read addresses, ``window_busy``,
``end_queue.count``). The check gave the same result again alone on the
final database, and on run 12's placed and tree databases (10,206 and
10,213), so it does not come from the layout stages or from the load of
the machine. Run 11's final netlist has the same 41,876 register names
and had paired them. The cause is not known.

The same check on the floorplan of a new synthesis with
``flow/synth_canonicalize.tcl`` passed, and on the placed database of the
new build (variant ``run13``) it failed only on the pending row that no
longer had anything to cover:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 829 s
         note: not a full proof: 266 of 130168 compare points rest on 20000 random cycles
   FAIL  rtl          7 of 8 items passed, 1155 s
         fail pending/registers: nothing fails under the pending row ncs:rtl:registers: remove the row

So the register comparison should pass once a routed build with the new
synthesis exists. The rows stay until then.

Own checks
----------

``scripts/own_checks.sh`` on run 12's final database passed all seven:

.. code-block:: text

   FIGURE utilization_pct 53.61 (52.0 to 54.0), core 1.400:1 (1.386 to 1.414), 370.4 x 264.6 um, 273328 instances: pass
   FIGURE slvt_share_pct 18.34 (at most 35.0), 47825 of 260768 cells: pass
   floorplan rules: all passed
   FIGURE scan_chains_failing 0 (6_final, 16 chains of 2787 2788 2787 2787 2787 2788 2787 2787 2788 67 2787 2787 2788 2787 2787 2787 flops, build 221 s, shift 0 s): pass
   FIGURE x_after_reset_unknown 0 (6_final, resets core control both, compile 17 s, run 19 s): pass
   FIGURE idle_power_pct 7.13 (at most 15.0), idle 7.962 mW, full load 111.664 mW of standard cells, TT, SPEF, pins annotated 99.9% and 99.9%: pass
   FIGURE read_latency_cycles 1

Hand-off views
--------------

``make views VIEWS_VARIANT=base`` wrote the GDS, LEF, netlist, SPEF, SDC and
the Liberty views at SS and FF of run 12's routed database, each Liberty
view in a session of its own. The fast view's clock-to-output on
``m_axis_tvalid`` is 406 ps against 710 ps in the slow one.

Not run
-------

The ECO's detailed route, fill and GDS, and so any sign-off on an ECO
database. A new build from the committed flow (``make grt VARIANT=run13``)
was started beside the sign-off run and is not routed.
