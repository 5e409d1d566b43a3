Repaired RTL: bench, synthesis and a new layout
===============================================

Runs: the bench at three and four lanes on the RTL of commit 657ab4d,
``signoff run signoff/ncs.toml --only lock,design,bench,goals,coverage,mutants
-j 4``, and ``make signoff`` from an empty build folder at that commit, with
8 threads for the stages. The build folder of run 23 was not on this
machine, so every stage runs again. The first ``make signoff`` (24a) had
50 ps of pin skew between ``clk`` and ``axil_clk`` in the functional SDC
and was stopped in the tree stage's hold repair. The second (24b, commit
7a0345d) has run 23's SDC and started again from the floorplan. It was
stopped with the session after global placement.

Why
---

Four faults of the frozen RTL were shown by new bench tests, each failing
on the RTL of commit 9f2b5d8:

.. code-block:: text

   four lanes, long_lengths:  BENCH FAIL: output stopped with 0 of 1 stripes complete; ... column 010 PRESENT after 0 bytes;
                              ... column 010 LENGTH after 0 bytes; ... column 011 DATA after 2560 bytes
   four lanes, long_present:  BENCH FAIL: input stalled for 20000 cycles after 249 beats; ... column 022 PRESENT after 0 bytes
   dense_nulls:               BENCH FAIL: literal PRESENT bytes: 1360 beats took 1555 cycles (0.874 a cycle), long runs took 1360
   registers:                 BENCH FAIL: STATUS reads 2 from a read accepted on cycle 12977, the end beat on cycle 12976
   resets:                    BENCH FAIL: write withdrawn at axil_rst_n: bvalid on edge 2 after the valids were first seen

``scripts/four_lanes.sh`` failed 9 of its 12 runs on that RTL and exited 1.

At four lanes a side-buffer region is 8 words, one chunk. The packer raised
a non-final chunk only once a ninth word was written, and the side writer
offered a taken stream again only with room for three words and wrote a
spilled end transfer only with two free, so the two waited on each other.
The writer now tells the packer when it holds bytes past the written
words, so a full region is taken as a chunk, and a spilled rest waits for
a free word of its own. The writer's offer also lapsed one cycle after a
stream went quiet, and a PRESENT encoder's literal group, which leaves every
eighth byte, lost a cycle at each group. The offer now stands while no
stream is valid. STATUS took stripe open from the input port and
discarding from the check stage three cycles later, and now takes both
from the check stage. The register port took a transfer on its ready
register alone, and now needs the valids on that edge.

Bench
-----

On commit 657ab4d with the new tests (and the bench's output sink widened
to the ten streams of a depth-4 stripe, whose eight slots had made every
depth-4 stripe of a four-lane build fail):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 541 s
           note: survivor 10 (all): rtl/ncs.v:101: '(|lane_enable_next) || leaf_enable_next || output_busy' stuck at 1, in the logic of output_enable
           note: survivor 20 (all): rtl/ncs_side_writer.v:219: 'fill != 4'd0' stuck at 0, in the logic of u_side_writer.busy
   OPEN  goals        2 of 3 items passed, 0 s
   figures: bench_beats_per_cycle=1 bench_dense_beats_per_cycle=1 bench_literal_beats_per_cycle=1 bench_short_blocks_beats_per_cycle=0.784
   four lanes: 12 runs, 0 failed (build 56 s, runs 8 s)

Coverage is 99.26% of lines and 99.17% of branches, and mutants 28 of 30
and 20 of 20, as on run 23's RTL with the same two survivors. The
short-block stripe of DR-14 went from 0.771 to 0.784 beats a cycle (626
stalled cycles against 674), because of the standing offer.

A scratch copy of the bench that printed every final chunk showed, at three
and at four lanes, that every stream ending on a chunk boundary (PRESENT of
128 bytes, LENGTH of 384, DATA of 256, 2,048 and 3,072) ends with a full
final chunk, and that no final chunk with ``tkeep`` zero follows a byte.

The specification's least stripe cost (13 cycles at depth 1 or 2 and 17
at depth 3) was measured on the RTL before the repair and again on this one,
with a scratch copy of the bench, runs of 40 back-to-back stripes of equal
length from the model's random columns, and both ready signals high:

