PRESENT encoder held by a waiting transfer
==========================================

Runs: a scratch copy of the bench with a probe test that counts, for each
side-writer stream, the transfers taken, the cycles a transfer waited for
the offer and the cycles the encoder's own input waited. Verilator at three
lanes, on the RTL of commit 657ab4d and of commit 6eefcde, 65 cases of the
probe's own, each with a partner of the same shape and beat count whose
entries are all valid. The probe is not part of the project. Then ``make
signoff`` from an empty build folder at commit 6eefcde (run 25).

Why
---

The literal-PRESENT fault of run 24 was mended by letting the side
writer's offer stand while no stream is valid, and the LENGTH encoders were
only read for the same lost cycle. The probe drove the case where several
streams are busy at once at the full lane rate. It lost no cycle in the
shapes that were expected to be hard (lists of 1 to 4 with random leaf
validity, random validity at every level, wide DIRECT lengths), since the
leaf beats give the lane slack. It lost many where a level holds long
stretches of empty lists with random validity, because then the lane runs
at 8 entries a cycle with no leaf beat behind it:

.. code-block:: text

   PROBE probe_empty_fifth beats 4296 cycles 4983 rate 0.8621 stalled 687 first_cycle 34 last_cycle 5016
   PROBE probe_empty_null05 beats 4296 cycles 5017 rate 0.8562 stalled 721 first_cycle 34 last_cycle 5050
   PROBE probe_deep2_l1_empty beats 4368 cycles 5064 rate 0.8625 stalled 696 first_cycle 34 last_cycle 5097

The partners of all three ran at 1.000. The lane's PRESENT encoder closes a
literal group every 8 cycles and its LENGTH encoder sends a header-only
DELTA transfer every few. A stream that is taken is offered again, and the
offer then stands on it while no stream is valid, so when the PRESENT group
comes out it is offered only in the next cycle. In that cycle the
encoder's byte step stopped, because it waited for a free output register,
so its input buffer filled and the lane stopped for a cycle. The lane then
took about 72 cycles for a 64-word block against 67 input beats, and once
its windows were full the input stalled. In a per-cycle trace of
``probe_empty_block`` every one of the PRESENT stream's 248 wait cycles had
the offer on the LENGTH stream.

Fix
---

A PRESENT encoder now steps on while its transfer waits, and stops only
in a step that must send (``ncs_bool_rle``, ``step``). Bytes that extend a
run or join the literal group need no output register. The side writer and
the LENGTH encoders did not change. On the RTL of commit 6eefcde the probe
cases ran as follows, and every case's output matched the model:

=============================== ================= =================
case                            657ab4d           6eefcde
=============================== ================= =================
empty lists, 20% null           0.862 (687)       1.000 (0)
empty lists, 5% null            0.856 (721)       1.000 (0)
empty lists, half null, long    0.871 (638)       1.000 (0)
empty lists, one block          0.902 (234)       1.000 (0)
depth 2, level 1 empty          0.863 (696)       1.000 (0)
the other 60 cases              1.000             1.000
=============================== ================= =================

Figures are input beats a cycle with the stalled cycles in parentheses.
On the same build (the probe's copy of the bench, whose other tests are
unchanged) the twelve runs of the sign-off bench passed, and
the short-block stripe of the design review (DR-14) went from 0.784 to
0.833 beats a cycle (455 stalled cycles against 626).

Bench
-----

The bench's ``dense_nulls`` run now also plays sixteen depth-1 stripes of
2,048 empty lists with about 20% nulls (``empty_lists``) against the same
stripes with every list valid (``empty_list_runs``), and fails when the
first take more than one cycle a stripe longer than the second. With the
encoder of commit 657ab4d and the rest of the current RTL it failed at three
lanes and at four:

.. code-block:: text

   NOTE empty_list_runs: 4304 beats accepted in 4304 cycles
   NOTE empty_lists: 4304 beats accepted in 4964 cycles
   BENCH FAIL: empty lists with nulls: 4304 beats took 4964 cycles (0.867 a cycle), all valid took 4304 (test dense_nulls, cycle 16679)

On commit f4b4c26 (``signoff run signoff/ncs.toml --only
lock,design,bench,goals,coverage,mutants -j 4``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 456 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_short_blocks_beats_per_cycle: 0.833 (at least 1)
   figures: ... bench_empty_lists_beats_per_cycle=1 bench_short_blocks_beats_per_cycle=0.833

Coverage (99.26% of lines, 99.17% of branches) and mutants (28 of 30 and
20 of 20, the same two survivors) are as on run 24's RTL. At four lanes
``scripts/four_lanes.sh`` passed 12 of 12 runs, with the short-block stripe
at 0.829 (469 stalled cycles against 641).

The new case drives only lane 0's PRESENT encoder, and the loss shows only
after a few stripes, once the lane's windows are full (0, 18, 226 and 660
cycles lost after 2, 4, 8 and 16 stripes on the old encoder).

