# Marowijne-NCS

Marowijne-NCS is a nested column shredder for an ORC file writer. It takes
Arrow-layout nested list columns on a 256-bit AXI4-Stream, drops the children
of null parents at every level, and sends each level's ORC PRESENT and LENGTH
streams and the leaf DATA stream out as tagged 256-bit chunks, with AXI4-Lite
control at half the core clock. It is built in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C) as one flat block, `ncs`, with three level lanes and 20 SRAM
macros.

![routed database of run 24d (RTL of commit 657ab4d) before the ECOs, signal wires on M2 to M7](runs/layout.png)

The design is **not signed off**. The current RTL (commit 6eefcde) mends
five faults of the RTL frozen at commit 9f2b5d8: a PRESENT or LENGTH stream
over one chunk stopped the output at four lanes, literal PRESENT bytes held
the input to 0.874 beats a cycle, a PRESENT encoder stopped while its
transfer waited for the side writer's offer (0.86 beats a cycle on long
stretches of empty lists with random nulls), STATUS could read discarding
without stripe open, and the register port answered a transfer withdrawn as
`axil_rst_n` fell. Each has a bench test that fails before its mend. The
layout of the RTL before the last mend (run 24) routed with no violation
and needed the ECO chain, as the frozen RTL's did. The current RTL is laid
out by run 25 ([runs/25_present_wait.rst](runs/25_present_wait.rst)), with
the same flow and outline, and routes with no violation. On the threshold
ECO's timer, with the routed extraction, its ECO database meets setup by
10.8 ps at SS and hold by 0.9 ps at FF, and one port register lies 53.7 ps
after the mean, against 50 ps. The buffer ECO's route of its seven new
buffers' nets and the timing ECO's one short stopped at 586 violations, so
that database is not a sign-off candidate. Run 26 repeated the buffer ECO
with a new session for each retry and an SLVT clock buffer for the late
port register, and the session ended in its route, with the build folder
lost ([runs/26_wire_retry.rst](runs/26_wire_retry.rst)). Run 27
rebuilt from an empty build folder on a slower machine and repeated run
25's figures exactly up to the global route, and its build folder was lost
in the detailed route ([runs/27_rebuild.rst](runs/27_rebuild.rst)). Run 28
rebuilds from an empty build folder at run 25's speed
([runs/28_second_rebuild.rst](runs/28_second_rebuild.rst)). It routes
with no violation, and its timing ECO repeats run 25's figures and its
route's counts down to the one short that the buffer ECO routes again. The
threshold ECO, the buffer ECO and sign-off had not run when this was
written. The last layout
that finished and passed sign-off is therefore run 23, of the frozen RTL
(commit 9f2b5d8), and the current RTL is neither laid out to the end nor
signed off.

The figures below that name run 23 are from `make signoff` on the RTL of
commit 9f2b5d8, in both modes at every corner, and do not describe the
current RTL. On that RTL every timing, clock and electrical item passed
(setup +9.9 ps at SS, hold +2.4 ps at FF, port registers within 49.2 ps of
their mean), and so did LVS, DRC, routing, the grid, IR drop, power,
placement, crossings, equivalence, the register comparison, the gate-level
bench, coverage, mutants and the project's own checks. Two misses stand in
`signoff/pending`: the cell count and the short-block rate.

After the timing ECO (`make eco`), the threshold ECO (`make eco_vt`,
`flow/eco_vt.tcl`) changes cells only to their SLVT, LVT or RVT twins on
the data path, which have the same layout, so no wire moves and the
timer's figures hold at sign-off. The buffer ECO (`make eco_wire`,
`flow/eco_wire.tcl`) then buffers the nets whose loads come near the slew
limit and the one far clock pin, and routes only the new nets (none when
it adds no cell). The last three steps of `make signoff` (the `signoff`
command, the hand-off views and the own checks) read only the final
database and run side by side.

## Targets