.. code-block:: text

   depth 1 stripes of 12-12 beats (mean 12.0): 480 beats, 333 output cycles, 496 cycles, rate 0.968, 0.40 cycles lost a stripe
   depth 1 stripes of 13-13 beats (mean 13.0): 520 beats, 346 output cycles, 520 cycles, rate 1.000, 0.00 cycles lost a stripe
   depth 2 stripes of 12-12 beats (mean 12.0): 480 beats, 446 output cycles, 524 cycles, rate 0.916, 1.10 cycles lost a stripe
   depth 2 stripes of 13-13 beats (mean 13.0): 520 beats, 450 output cycles, 520 cycles, rate 1.000, 0.00 cycles lost a stripe
   depth 3 stripes of 16-16 beats (mean 16.0): 640 beats, 607 output cycles, 658 cycles, rate 0.973, 0.45 cycles lost a stripe
   depth 3 stripes of 17-17 beats (mean 17.0): 680 beats, 615 output cycles, 680 cycles, rate 1.000, 0.00 cycles lost a stripe

Constraints and run 24a
-----------------------

To give the top a stated tolerance for the skew between the ``clk`` and
``axil_clk`` pins, run 24a's functional SDC timed the paths between the
clocks with 50 ps of pin skew either way beside each clock's own
uncertainty (80 ps setup and 58 ps hold between the clocks). ``signoff run
--early`` passed with it (``sdc`` 21 of 21, ``constrained`` 19 of 19,
``exceptions`` 3 of 3), on a synthesis of the previous RTL and on run
24a's placed database. At the tree stage, setup repair ended at +0.1 ps,
but hold repair did not converge:

.. code-block:: text

   clock_balance: axil_clk 455.9 ps before clk
   clock_balance: 21 buffers, 22.2 ps each, axil_clk now -21.3 ps before clk
   [INFO RSZ-0046] Found 4830 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -128.156 | -28765.029 | u_ingest/u_input/spare_data[293]$_DFFE_PP_/D
        3480 |       0 |    4796 |            0 |    +0.7% | -66.626 | -818.810 | u_ingest/u_input/spare_data[293]$_DFFE_PP_/D
        3850 |       0 |    5152 |            0 |    +0.7% | -66.626 | -815.464 | u_ingest/u_input/spare_data[293]$_DFFE_PP_/D

The worst endpoint is the input skid buffer's copy of the column base,
which comes from the ``axil_clk`` register of CONFIG. For the last 370
iterations the repair added about a buffer an iteration with no change of
WNS or TNS, so the run was stopped after 1 h 11 min in the tree stage,
before it wrote a database. The path itself was not read, because the
stage had written nothing to read it from. The 58 ps of hold uncertainty
add 50 ps to these paths, and run 23, with 8 ps, closed hold at sign-off,
so the constraint was taken out again. The tolerated skew is now to be
measured from the final database's inter-clock slack (``make
skew_tolerance``), and it is likely small for hold from ``axil_clk`` to
``clk``.

Synthesis and placement of run 24a
----------------------------------

=========================== ================= =================
figure                      run 23 (9f2b5d8)  run 24 (657ab4d)
=========================== ================= =================
synthesized cells           259,000           259,640
logic cells (size check)    237,401           237,860
registers                                     43,097
placed cells, ``3_place``                     259,186
cells and taps, ``3_place`` about 35,350 um2  35,382 um2
=========================== ================= =================

Synthesis took 8 minutes, the floorplan 5 and placement 58 (global
placement 44). ``make report STAGE=3_place`` (ideal clocks, placement
parasitics):

.. code-block:: text

   stage_report: 3_place slow setup WNS -36.4 ps TNS -442.7 ps, hold WNS 23.8 ps TNS 0.0 ps
   stage_report: 3_place fast setup WNS 257.4 ps TNS 0.0 ps, hold WNS -18.1 ps TNS -142.6 ps
   stage_report: 3_place 259186 standard cells, 35382 um2, SLVT 18.1%

The worst setup paths are in lane 2's split lengths, logic that did not
change. The worst hold endpoints at FF are ``u_regs/command_copy``, the
command toggle's ``clk``-side copy, which now carries the 58 ps hold
uncertainty between the clocks. The floorplan rules passed on
``3_3_place_gp``, and so did ``signoff run --early`` on it (``placement``
2 of 2, ``sdc`` 21 of 21).

