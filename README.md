# Marowijne-NCS

Marowijne-NCS is a nested column shredder for an ORC file writer. It takes
Arrow-layout nested list columns on a 256-bit AXI4-Stream, drops the children
of null parents at every level, and sends each level's ORC PRESENT and LENGTH
streams and the leaf DATA stream out as tagged 256-bit chunks, with AXI4-Lite
control at half the core clock. It is built in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C) as one flat block, `ncs`, with three level lanes and 20 SRAM
macros.

![routed database of run 12 before its timing ECO, signal wires on M2 to M7](runs/layout.png)

The design is **not signed off**. The RTL is frozen (see below). The whole
`signoff` run was last made on run 11 ([runs/11_full_pass.rst](runs/11_full_pass.rst)),
in both modes at every corner, and gave `SIGNOFF FAIL` with 18 checks
passed. Run 12 ([runs/12_clock_tree.rst](runs/12_clock_tree.rst)) rebuilt
the design from an empty build folder on a core sized for CI's floorplan
rule, with each macro on a clock buffer of its own, the port registers'
delay chains trimmed and a denser macro grid, and routed it with no router
violation. Sign-off has not yet judged run 12 or the timing ECO, and every
known miss stands in `signoff/pending` with its figure.

## Targets

Figures name their run in [runs/](runs/README.rst). RTL of commit 9f2b5d8;
run 11 was built with the flow of commit 975debe and judged by `signoff`
1.6d, run 12 with the flow of commit 4de4d02.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | sign-off, extracted, run 12 base database before the ECO: setup -36.1 ps at SS, 176 endpoints, TNS -1.68 ns; hold -1.7 ps at SS, -6.2 ps at TT, -12.3 ps at FF (179 endpoints); run 11: setup -31.4 ps, 506 endpoints: **open** | 11, 12 |
| register clock | 500 MHz | sign-off, extracted: `axil_clk` endpoints met, setup +206.0 ps at SS, hold +9.7 ps at FF | 11 |
| throughput | 1.0 input beat a cycle | 1.000 (workload), 1.000 (dense nulls), 0.771 on the short-block stripe of DR-14: **open** | 10, 11 |
| size | about 50,000 placed cells | 257,808 synthesized (236,228 logic cells against a bar of 150,000); 273,723 instances routed: **open** | 11 |
| macros | 18 after the rebank | 20 (8 x `fakeram7_64x256`, 12 x `fakeregfile_64x64`) | 11 |
| core shape | 1.4:1 at 53% | 1.400:1, 370.44 x 264.60 um; 51.6% placed, 53.61% on the final database | 12 |
| SLVT share | at most 35% of cells | 18.34% on the final database | 12 |
| read latency of the rebanked buffers | unchanged, one cycle | one cycle (`scripts/rebank_latency.sh`); read paths 487.4 to 783.8 ps of slack at SS (estimate, typical macro views) | 11 |
| bench runs | all pass | 16 of 16 on the RTL; 24 of 24 gate simulations on the synthesized and the final netlist | 11 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7%, 96.8%; 27 of 30 and 20 of 20 | 11 |
| equivalence | final netlist equal to the synthesized one | proved (6 of 6) | 11 |
| final netlist against the RTL | every register's next state | 311 of 42,222 registers differ, all from one register that synthesis recodes (see Open items); the fix takes effect at the next synthesis: **open** | 11 |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, no signal shape on M8 or M9 | 11 |
| detailed route | no violation | no router violation after eight iterations (run 12); sign-off's routing and LVS not yet run on it, run 11 had 234 and 17 shorts: **open** | 11, 12 |
| DRC (the platform's deck) | nothing beyond a stock block's classes | pass | 11 |
| scan | 16 chains, every flop | 16 chains, 41,876 flops, shift simulation of the final netlist passes | 11 |
| unknowns after reset | none on control outputs | 0 after each reset (Icarus, final netlist) | 11 |
| idle power | at most 15% of full load (standard cells) | 7.05%: 7.836 mW idle against 111.213 mW on the workload (TT, final netlist with the flow's SPEF) | 11 |
| static IR drop | 3% per rail | sign-off: VDD 3.11% (21.8 mV, at a data buffer macro), VSS within the limit (run 11); the denser macro grid of run 12 took the flow's own VDD figure from 3.86% to 3.43%, sign-off not yet run on it: **open** | 11, 12 |
| clock tree | port skew 50 ps, clock slew 60 ps | port registers up to 164.5 ps from their mean at SS; one clock pin at 142.4 ps slew at TT: **open** | 11 |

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
- Setup and hold misses with extracted parasitics (run 11: -31.4 ps at SS,
  -13.9 ps at FF) and the 137 slew misses go to the timing ECO, `make eco`
  (`flow/eco.tcl`), which `make signoff` now runs after `make finish` and
  whose database sign-off reads. On run 11's database, up to its
  incremental global route, the ECO's own timing with the extraction read
  cleared every setup, hold and slew violation. Its detailed route, fill
  and GDS have not been run yet, so no sign-off figure rests on it.
- The final netlist differs from the RTL in the next state of 311 registers
  (`rtl` in `signoff/pending`). Synthesis takes `choice_kind` of the LENGTH
  encoders for a state machine and recodes it one-hot, and the comparison
  pairs registers by name, so every register that reads it differs. A SAT
  comparison of the encoder with its synthesized module, registers free,
  showed the two equal in every state that the RTL can reach.
  `flow/synth_canonicalize.tcl` keeps the binary code from the next
  synthesis on. The 56 RTL registers without a partner are byte 15 of the
  side writer's partial words, which is never read.
- A level holds three blocks at most, so short blocks of one level that
  follow a full block closely stop the input. The design review's stripe
  (DR-14) runs at 0.771 beats a cycle in the bench's `rle` run, and the miss
  stands in `signoff/pending`.
- `make signoff` has not run from start to end as one command. Run 12 ran
  its build steps one at a time from an empty build folder (`make place`,
  `make grt`, `make route`, `make finish`); its timing ECO stopped before
  the incremental global route with a Tcl error that is not yet explained
  (runs/12_clock_tree.rst).
- From the next synthesis on, the netlist changes in the LENGTH encoders
  (the binary `choice_kind`), so run 12's database is older than the
  committed flow and the next `make` rebuilds it from synthesis.
- Three mutants survive, listed with their reasons in
  runs/05_bench_quality.rst.
