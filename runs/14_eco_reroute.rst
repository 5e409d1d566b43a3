Timing ECO with a full detailed route
=====================================

Runs: ``flow/eco.tcl`` of commit 33b8846 on the routed base database of
run 12 (12 threads), as ``make eco`` runs it, to a final database and GDS.
Then the whole sign-off of that ECO database. A trial of the same clock
repair at the tree stage of the new build (variant ``run13``) is recorded
at the end. The RTL and the base database are those of run 12.

Route
-----

The incremental route of run 13 stopped twice with DRT-1231 on
scan-enable pins of flops that the ECO had not touched, and each retry met
another such pin. The router's pin access had found an access point for
every pin (``#stdCellPinNoAp = 0``), and the error came only once a worker
tore up a routed net around such a pin. So this ECO takes out the wire of
every signal net after the incremental global route and routes the whole
block again on its guides, the changed nets on their new ones:

.. code-block:: text

   eco: 586 cells added, 13 resized; 1206 nets changed
   eco: wires of 259291 nets taken out
   [INFO DRT-0199]   Number of violations = 91386.
   [INFO DRT-0199]   Number of violations = 10606.
   [INFO DRT-0199]   Number of violations = 6340.
   [INFO DRT-0199]   Number of violations = 296.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:33:19, elapsed time = 02:01:58, memory = 35347.85 (MB), peak = 47504.09 (MB)
   [INFO ANT-0002] Found 0 net violations.

No DRT-1231 came, and the route was clean after nine iterations in 2 h 2 min,
against 2 h 19 min for run 12's own route. The whole ECO, GDS included,
took 2 h 40 min.

Late port registers
-------------------

The ECO first moves a port register that is more than 40 ps late at SS to
an earlier tree buffer within reach, as in run 13. Twelve found none. Their
leaf buffers hang, through 70 to 120 um of wire, on one repeater in the
west (``wire39757``), because the ungated tree has no buffer in the east
half. A new step hangs such a leaf buffer on the nearest tree buffer that
leads it by its excess, or else on a new ``BUFx12f`` halfway to a tree
buffer that leads it by the excess and 35 to 60 ps more:

.. code-block:: text

   eco: 4 late port registers moved on the clock tree
   eco: wire39757, port registers up to 61.1 ps, drives other buffers, kept
   eco: clkbuf_leaf_289_clk_regs, port registers 77.9 to 78.1 ps, input 36.3 ps, now on clkbuf_3_7_0_clk_regs at -87.0 ps, 184.5 um away through a new repeater
   eco: clkbuf_leaf_290_clk_regs, port registers 109.5 to 109.5 ps, input 61.9 ps, now on clkbuf_3_7_0_clk_regs at -87.0 ps, 189.3 um away through a new repeater
   eco: clkbuf_leaf_288_clk_regs, port registers up to 48.5 ps, drives other buffers, kept
   eco: clkbuf_leaf_274_clk_regs, port registers 52.9 to 53.2 ps, input 4.7 ps, now on clkbuf_3_6_0_clk_regs at -88.1 ps, 162.9 um away through a new repeater
   eco: clkbuf_leaf_269_clk_regs, port registers 45.6 to 45.6 ps, input 3.1 ps, now on clkbuf_3_6_0_clk_regs at -88.1 ps, 171.8 um away through a new repeater
   eco: 4 leaf buffers moved on the clock tree, 4 repeaters added
   eco: port registers after the moves, 18 more than 40 ps from the mean, worst 61.2 ps

A scratch session that repeated these steps listed the 18: the moved
leaves' registers at -40 to -46 ps, ``lane_enable[2]`` at +61.2 ps
(directly on ``wire39757``, which the step leaves alone because it also
drives leaf buffers), and ingest registers at +37 to +49 ps. The new
repeaters' nets had no wire in that estimate (the SPEF that is read after
the moves has no entry for them), so their registers come later than it
says.

Repair
------

The margins were raised to 10 ps for setup and 8 ps for hold, to cover the
new route of every net:

.. code-block:: text

   eco: before slow setup WNS -36.1 ps TNS -1689.3 ps, hold WNS -1.7 ps TNS -1.7 ps
   eco: before fast setup WNS 160.4 ps TNS 0.0 ps, hold WNS -12.3 ps TNS -619.2 ps
   eco: after slow setup WNS 10.1 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   eco: after fast setup WNS 161.3 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: after failing endpoints 0 setup, 0 hold; worst slew slack 2.4 ps; violations 0 slew, 0 cap

Sign-off
--------