Run 24b and the SDC that it did not read
----------------------------------------

Run 24b was meant to run with the SDC of run 23. Its global placement
followed run 24a's iteration for iteration (the same overflow at every
printed step) and wrote ``3_3_place_gp`` after 53 minutes, on which the
floorplan rules passed:

.. code-block:: text

   pass utilization            51.7% of 98018 um2 core (53 +- 2)
   pass aspect_ratio           1.400:1, 370.44 x 264.60 um (1.4 +- 0.01)
   pass pin_sides              0 of 745 ports off their edge or layer
   floorplan rules: all passed

It was stopped with the session in the placement's design repair, and a
second ``make signoff`` went on from there. Its detailed placement gave
run 24a's figures to the tenth of a picosecond (``make report
STAGE=3_place``: setup -36.4 ps, TNS -442.7 ps, hold -18.1 ps at FF,
259,186 cells), and in the tree stage hold repair stalled again on the
same endpoint at the same slack:

.. code-block:: text

   [INFO RSZ-0046] Found 4830 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -128.156 | -28765.029 | u_ingest/u_input/spare_data[293]$_DFFE_PP_/D
        1750 |       0 |    3118 |            0 |    +0.4% | -66.626 | -984.540 | u_ingest/u_input/spare_data[293]$_DFFE_PP_/D

The stage SDC showed why. ``1_synth.sdc``, ``2_floorplan.sdc`` and
``3_place.sdc`` of run 24b still held the 58 ps hold and 80 ps setup
uncertainty between the clocks. The stock flow copies the flow SDC at
synthesis and writes ``1_synth.sdc`` from it, and every later stage reads
that copy. The functional SDC is sourced by the flow SDC, so its change
left the copy's date alone, and the Makefile's rule for hook inputs took
it as an input of the floorplan, which reads only the copy. Run 24b
therefore ran with run 24a's constraints, and the stall says nothing yet
about run 23's. The Makefile now counts the functional SDC from
``1_synth.odb`` and the flow SDC from synthesis. Run 24b was stopped after
1 h 9 min of the second ``make signoff``, in the tree stage.

The hold path was read on run 24b's placed database at FF. The column
base bit leaves ``u_regs/config_column[0]`` (``axil_clk``) through one
inverter and reaches the skid buffer's spare entry through the AO21 of
its load enable, whose other input carries the setup-critical enable net
(24 loads). So the hold delay can go only on the inverter's net of three
loads, and in its last 370 iterations run 24a's repair added none there.
The clock arrivals of that reading are not figures, because the placed
database has no tree.

Run 24c
-------

Run 24c is ``make signoff`` at the Makefile fix, from synthesis again
(the new rule discards every stage that was built before it), with
8 threads for the stages and 12 for the router. Its ``1_synth.sdc`` holds
the clocks' own uncertainty only (30 ps setup, 8 ps hold). Global
placement took 40 minutes and gave 51.7% again, and the floorplan rules
passed on it. With the SDC of run 23 the placer and the tree stage came out
as follows (``make report``, functional SDC, placement parasitics):

.. code-block:: text

   stage_report: 3_place slow setup WNS -45.1 ps TNS -685.2 ps, hold WNS 31.1 ps TNS 0.0 ps
   stage_report: 3_place fast setup WNS 252.9 ps TNS 0.0 ps, hold WNS -11.6 ps TNS -111.9 ps
   stage_report: 3_place 259341 standard cells, 35397 um2, SLVT 18.1%

   clock_balance: axil_clk 453.4 ps before clk
   clock_balance: 21 buffers, 21.9 ps each, axil_clk now -20.3 ps before clk
   [INFO RSZ-0046] Found 4247 endpoints with hold violations.
       final |       0 |    6402 |            0 |    +0.9% |  10.000 |   0.000 | g_length[1].u_length/header_prefix[51]$_SDFFCE_PN0P_/SI
   [INFO RSZ-0032] Inserted 6402 hold buffers.
   slvt_limit: 47092 of 262603 cells SLVT (17.9%), 47092 before, limit 35%

   stage_report: 4_1_cts slow setup WNS 0.0 ps TNS 0.0 ps, hold WNS 14.1 ps TNS 0.0 ps
   stage_report: 4_1_cts fast setup WNS 196.6 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps
   stage_report: 4_1_cts mean arrival clk 597.5 ps slow, 353.6 ps fast
   stage_report: 4_1_cts mean arrival axil_clk 628.7 ps slow, 364.5 ps fast
   stage_report: 4_1_cts 275143 standard cells, 37343 um2, SLVT 17.1%

