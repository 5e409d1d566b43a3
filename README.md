# Marowijne-NCS

Marowijne-NCS is a nested column shredder for an ORC file writer. It takes
Arrow-layout nested list columns on a 256-bit AXI4-Stream, drops the children
of null parents at every level, and sends each level's ORC PRESENT and LENGTH
streams and the leaf DATA stream out as tagged 256-bit chunks, with AXI4-Lite
control at half the core clock. It is built in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C) as one flat block, `ncs`, with three level lanes and 20 SRAM
macros.

![routed database of run 15 after its timing ECO, signal wires on M2 to M7](runs/layout.png)

The design is **not signed off**. The RTL is frozen (see below). The whole
`signoff` run was last made on the database of run 14, the timing ECO of
run 12 ([runs/14_eco_reroute.rst](runs/14_eco_reroute.rst)), in both modes
at every corner. It gave `SIGNOFF OPEN` with 23 checks passed, so every
miss that it found stands in `signoff/pending`: routing, LVS, DRC, IR drop,
electrical rules and the gate-level bench pass, while setup and hold at the
core clock, port skew, clock slew, the comparison of the final netlist with
the RTL, the cell count and the short-block rate remain open.

Run 15 ([runs/15_new_build.rst](runs/15_new_build.rst)) is a new build from
the committed flow, routed clean, and its timing ECO, which `make signoff`
ran and which routed clean as well. On the flow's extraction, in a scratch
timing session that gave sign-off's own figures on run 14, the ECO took
setup at SS from -26.4 ps (287 endpoints) to -19.9 ps (26 endpoints) and
the latest port register from 80.5 to 57.0 ps, while hold at FF went from
-16.2 to -9.1 ps. `signoff` has not yet run on it. The register comparison
with the RTL still fails on the routed build and on its tree database,
although it passes on the placed database of the same build with its scan
chains stitched.

## Targets