``signoff run signoff/ncs.toml -j 12 --record`` on the ECO database took
2 h 26 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1344 s
   PASS  lvs          7 of 7 items passed, 2006 s
   OPEN  rtl          4 of 6 items passed, 2364 s
   PASS  electrical   13 of 13 items passed, 3608 s
   OPEN  slack        29 of 36 items passed, 3619 s
   OPEN  clocks       11 of 16 items passed, 6540 s
   PASS  ir           2 of 2 items passed, 6930 s
   PASS  routing      6 of 6 items passed, 8779 s
   SIGNOFF OPEN ncs (not signed off): 23 passed; open: size, rtl, slack, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss is under a pending row, and no row was left with nothing to
cover. The register comparison gave 11,281 registers that differ or are
unmatched, against 10,213 on run 12, with 112 RTL registers unpaired
against 105. IR drop is unchanged (VDD 2.61%, VSS 2.36%). The own checks
on the ECO database passed all seven:

.. code-block:: text

   FIGURE utilization_pct 53.65 (52.0 to 54.0), core 1.400:1 (1.386 to 1.414), 370.4 x 264.6 um, 273914 instances: pass
   FIGURE slvt_share_pct 18.33 (at most 35.0), 47895 of 261354 cells: pass
   floorplan rules: all passed
   FIGURE scan_chains_failing 0 (6_final, 16 chains of 2787 2788 2787 2787 2787 2788 2787 2787 2788 67 2787 2787 2788 2787 2787 2787 flops, build 190 s, shift 1 s): pass
   FIGURE x_after_reset_unknown 0 (6_final, resets core control both, compile 19 s, run 19 s): pass
   FIGURE idle_power_pct 7.18 (at most 15.0), idle 8.028 mW, full load 111.793 mW of standard cells, TT, SPEF, pins annotated 99.9% and 99.9%: pass
   FIGURE read_latency_cycles 1

``make views`` wrote the hand-off views of the ECO database, and
``make rebank_slack`` gave read-path slack of 482.0 to 727.9 ps at SS
(estimate, typical macro views).

Sign-off timing
---------------

Sign-off's timing of the ECO database, against run 12's base database:

.. code-block:: text

   fail setup/func/SS: -0.049574 ns (at least 0), g_lane[2].u_lane/read_address[1]$_SDFFE_PP0P_/QN to g_lane[2].u_lane/token_validity[3]$_DFF_P_/D; 32 of 86803 endpoints miss, by 0.4354 ns in all
   fail hold/func/SS: -0.020354 ns (at least 0), u_regs/present_bytes[30]$_SDFF_PP0_/QN to u_regs/present_bytes[23]$_SDFF_PP0_/SI; 6 of 86803 endpoints miss, by 0.09277 ns in all
   fail hold/func/TT: -0.029108 ns (at least 0), u_regs/present_bytes[30]$_SDFF_PP0_/QN to u_regs/present_bytes[23]$_SDFF_PP0_/SI; 18 of 86803 endpoints miss, by 0.2862 ns in all
   fail hold/func/FF: -0.040341 ns (at least 0), g_present[0].u_present/token_byte[0]$_SDFFE_PP0P_/QN to u_regs/command_copy[0]$_DFF_P_/SI; 25 of 86803 endpoints miss, by 0.4733 ns in all

================ ============================== ==============================
figure           run 12, base                   run 14, ECO
================ ============================== ==============================
setup at SS      -36.1 ps, 176 endpoints,       -49.6 ps, 32 endpoints,
                 -1.68 ns                       -0.435 ns
output setup     -11.7 ps (``scan_out[11]``)    met
hold at SS       -1.7 ps, 1 endpoint            -20.4 ps, 6 endpoints
hold at TT       -6.2 ps, 2 endpoints           -29.1 ps, 18 endpoints
hold at FF       -12.3 ps, 179 endpoints        -40.3 ps, 25 endpoints
================ ============================== ==============================

The ECO took most setup misses away but left two kinds of its own. The
worst setup path runs from a lane's read address through a chain of
high-fanout buffers (fanout 45 to 57), whose new route came out about
60 ps slower than on the ECO's timer, more than its 10 ps margin. The hold
misses at FF all capture below ``clkbuf_5_28__f_clk_regs``
(``u_regs/command_copy[0]``, ``present_bytes[23]``, ``beats[14]``,
``stripes[12]`` on the leaf buffers 251, 252 and 263, and
``u_ingest/stripe_column[9]``). That is the buffer to which the ECO moved
``lane_enable[1]`` and ``stripe_column[9]``, 108 and 116 um away, so its
net gained two long wires and its whole branch comes later. The ECO did
not see this: a net whose pins it changes keeps its old SPEF entry, which
lacks the new pin, so the new wire counts as nothing (the scratch session
above showed each new repeater's input arriving exactly with its driver's
output). ``stripe_column[9]`` is also launched from the moved leaf
``clkbuf_leaf_274_clk_regs``, now earlier. A second round would need the
moved clock nets left out of the SPEF that the ECO reads, so that they
fall back to the placement estimate, and a setup margin that covers the
new route of high-fanout nets.

Sign-off clocks
---------------