Run 25
------

Run 24e, ``make signoff`` from an empty build folder at commit 41560fb
(the RTL and flow of run 24d), was stopped in the tree stage after about an
hour, since its RTL was no longer the one to sign off. Run 25 is ``make
signoff`` at commit 6eefcde from an empty build folder, with 8 threads for
the stages and 12 for the router. Synthesis gave 259,732 cells (259,640 on
run 24's RTL).

The tree stage's hold repair held its worst endpoint at -27.5 ps for about
3,800 iterations while the rest of its misses went down, and then met its
10 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 4225 endpoints with hold violations.
          600 |       0 |    1773 |            0 |    +0.2% | -27.542 | -2360.510 | u_ingest/error_event[0]$_SDFF_PP0_/SI
         4400 |       0 |    5556 |            0 |    +0.8% |  -5.902 | -10.002 | u_ingest/error_event[0]$_SDFF_PP0_/SI
        final |       0 |    5572 |            0 |    +0.8% |  10.001 |   0.000 | g_length[0].u_length/group_values[166]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 5572 hold buffers.

The endpoint is a scan-in pin of an ungated ingest flop whose chain step
comes from a LENGTH encoder flop (``g_length[0].u_length/slot[2][4]``, read
on the placed database with the stage's stitch script sourced). The cause
of the long hold on it was not read further, because the stage ended.
``make report`` (functional SDC, placement parasitics for the tree stage,
global-route parasitics after it):

.. code-block:: text

   stage_report: 4_1_cts slow setup WNS -6.6 ps TNS -40.4 ps, hold WNS 25.6 ps TNS 0.0 ps
   stage_report: 4_1_cts fast setup WNS 176.4 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps
   stage_report: 4_1_cts 274106 standard cells, 37289 um2, SLVT 17.3%
   stage_report: 5_1_grt slow setup WNS -1.3 ps TNS -7.0 ps, hold WNS 22.5 ps TNS 0.0 ps
   stage_report: 5_1_grt fast setup WNS 184.9 ps TNS 0.0 ps, hold WNS -0.4 ps TNS -0.4 ps
   stage_report: 5_1_grt 274251 standard cells, 37310 um2, SLVT 17.3%

The global route ended without overflow (M2 50.5%, M3 36.2%, 26.4% over
all layers), and its repair added 63 hold buffers. Synthesis to the end of
the global route took 1 h 34 min (global placement 18 min, the tree stage
28 min, the global route 34 min). Setup at the global route is 1.4 ps
worse than run 24c's, and the tree stage's is 6.6 ps worse, so the routed
database is expected to need the ECO chain, as run 24d's did.

Detailed routing at 12 threads took 2 h 10 min (peak 48.6 GB, part of it
in compressed swap) and ended without a violation or an antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93191.
   [INFO DRT-0199]   Number of violations = 10964.
   [INFO DRT-0199]   Number of violations = 6892.
   [INFO DRT-0199]   Number of violations = 240.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 52568 um^2 54% utilization.

The final stage (fill, extraction, GDS) took 17 minutes. The session
stopped in the timing ECO, and the build folder was kept.

Timing ECO
----------

The next session found every source newer than the results, since the
checkout had been laid anew, and the stock flow began synthesis again.
That run was stopped. From commit 8ea772a the Makefile counts the RTL by
content at the first stage and dates results of unchanged inputs anew in
their own order, and ``make signoff`` went on from the timing ECO. The ECO
read the routed database with its extraction and printed before any
change:

.. code-block:: text

   eco: before slow setup WNS -33.7 ps TNS -4696.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   eco: before fast setup WNS 196.4 ps TNS 0.0 ps, hold WNS -10.2 ps TNS -33.4 ps
   eco: before failing endpoints 369 setup, 13 hold; worst slew slack -27.8 ps; violations 46 slew, 0 cap
   eco: 43 port registers late, more than the ECO moves one by one

Its first try moved 11 late leaf buffers of the port registers and left
three, whose registers came 108 to 113 ps after the mean:

.. code-block:: text

   eco: clkbuf_leaf_266_clk_regs, port registers 45.4 to 46.0 ps, input 2.1 ps, now on clkbuf_2_2_0_clk_regs at -89.5 ps, 152.7 um away through a new repeater
   eco: clkbuf_leaf_279_clk_regs, port registers 112.8 to 113.0 ps, input 60.9 ps, no tree buffer within reach
   eco: clkbuf_leaf_281_clk_regs, port registers 108.1 to 108.2 ps, input 57.0 ps, no tree buffer within reach
   eco: clkbuf_leaf_278_clk_regs, port registers 107.9 to 107.9 ps, input 57.9 ps, no tree buffer within reach

The leaves were taken in no order, and each tree buffer took two at most.
Leaves whose registers lay 42 to 48 ps after the mean, within the 50 ps
limit, had filled the four second-level buffers that lie within reach of
the east edge. The ECO was stopped before its route. From commit 7fa347d
it takes the latest leaves first and three to a tree buffer:

.. code-block:: text

   eco: clkbuf_leaf_279_clk_regs, port registers 112.8 to 113.0 ps, input 60.9 ps, now on clkbuf_2_3_0_clk_regs at -85.6 ps, 221.8 um away through a new repeater
   eco: clkbuf_leaf_281_clk_regs, port registers 108.1 to 108.2 ps, input 57.0 ps, now on clkbuf_2_3_0_clk_regs at -85.6 ps, 190.3 um away through a new repeater
   eco: clkbuf_leaf_278_clk_regs, port registers 107.9 to 107.9 ps, input 57.9 ps, now on clkbuf_2_0_0_clk_regs at -91.1 ps, 218.1 um away through a new repeater
   eco: clkbuf_leaf_264_clk_regs, port registers 63.2 to 63.2 ps, input 17.4 ps, no tree buffer within reach
   eco: clkbuf_leaf_263_clk_regs, port registers 56.2 to 56.3 ps, input 11.9 ps, no tree buffer within reach
   eco: clkbuf_leaf_248_clk_regs, port registers 54.9 to 54.9 ps, input 10.9 ps, no tree buffer within reach
   eco: 15 leaf buffers moved on the clock tree, 11 repeaters added

Three leaves of 55 to 63 ps found no buffer within 250 um and are left to
the threshold ECO, which swaps the leaf and the buffers above it to SLVT.

``scripts/clock_skew_tolerance.tcl`` on the routed database and its
extraction (the base variant, before the ECOs) gave:

.. code-block:: text

   clock_skew_tolerance: SS axil_clk to clk setup slack 90.7 ps at scan_out[9]
   clock_skew_tolerance: SS axil_clk to clk hold slack 131.2 ps at u_regs/clear_counters$_SDFF_PP0_/D
   clock_skew_tolerance: SS clk to axil_clk setup slack 182.3 ps at u_control_reset_sync/stage[0]$_DFF_P_/SI
   clock_skew_tolerance: SS clk to axil_clk hold slack 24.4 ps at u_regs/s_axil_rdata[30]$_SDFFE_PP0P_/D
   clock_skew_tolerance: SS (SPEF) axil_clk may arrive 24.4 ps after clk and 131.2 ps before it
   clock_skew_tolerance: FF axil_clk to clk setup slack 251.2 ps at scan_out[9]
   clock_skew_tolerance: FF axil_clk to clk hold slack 36.2 ps at u_ingest/u_input/out_data[299]$_DFFE_PP_/D
   clock_skew_tolerance: FF clk to axil_clk setup slack 323.5 ps at u_control_reset_sync/stage[0]$_DFF_P_/SI
   clock_skew_tolerance: FF clk to axil_clk hold slack 17.5 ps at u_regs/s_axil_rdata[26]$_SDFFE_PP0P_/D
   clock_skew_tolerance: FF (SPEF) axil_clk may arrive 17.5 ps after clk and 36.2 ps before it

The ECO's repair then met setup and hold on its own timer:

.. code-block:: text

   eco: port registers after the moves, 34 more than 40 ps from the mean, worst 63.4 ps
   eco: after slow setup WNS 1.4 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps
   eco: after fast setup WNS 185.5 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: 344 cells added, 23 resized; 704 nets changed
   eco: wires of 259728 nets taken out

Its route of every net at 14 threads took 1 h 55 min (peak 47.4 GB, about
28 GB of it in compressed swap) and ended its twelve iterations with one
violation, a short on M2 between two nets of lane 0's PRESENT encoder:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93671.
   [INFO DRT-0199]   Number of violations = 10948.
   [INFO DRT-0199]   Number of violations = 6735.
   [INFO DRT-0199]   Number of violations = 290.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Short
        srcs: net:g_present\[0\].u_present/_0654_ net:g_present\[0\].u_present/_0659_
        bbox = (278.2750, 141.0840) - (278.3300, 141.1020) on Layer M2
   [INFO ANT-0002] Found 0 net violations.

No later stage routed those nets, so from commit 16e9b41 the buffer ECO
takes out the wires of every net in that route's violation report and
routes them with its own nets.

Threshold ECO
-------------

The threshold ECO read the timing ECO's routed database with its own
extraction. The timing ECO's timer had been 14.4 ps too kind at SS, which
the swaps recovered. One port register stayed over the 50 ps limit on its
timer:

.. code-block:: text

   eco_vt: before slow setup WNS -13.0 ps TNS -219.1 ps, hold WNS 2.0 ps TNS 0.0 ps
   eco_vt: before fast setup WNS 199.1 ps TNS 0.0 ps, hold WNS -9.0 ps TNS -168.0 ps
   eco_vt: 17 port registers more than 42 ps after the mean, the latest 85.2 ps
   eco_vt: 14 clock buffers of port registers more than 42 ps late swapped to SLVT
   eco_vt: 4 port registers more than 48 ps after the mean, the latest 69.0 ps
   eco_vt: 2 clock buffers of port registers more than 48 ps late swapped to SLVT
   eco_vt: 1 port registers more than 50 ps after the mean, the latest 53.7 ps
   eco_vt: after slow setup WNS 10.8 ps TNS 0.0 ps, hold WNS 16.2 ps TNS 0.0 ps
   eco_vt: after typ setup WNS 136.6 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   eco_vt: after fast setup WNS 203.2 ps TNS 0.0 ps, hold WNS 0.9 ps TNS 0.0 ps
   eco_vt: 403 cells swapped

Buffer ECO
----------

The buffer ECO placed seven buffers on data nets whose loads come near the
slew limit, found no clock pin over its 75 ps threshold, and took out the
wires of the seven changed nets and of the two nets of the short:

.. code-block:: text

   eco_wire: before slow setup WNS 11.0 ps, hold WNS 16.2 ps, 0 pins over the slew limit
   eco_wire: before fast setup WNS 203.4 ps, hold WNS 0.9 ps, 0 pins over the slew limit
   eco_wire: 7 buffers added, 7 new cells, wires of 7 nets taken out
   eco_wire: wires of 2 nets with violations of the last route taken out
   eco_wire: no access to g_length\[2\].u_length/slot\[4\]\[1\]$_DFFE_PP_/SE, routing g_length\[2\].u_length/net38109 again

Its route met two pins without an access point, routed each net again,
and then stopped at 586 violations from its fourth iteration to its last
(1 h 11 min in all, peak 47.5 GB):

.. code-block:: text

   eco_wire: no access to u_packer/stripe_queue/_646_/SE, routing net38752 again
   [INFO DRT-0199]   Number of violations = 1028.
   [INFO DRT-0199]   Number of violations = 733.
   [INFO DRT-0199]   Number of violations = 731.
   [INFO DRT-0199]   Number of violations = 586.
   ...
   [INFO DRT-0199]   Number of violations = 586.

The report holds 294 metal spacing violations, 172 shorts, 81 end-of-line
keep-outs and a few cut and via rules, 299 of them on M2, 87 on M6 and 85
on M1. The shorts that were read lie between the new buffers' nets and
their neighbours (for example ``g_lane\[2\].u_lane/u_child/net28287``,
whose 18 loads the ECO put behind a buffer, against ``_0451_``). Run 23's
buffer ECO routed seven such nets with no violation, so the cause is not
known yet. The seven buffers answer no slew miss (the timer shows none
before them), so the next try is the buffer ECO without them, with only
the short's two nets routed again. The database of this run is therefore
not a sign-off candidate.

``make signoff`` went on to the ``signoff`` command, the views and the own
checks on it. At the last commit the groups that had ended were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  grid         7 of 7 items passed, 323 s

About an hour later these had ended as well:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 374 s
   PASS  placement    4 of 4 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  macros       11 of 11 items passed, 1254 s
   PASS  crossings    2 of 2 items passed, 1263 s
   PASS  lvs          7 of 7 items passed, 1748 s
   PASS  drc          3 of 3 items passed, 1773 s
   FAIL  rtl          4 of 6 items passed, 1891 s
           fail registers: 9893 of 41878 registers' next states differ from the RTL: g_lane[0].u_lane.active, ...
           fail macros: 46 of 3848 macro inputs differ from the RTL: u_side_buffer.u_bank1_slice1.u_ram/raddr_in[4], ...
           note: 110 registers of the RTL have no partner: side_read_address[5], ...
           note: 79 registers of the final netlist have no partner: g_lane[0].u_lane.u_words._11214_, ...

``equiv`` proves the final netlist equal to the synthesized one, and the
gate-level bench passes 24 of 24, so the register comparison's failure
follows its pairing of registers that synthesis recoded, as on the routed
and tree databases of runs 12 to 15, and not a change of logic. Its points
were not read further. Then slack (36 of 36, setup and hold in both
modes at every corner), electrical (13 of 13), parasitics, corners and
power passed. The clock and routing groups had not ended, and the
session's end stops them. The routing group must fail on this database.