Figures name their run in [runs/](runs/README.rst). RTL of commit 9f2b5d8;
run 11 was built with the flow of commit 975debe, run 12 with the flow of
commit 4de4d02, and run 14 is the ECO of commit 33b8846 on run 12's
database. All were judged by `signoff` 1.6d. Run 15 was built with the
flow of commit 36f71fe and its ECO is that of commit a019ef8; its figures
below come from the scratch timing session, not from `signoff`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | run 15's ECO, flow's extraction, scratch STA: setup -19.9 ps at SS, 26 endpoints, TNS -0.220 ns; hold met at SS (+7.3 ps), -9.1 ps at FF (41 endpoints); sign-off, extracted, run 14: setup -49.6 ps at SS, 32 endpoints, TNS -0.435 ns; hold -20.4 ps at SS, -29.1 ps at TT, -40.3 ps at FF (25 endpoints); run 12 before the ECO: setup -36.1 ps, 176 endpoints, hold -12.3 ps at FF: **open** | 15, 14 |
| register clock | 500 MHz | sign-off, extracted: `axil_clk` endpoints met, setup +206.0 ps at SS, hold +9.7 ps at FF | 11 |
| throughput | 1.0 input beat a cycle | 1.000 (workload), 1.000 (dense nulls), 0.771 on the short-block stripe of DR-14: **open** | 10, 11 |
| size | about 50,000 placed cells | 257,808 synthesized (236,228 logic cells against a bar of 150,000); 273,914 instances routed: **open** | 14 |
| macros | 18 after the rebank | 20 (8 x `fakeram7_64x256`, 12 x `fakeregfile_64x64`) | 11 |
| core shape | 1.4:1 at 53% | 1.400:1, 370.44 x 264.60 um; 53.60% on the final database (run 14: 53.65%) | 15 |
| SLVT share | at most 35% of cells | 17.03% on the final database (run 14: 18.33%) | 15 |
| read latency of the rebanked buffers | unchanged, one cycle | one cycle (`scripts/rebank_latency.sh`); read paths 482.0 to 727.9 ps of slack at SS (estimate, typical macro views) | 14 |
| bench runs | all pass | 16 of 16 on the RTL; 24 of 24 gate simulations on the synthesized and the final netlist | 14 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7%, 96.8%; 27 of 30 and 20 of 20 | 14 |
| equivalence | final netlist equal to the synthesized one | proved (6 of 6) | 14 |
| final netlist against the RTL | every register's next state | run 15 before its ECO: 9,897 registers differ, 104 RTL registers unpaired, the `choice_kind` differences gone; passes on the same build's placed database, chains stitched or not; run 14: 11,281 registers differ or are unmatched (run 12: 10,213), from one register that synthesis recodes and from registers that it merged (see Open items); **open** | 15, 14 |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, no signal shape on M8 or M9 | 12 |
| detailed route | no violation | the ECO's route of every net: no router violation after nine iterations; sign-off's routing check passes (run 11: 234 and 22 shorts) | 14 |
| DRC (the platform's deck) | nothing beyond a stock block's classes | pass | 14 |
| LVS (metal traced to the cells' pins) | no short or open | pass, no short (run 11 had 17) | 14 |
| scan | 16 chains, every flop | 16 chains, 41,876 flops, shift simulation of the final netlist passes | 15, 14 |
| unknowns after reset | none on control outputs | 0 after each reset (Icarus, final netlist) | 15, 14 |
| idle power | at most 15% of full load (standard cells) | 7.26%: 8.076 mW idle against 111.299 mW on the workload (TT, final netlist with the flow's SPEF) | 15 |
| static IR drop | 3% per rail | sign-off: VDD 2.61% (18.3 mV), VSS 2.36% (16.5 mV), fed at the M9 pins (run 11: VDD 3.11%) | 14 |
| clock tree | port skew 50 ps, clock slew 60 ps | run 15's ECO, scratch STA: port registers up to 57.0 ps from their mean at SS, 52 of 1,260 over (80.5 ps and 36 before the ECO), within 33.4 ps at FF; run 14, sign-off: port registers up to 111.2 ps from their mean at SS, 23 of 1,263 over (run 12: 109.5 ps, 12 over); three clock pins over the slew limit, the worst 191.6 ps at TT: **open** | 15, 14 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views` from run 15's ECO database, Liberty at SS and FF, each in a session of its own | 15 |

The two extra `fakeram7_64x256` are the compactor's leaf windows, added after
the second review of the plan (design review, DR-9).

## RTL freeze

The RTL is frozen at commit 9f2b5d8 (`rtl/` unchanged since). After global
placement its standard cells and taps take about 35,350 um2, and on the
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
lock,design,bench,goals,coverage,mutants`, the flow to global placement, `signoff run --early` on the
placed database and the floorplan rules. The flow alone:

    make synth         # Yosys, hierarchical, slow corner
    make place         # floorplan, grid, scan swap, placement
    make cts           # scan stitching, clock tree, macro clocks, repair
    make grt           # global route and its repair
    make route         # detailed routing at 12 threads
    make finish        # fill and GDS
    make eco           # timing ECO on the routed database (variant eco)
    make views         # hand-off views of the ECO database in build/views
    make report STAGE=4_1_cts   # slack at both corners, clock means, size
    make own_checks    # the project's own checks on the final database
    make floorplan_rules
    make picture       # placed and routed pictures
    make rebank_slack  # read-path slack of the rebanked macros

The whole sign-off, from a clean build to GDS and the timing ECO, the
hand-off views, the `signoff` command in both modes at every corner (with
`--record`) and the project's own checks:

    make signoff

It keeps every stage that is already built from the same inputs, so a
clean checkout runs all of them (about 12 hours on this machine's 15 cores)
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
- Setup and hold misses with extracted parasitics go to the timing ECO,
  `make eco` (`flow/eco.tcl`), which `make signoff` runs after
  `make finish` and whose database sign-off reads. Its incremental route
  stopped twice on run 12's database with DRT-1231, a pin without an access
  point, on flops that it had not touched (runs/13_timing_eco.rst), so the
  ECO takes out every signal wire and routes the whole block again on its
  guides (2 h 2 min on run 14, 1 h 58 min on run 15, both clean). That new
  route costs near-critical paths up to about 40 ps against the base's
  extraction, so the ECO repairs setup to a 35 ps margin. On run 15 its
  timer read +27.0 ps after repair, and the extraction of its route -19.9 ps
  (26 endpoints, from the core reset synchronizer, whose clock comes about
  120 ps after that of the lane 2 decoder registers that it reaches through
  the reset's buffers). Hold at FF went from +8.0 ps on its timer to
  -9.1 ps (41 endpoints).
- On run 14 the ECO moved two port registers 108 and 116 um onto one tree
  buffer, and that branch came late at sign-off (hold, port skew up to
  111.2 ps, clock slew 191.6 ps at TT), because a net whose pins it changes
  keeps its old SPEF entry and the new wire counts as nothing. Moves are now
  bounded to 30 um. On run 15, 46 port registers were late, more than the
  ECO moves one by one, so it moved 15 leaf buffers instead, 11 of them
  onto new repeaters. That took the latest
  port register from 80.5 to 57.0 ps at SS but left 52 registers between
  50 and 57 ps, against 36 before. The underlying cause is the tree: the
  east half's ungated port registers hang on leaf buffers whose input wire
  runs up to 120 um from one repeater in the west, and they need a branch of
  their own before the tree is built.
- The register comparison with the RTL (`rtl`) passes on the placed
  database of run 15, also with only its scan chains stitched, and fails on
  its routed database: 9,897 registers differ and 104 RTL registers have no
  partner. These are registers that synthesis merged with equal ones (the
  packer's read addresses, whose bits equal `read_stream`, and the lanes'
  `window_busy`), and they reach 46 macro inputs. The register names, the
  merged registers and the gates around them are the same in the placed
  and the tree databases. The `choice_kind` differences of runs 11 to 14
  are gone with `flow/synth_canonicalize.tcl`. The check also fails on the
  tree database, so the cause lies in the tree stage after the stitching
  (runs/15_new_build.rst).
- A level holds three blocks at most, so short blocks of one level that
  follow a full block closely stop the input. The design review's stripe
  (DR-14) runs at 0.771 beats a cycle in the bench's `rle` run, and the miss
  stands in `signoff/pending`.
- `make signoff` has not run from start to end as one command. Its
  stages together take about 12 hours (route 1 h 53 min, ECO about 2 h 40
  min, sign-off about 3 h), longer than one working session on this
  machine. It was started on run 15 after its route and finish, ran the
  ECO, and goes on from there.
- Three mutants survive, listed with their reasons in
  runs/05_bench_quality.rst.