Hold repair ran for 28 minutes and met its 10 ps margin, with two hold
buffers on the column base's net among them. The worst hold endpoints at
FF are now the side buffer's write data (+8.3 ps). The tree stage took 55
minutes.

The global-route stage took 55 minutes (pin access 24) and ended without
overflow, and its repair left setup and hold met (``make report STAGE=5_1_grt``,
global-route parasitics):

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             2111601       1081476           51.22%             0 /  0 /  0
   M3             2950832       1062373           36.00%             0 /  0 /  0
   Total         13051435       3469117           26.58%             0 /  0 /  0
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   stage_report: 5_1_grt slow setup WNS 0.1 ps TNS 0.0 ps, hold WNS 18.9 ps TNS 0.0 ps
   stage_report: 5_1_grt fast setup WNS 187.0 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps
   stage_report: 5_1_grt 275211 standard cells, 37355 um2, SLVT 17.2%

``scripts/clock_skew_tolerance.tcl`` on the tree stage's database, with
placement parasitics (not the final figure, which comes from the final
database and its SPEF), gave:

.. code-block:: text

   clock_skew_tolerance: SS (placement estimate) axil_clk may arrive 46.9 ps after clk and 93.7 ps before it
   clock_skew_tolerance: FF axil_clk to clk hold slack 15.6 ps at u_ingest/u_input/spare_data[299]$_DFFE_PP_/D
   clock_skew_tolerance: FF clk to axil_clk hold slack 37.2 ps at u_regs/s_axil_rdata[26]$_SDFFE_PP0P_/D
   clock_skew_tolerance: FF (placement estimate) axil_clk may arrive 37.2 ps after clk and 15.6 ps before it

Its first run gave -71.5 ps for the first hold figure, because its
estimate gave the clock nets the signal layers' wire model, and the tree
of ``clk``, about eight levels deep, came 200 ps later than in the flow.
The script now estimates clock nets on M5, as the flow does.
``runs/placement.png`` is run 24c's placed database, instances coloured by
module.

Run 24d
-------

Run 24c's build folder did not survive the stop, so run 24d is ``make
signoff`` from synthesis again, at commit ce0e5cb (the same RTL, flow and
SDC), with the same thread counts. Every stage up to the global route
repeated run 24c exactly: the same 6,402 hold buffers in the tree stage,
and setup +0.12 ps and hold +0.73 ps in the global-route stage's own
report. On this machine the stages took less time:

=========================== ============ ============
stage                       run 24c      run 24d
=========================== ============ ============
synthesis                   8 min        5 min
floorplan                   5 min        3 min
global placement            40 min       28 min
placement, all steps        58 min       36 min
tree stage                  55 min       34 min
global route                55 min       26 min
synthesis to global route   2 h 56 min   1 h 46 min
=========================== ============ ============

Detailed routing at 12 threads took 2 h 41 min, with a peak of 48.7 GB,
part of it in compressed swap. It ended without a violation or an antenna
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 91523.
   [INFO DRT-0199]   Number of violations = 10713.
   [INFO DRT-0199]   Number of violations = 6784.
   [INFO DRT-0199]   Number of violations = 242.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 52613 um^2 54% utilization.

The final stage (fill, extraction, GDS) took 17 minutes. The timing ECO
then read the routed database with its extraction and the flow SDC, and
printed before any change:

.. code-block:: text

   eco: before slow setup WNS -51.6 ps TNS -1786.2 ps, hold WNS -11.2 ps TNS -22.1 ps
   eco: before fast setup WNS 185.4 ps TNS 0.0 ps, hold WNS -17.5 ps TNS -301.2 ps
   eco: before failing endpoints 183 setup, 71 hold; worst slew slack -82.6 ps; violations 98 slew, 0 cap
   eco: 45 port registers late, more than the ECO moves one by one
   eco: 20 leaf buffers moved on the clock tree, 18 repeaters added
   eco: port registers after the moves, 28 more than 40 ps from the mean, worst 73.5 ps