.. code-block:: text

   fail port_skew/func/SS/clk: 0.11123 ns (at most 0.05), u_ingest/u_input/out_data[295]$_DFFE_PP_/CLK at 0.6306, mean 0.5193; 23 of 1263 port registers over
   fail slew/func/TT: 191.62 ps (at most 60), u_ingest/stripe_column[9]$_DFFE_PP_/CLK; 3 of 41876 pins over
   fail port_skew/func/TT/clk: 0.094013 ns (at most 0.05), u_ingest/u_input/out_data[295]$_DFFE_PP_/CLK at 0.4788, mean 0.3848; 8 of 1263 port registers over
   fail port_skew/func/FF/clk: 0.084135 ns (at most 0.05), u_ingest/u_input/out_data[295]$_DFFE_PP_/CLK at 0.392, mean 0.3079; 8 of 1263 port registers over

A scratch session on the ECO database with its final SPEF at SS (the same
mean, 519.3 ps, as sign-off) listed each port register's offset and
leaf:

.. code-block:: text

   PORT   111.2 u_ingest/u_input/out_data\[295\]$_DFFE_PP_                   clkbuf_leaf_288_clk_regs
   PORT    61.1 u_ingest/u_input/out_data\[294\]$_DFFE_PP_                   clkbuf_leaf_275_clk_regs
   PORT    55.3 u_ingest/stripe_column\[9\]$_DFFE_PP_                        clkbuf_5_28__f_clk_regs
   PORT    53.4 u_ingest/u_input/spare_data\[300\]$_DFFE_PP_                 clkbuf_leaf_272_clk_regs
   PORT    50.9 lane_enable\[2\]$_DFF_P_                                     wire39757
   PORT     6.0 u_ingest/u_input/out_data\[298\]$_DFFE_PP_                   clkbuf_leaf_274_clk_regs
   PORT    -1.0 output_beat$_SDFF_PP0_                                       clkbuf_leaf_289_clk_regs
   PORT    -1.2 output_kind\[1\]$_DFF_P_                                    clkbuf_leaf_290_clk_regs
   PORT    -2.9 u_regs/length_add\[5\]$_SDFF_PP0_                            clkbuf_leaf_269_clk_regs

=================================== ============== ==============
port registers below                run 12, base   run 14, ECO
=================================== ============== ==============
``clkbuf_leaf_290`` (new repeater)  +109.5 ps      -1.2 ps
``clkbuf_leaf_289`` (new repeater)  +78.1 ps       -1.0 ps
``clkbuf_leaf_274`` (new repeater)  +53.2 ps       +6.0 ps
``clkbuf_leaf_269`` (new repeater)  +45.6 ps       -2.9 ps
``clkbuf_leaf_288``                 +48.5 ps       +111.2 ps
``wire39757`` (``lane_enable[2]``)  +61.1 ps       +50.9 ps
=================================== ============== ==============

The repeaters did what they were meant to do. What broke the limit again
is the branch of ``clkbuf_5_28__f_clk_regs``, which drives
``clkbuf_leaf_288`` and its neighbours and now also carries
``lane_enable[1]`` and ``stripe_column[9]`` over 108 and 116 um of wire.
The second of those is the clock pin over the slew limit. A second round
would keep the repeater step and drop register moves of more than 30 um.

Repeaters at the tree stage
---------------------------

The same repair was tried in ``flow/port_clock.tcl`` on the new build
(variant ``run13``, its tree stage run again), where every net is on the
placement estimate, with a repeater for each late leaf buffer and for each
late register whose driver also drives buffers, and a second round that
moved each repeater's input by the error that the first left:

.. code-block:: text

   port_clock: round 2, 34 of 1325 port registers late, -18.6 to 78.9 ps from the mean 586.6 ps
   port_clock: clkbuf_leaf_289_clk_regs, port registers 76.9 to 78.9 ps, now on a repeater from clkbuf_3_7_0_clk_regs
   port_clock: u_ingest/u_input/out_data\[293\]$_DFFE_PP_, port registers 74.0 to 74.0 ps, now on a repeater from wire40198
   port_clock: after repeaters, round 1, 52 port registers more than 30 ps from the mean, worst 87.5 ps
   port_clock: after repeaters, round 2, 28 port registers more than 30 ps from the mean, worst 74.7 ps
   port_clock: 29 repeaters added

Most of the late registers there are single ingest registers
(``out_data[293..304]``, ``spare_data[294..304]``), and a repeater each
loaded mid-level tree nets with long wires, which made other registers
late in turn. 29 repeaters bought 4 ps on the worst register, so the step
was stopped before global routing and not kept. The tree stage needs the
east half's ungated port registers on a branch of their own before the
tree is built, not repairs after it.

Not run
-------

The ECO as committed after this run, whose register moves reach 30 um at
most, and so any sign-off figure of it. The new build beyond its placed
database (its tree stage was run again only for the trial above).