Figures name their run in [runs/](runs/README.rst). Runs 11 to 23 are of
the RTL of commit 9f2b5d8 and are described in their records. Run 24 is the
RTL of commit 657ab4d and its layout. Run 25 is the RTL of commit 6eefcde:
its bench, coverage and mutants, and its layout. Run 20 is the threshold ECO
of commit 2e550a8 and its sign-off. Run 23 is `make signoff` at commit
6960402: the timing ECO of run 15, the threshold ECO of run 21, the buffer
ECO, the sign-off by `signoff` 1.6d and the own checks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | sign-off of the buffer ECO: setup +9.9 ps at SS, +137.3 ps at TT, +186.3 ps at FF; hold +18.2 ps at SS, +9.2 ps at TT, +2.4 ps at FF; both modes: met (run 20: setup +8.7 ps, hold +2.4 ps at FF; run 16: setup -19.9 ps, hold -9.1 ps at FF) | 23 |
| register clock | 500 MHz | sign-off, extracted: `axil_clk` endpoints met, setup +206.0 ps at SS, hold +9.7 ps at FF; the skew between the pins that the block tolerates (`make skew_tolerance`) is not yet measured on the current RTL's final database; on run 25's routed database before the ECOs `axil_clk` may come 17.5 ps after `clk` and 36.2 ps before it (FF, extracted) | 11, 25 |
| throughput | 1.0 input beat a cycle | 1.000 (workload), 1.000 (dense nulls), 1.000 (literal PRESENT bytes), 1.000 (empty lists with random nulls), 0.833 on the short-block stripe of DR-14 and 0.829 with four lanes (`scripts/four_lanes.sh`), both for the case's leaf validity (10% nulls from its seed): **open** | 25 |
| size | about 50,000 placed cells | 259,732 synthesized (run 25); 237,860 logic cells against a bar of 150,000 (run 24): **open**; run 23: 262,418 cells in the final database | 24, 25 |
| macros | 18 after the rebank | 20 (8 x `fakeram7_64x256`, 12 x `fakeregfile_64x64`) | 11 |
| core shape | 1.4:1 at 53% | 1.400:1, 370.44 x 264.60 um; 53.60% on the final database | 23 |
| SLVT share | at most 35% of cells | 17.05% on the final database (run 20: 17.02%) | 23 |
| read latency of the rebanked buffers | unchanged, one cycle | one cycle (`scripts/rebank_latency.sh`); read paths 516.7 to 728.7 ps of slack at SS on the final database (estimate, typical macro views) | 23 |
| bench runs | all pass | 16 of 16 on the RTL, and 12 of 12 at four lanes (`scripts/four_lanes.sh`); run 23: 24 of 24 gate simulations on the synthesized and the final netlist of the frozen RTL | 25 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.3% of lines, 99.2% of branches; 28 of 30 and 20 of 20 | 25 |
| equivalence | final netlist equal to the synthesized one | proved (6 of 6) | 23 |
| final netlist against the RTL | every register's next state | pass on the buffer ECO's database (41,956 of 42,222 next states proved, 266 compare points on 20,000 random cycles, 3,848 macro inputs); it had failed on the routed and tree databases of runs 12 to 15 without a change of logic (see Open items) | 23 |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, no signal shape on M8 or M9 (own floorplan rules and sign-off's routing check) | 23 |
| detailed route | no violation | the buffer ECO's route of its 14 nets: no router violation, no antenna violation; sign-off's routing check passes (0 opens, 0 shorts) | 23 |
| DRC (the platform's deck) | nothing beyond a stock block's classes | pass (the deck ran on 206 of 1,026 windows) | 23 |
| LVS (metal traced to the cells' pins) | no short or open | pass, no short or open (run 11 had 17 shorts) | 23 |
| scan | 16 chains, every flop | 16 chains, 41,876 flops, shift simulation of the final netlist passes | 23 |
| unknowns after reset | none on control outputs | 0 after each reset (Icarus, final netlist) | 23 |
| idle power | at most 15% of full load (standard cells) | 7.28%: 8.107 mW idle against 111.335 mW on the workload (TT, final netlist with the flow's SPEF); sign-off's total on the workload 217.2 mW | 23 |
| static IR drop | 3% per rail | sign-off: VDD 2.60% (18.2 mV), VSS 2.36%, fed at the M9 pins (run 11: VDD 3.11%) | 23 |
| clock tree | port skew 50 ps, clock slew 60 ps | sign-off of the buffer ECO: port registers within 49.2 ps of their mean at SS (39.4 ps at TT, 34.1 ps at FF), none over; `axil_clk` 4.8 ps; worst clock pin 46.0 ps at TT: met (run 20: 68.3 ps, 253 of 1,261 over; 88.5 ps at TT) | 23 |
| data slew | Liberty's limit (320 ps) | no pin over at any corner, worst 311.4 ps at SS (run 20: 4 pins over at TT and 20 at FF, 337.8 ps) | 23 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views` from the buffer ECO's database of run 23, Liberty at SS and FF, each in a session of its own; that SDC was the flow's, and `make views` now writes each mode's SDC at SS and FF, which has run only on run 28's routed database before the ECOs | 23, 28 |

The two extra `fakeram7_64x256` are the compactor's leaf windows, added after
the second review of the plan (design review, DR-9).

## RTL freeze

The RTL was frozen at commit 9f2b5d8 and changed since only at commits
6bf171a, 657ab4d and 6eefcde, for the five faults above, each shown by a
bench test that fails on the frozen RTL. After global
placement the frozen RTL's standard cells and taps take about 35,350 um2, and on the
routed database of run 11 they took 37,306 um2. The floorplan rules hold the
placed database to 53 +- 2% in CI, and `utilization` holds the final one to
52 to 54%. Run 11's core, sized from the routed area, left the placed
database at 50.8%, so from run 12 on the core is sized for 36,700 um2, which
lies between the two: a core of 370.44 x 264.60 um (98,018 um2) and a die of
374.76 x 268.92 um (100,781 um2). This outline joins the limits. Later RTL changes need a reason from a report, a review or a
failing test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and `xvfb-run` for the layout picture.

## Use

The test command, which CI runs on every landing:

    make test

It runs the model's tests, `signoff run signoff/ncs.toml --only
lock,design,bench,goals,coverage,mutants` beside the flow to global
placement, then `signoff run --early` on the placed database, the
floorplan rules, and the bench at four lanes (`scripts/four_lanes.sh`,
Verilator on a build copy of the RTL with the top's `LANES` set to 4,
since the sign-off bench runs the design at its default of three). CI's
last run of it took 1,769 s from an empty checkout, so it misses the
20-minute aim. Synthesis alone takes about 10
minutes and the flow to global placement most of the rest. The flow alone:

    make synth         # Yosys, hierarchical, slow corner
    make place         # floorplan, grid, scan swap, placement
    make cts           # scan stitching, clock tree, macro clocks, repair
    make grt           # global route and its repair
    make route         # detailed routing at 12 threads
    make finish        # fill and GDS
    make eco           # timing ECO on the routed database at 14 threads
                       # (variant eco, or ECO_VARIANT=name for a trial)
    make eco_vt        # threshold ECO on the timing ECO's database
                       # (variant vt), no wire moves
    make eco_wire      # buffers and an incremental route on the
                       # threshold ECO's database (variant wire)
    make views         # hand-off views of the final database in build/views
    make report STAGE=4_1_cts   # slack at both corners, clock means, size
    make own_checks    # the project's own checks on the final database
    make floorplan_rules
    make picture       # placed and routed pictures
    make rebank_slack  # read-path slack of the rebanked macros
    make skew_tolerance  # clk to axil_clk pin skew that the final database tolerates

The whole sign-off, from a clean build to GDS, the timing ECO, the
threshold ECO and the buffer ECO, the hand-off views, the `signoff` command in both modes at every corner (with
`--record`) and the project's own checks:

    make signoff

It keeps every stage that is already built from the same inputs, so a
clean checkout runs all of them (about 12 hours on 15 cores, and twice that
on the slower machine of run 27)
and a stopped run goes on from its last finished stage.

`build/` holds every result and may be a link to a cache folder. Vectors
for the bench come from `python3 model/gen_vectors.py` (committed, and
checked for staleness by the model's tests).

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file, top `ncs` |
| `tb/` | self-checking testbench, vectors, behavioural models of the two macros and of the clock-gate cell |
| `model/` | reference encoder and decoder, vector generator, tests |
| `tests/cases/` | the bench's cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own checks (utilization, SLVT share, floorplan rules, scan chains, unknowns after reset, idle power, rebank latency), stage report, layout picture |
| `signoff/` | configuration, locked limits, pending misses |
| `doc/` | specification, interface reference, integration notes, rebank map, design review |
| `runs/` | run table and records |

## Open items

Every known miss that `signoff` judges is in `signoff/pending` with its
figure. Beside it:

- The design is about five times the planned cell count (257,808 cells
  against about 50,000 and a bar of 150,000), with 43,089 flops at
  synthesis. The LENGTH encoders, the lanes and the compactor hold most of
  them (runs/01_first_synthesis.rst).
- Detailed routing needs about 60 GB, more than the machine's 48 GB, and
  runs with compressed swap in memory in front of a swap file, neither of
  which is part of the repository. With twelve iterations allowed, the
  route of run 12 reached no violation in its eighth, in 2 h 29 min.
- The timing ECO (`make eco`, `flow/eco.tcl`) repairs on the routed
  database and routes every net again on its guides (about two hours),
  since its incremental route stopped with DRT-1231, a pin without an
  access point, on flops that it had not touched (runs 13 and 19). That
  new route moves near-critical paths by up to about 50 ps against the
  ECO's timer (runs 14 to 18). The misses that it leaves go to the
  threshold ECO (`make eco_vt`), which moves no wire. Its timer loads the
  three corners in one session, and there it shows no slew miss of the
  typical and fast corners and printed a setup WNS of -1097.9 ps on run 21
  that no endpoint carries; the sessions with one corner, which match
  sign-off, are the reference.
- The buffer ECO (`make eco_wire`) routes only the nets of its seven new
  cells. It met no DRT-1231 on runs 22 and 23, but an incremental route of
  some thousand nets did (run 19), so it is kept to a few nets.
- The port skew meets its limit by 0.8 ps at SS (49.2 ps, on the clock
  pin of `lane_enable[2]`, which the buffer ECO buffered halfway for its
  slew).
- On run 14 the ECO moved two port registers 108 and 116 um onto one tree
  buffer, and that branch came late at sign-off (hold, port skew up to
  111.2 ps, clock slew 191.6 ps at TT), because a net whose pins it changes
  keeps its old SPEF entry and the new wire counts as nothing. Moves are now
  bounded to 30 um. On run 15, 46 port registers were late, more than the
  ECO moves one by one, so it moved 15 leaf buffers instead, 11 of them
  onto new repeaters. That took the latest ingest register from 80.5 to
  57.0 ps at SS but left 52 registers between 50 and 57 ps, against 36
  before, and sign-off found the reset synchronizer's first stage at
  67.1 ps, since the ECO did not count it as a port register (run 16). The
  underlying cause is the tree: the
  east half's ungated port registers hang on leaf buffers whose input wire
  runs up to 120 um from one repeater in the west, and they need a branch of
  their own before the tree is built. Until then the threshold ECO swaps
  the leaf and parent buffers of late port registers to SLVT, which left
  none over 50 ps at sign-off (run 23).
- The register comparison with the RTL (`rtl`) passes on the ECO
  databases of runs 16, 20 and 23, but it failed on the routed and tree
  databases of runs 12 to 15. On run 15's tree stage it passed after every
  hook up to `port_clock.tcl` and failed after the timing repair, although
  the netlists before and after that repair differ only in buffers, and
  the one without any buffer failed as well (runs/16_signoff.rst). Its
  verdict therefore follows something other than the logic, most likely
  how it pairs the registers that synthesis recoded or merged, and a later
  database may fail it again with the same logic. `equiv` proves the final
  netlist equal to the synthesized one. Run 25's database fails it again
  (9,893 of 41,878 next states, 110 RTL registers without a partner) while
  `equiv` and the gate-level bench pass.
- A level holds three blocks at most, so short blocks of one level that
  follow a long block closely stop the input. The design review's stripe
  (DR-14) runs at 0.833 beats a cycle in the bench's `rle` run, and at
  0.829 in the four-lane build's, and the miss stands in `signoff/pending`.
  Both figures are for the case's leaf validity. At four lanes a
  side-buffer region holds one chunk, so the leaf PRESENT stream sets when
  the side writer and the packer meet, and another leaf validity can give
  another figure.
- The specification (Throughput) bounds what a stripe end costs the input
  at depth 1. The bound follows from the compactor's end sequence, which
  waits for the packer to take the previous stripe's end record, and no
  bench run checks it.
- `make signoff` has not run from a clean checkout to its end as one
  command. On the machine of run 25 its stages take about 11 hours
  (synthesis to global route 1 h 34 min, detailed routing 2 h 10 min, the
  final stage 17 min, the timing ECO about 3 h 30 min, the threshold ECO
  about 30 min, the buffer ECO, and the `signoff` command about 3 hours
  beside the views and own checks), and run 27's machine took twice as
  long for each stage. That is longer than one working session, so a run
  goes on from its last finished stage in the next session when the build
  folder is kept, and begins again when it is not (runs 24d, 26 and 27).
- The skew between the `clk` and `axil_clk` pins that the block tolerates
  is taken from the inter-clock slack of the final database, and the
  current RTL has none yet. On run 25's routed database before the ECOs,
  extracted, `axil_clk` may come 17.5 ps after `clk` and 36.2 ps before it
  at FF, and 24.4 ps and 131.2 ps at SS. The window is small at FF in
  both directions. With 50 ps of pin skew in the constraints, the tree
  stage's hold repair of runs 24a and 24b stalled at -66.6 ps on the
  column base's path into the input skid buffer, so that constraint was
  taken out again.
- The four-lane bench (`scripts/four_lanes.sh`) sends no depth-4 stripe with
  data, because the reference model and the vectors are built for three
  lanes. Only the `registers` run's empty stripes reach depth 4 there.
  `control_reset` and `resets` are left out at four lanes, as their vectors
  take the three-lane CONFIG reset depth.
- Weaknesses of the new tests. The literal-PRESENT and empty-list rates are
  each bounded by stripes of the same shape with long validity runs in the
  same run, so a loss under one cycle a stripe passes the bench (the
  sign-off goals of one beat a cycle still judge it). The empty-list case
  is at depth 1 only, so it drives lane 0's PRESENT encoder and no deeper
  one, and a loss shows only after a few stripes, once the windows are
  full. LENGTH transfers that come with gaps are driven only beside the
  PRESENT stream in that case, and the scratch probe of run 25 found no
  loss of their own. The STATUS sweep covers the end of a discarded stripe
  and not the first beats of a stripe that follows at once. A ready pulse
  with the valids low at `axil_rst_n` is not judged, since AXI allows it.
- Two mutants survive: the output clock gate's enable held on, and the
  side writer's `busy` term held off (runs/05_bench_quality.rst). A
  recorder of every output port, every cycle, in all twelve bench runs from
  zero and all-ones starts, showed no difference for the second, and for
  the first only `m_axis_tdest` and `m_axis_tlast` clearing one edge
  earlier while `m_axis_tvalid` is low during a core reset, which the
  specification leaves free. The bench may not reach inside the design,
  so neither has a test. The third survivor of run 05, the LENGTH
  encoder's bit 23, is caught by the wide LENGTH stripes of the `rle` run.