So the routed database misses setup by 51.6 ps at SS and hold by 17.5 ps at
FF, and 45 port registers lie more than 40 ps after the mean, as on the
frozen RTL's routed databases before their ECOs (runs 12 and 15). The ECO
chain is therefore needed on this layout as well.
``scripts/clock_skew_tolerance.tcl`` on the routed database and its
extraction (``NCS_DB`` and ``NCS_SPEF`` of the base variant, before the
ECOs) gave:

.. code-block:: text

   clock_skew_tolerance: SS axil_clk to clk setup slack 53.3 ps at scan_out[9]
   clock_skew_tolerance: SS axil_clk to clk hold slack 121.0 ps at u_ingest/u_input/spare_data[303]$_DFFE_PP_/D
   clock_skew_tolerance: SS clk to axil_clk setup slack 210.2 ps at u_regs/config_depth[1]$_SDFFE_PP1P_/SI
   clock_skew_tolerance: SS clk to axil_clk hold slack 24.9 ps at u_regs/s_axil_rdata[30]$_SDFFE_PP0P_/D
   clock_skew_tolerance: SS (SPEF) axil_clk may arrive 24.9 ps after clk and 121.0 ps before it
   clock_skew_tolerance: FF axil_clk to clk setup slack 217.5 ps at scan_out[9]
   clock_skew_tolerance: FF axil_clk to clk hold slack 34.0 ps at u_regs/command_copy[0]$_DFF_P_/D
   clock_skew_tolerance: FF clk to axil_clk setup slack 346.1 ps at u_regs/config_depth[1]$_SDFFE_PP1P_/SI
   clock_skew_tolerance: FF clk to axil_clk hold slack 21.0 ps at u_regs/s_axil_rdata[26]$_SDFFE_PP0P_/D
   clock_skew_tolerance: FF (SPEF) axil_clk may arrive 21.0 ps after clk and 34.0 ps before it

These are figures of the routed database before the ECOs, whose clock
moves and hold buffers change them. ``runs/layout.png`` is this routed
database (``scripts/layout_picture.tcl`` with ``NCS_DB`` set to the base
variant's ``6_final.odb`` and ``NCS_VIEW=routed``).

The ECO's repair, before its route, printed:

.. code-block:: text

   eco: after slow setup WNS 10.2 ps TNS 0.0 ps, hold WNS 22.3 ps TNS 0.0 ps
   eco: after fast setup WNS 183.4 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: after failing endpoints 0 setup, 0 hold; worst slew slack 16.7 ps; violations 0 slew, 0 cap
   eco: 739 cells added, 35 resized; 1460 nets changed
   eco: wires of 261156 nets taken out

These figures are the ECO's own timer, with the changed nets on placement
estimates. Its 35 ps setup margin was not reached (RSZ-0062), so the new
route of every net may take part of the 10.2 ps.

Run 24d's timing ECO route
--------------------------

The stop ended the timing ECO in its route, as expected. The build folder
was kept, so a second ``make signoff`` kept every stage up to the final
stage and ran the timing ECO again. Its repair printed the same lines as
the first, to the tenth of a picosecond and the cell. Its route of every
net, at 12 threads, took about 3 h 10 min with pin access, and reached no
violation in its seventh iteration (92,061 and 10,718 violations after the
first two), with no antenna violation. The flow's final report and GDS of
the ECO database ran, and the threshold ECO had started when the machine
was shut down. The build folder was lost with it, so no timing of the
routed ECO database was read.

Before the threshold ECO began, ``flow/eco_wire.tcl`` was changed to skip
the detailed router and the antenna repair when it adds no cell (commit
41560fb), since the router took 1 h 03 min in run 23's buffer ECO for
its 14 nets, most of it in passes over the whole design.

A scratch bench probe of random validity at every level (depths 1 to 3,
null share 0.5, lists of 12 to 20 leaves) lost no cycle on either RTL, the
frozen one included, so it does not show the lost-cycle fault and was not
added to the bench. The LENGTH encoders' transfers were read in the RTL and
not driven on their own with gaps.
