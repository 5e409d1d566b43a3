# Marowijne-NCS

Marowijne-NCS is a nested column shredder for an ORC file writer. It takes
Arrow-layout nested list columns on a 256-bit AXI4-Stream, drops the children
of null parents at every level, and sends each level's ORC PRESENT and LENGTH
streams and the leaf DATA stream out as tagged 256-bit chunks, with AXI4-Lite
control at half the core clock. It is built in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C) as one flat block, `ncs`, with three level lanes and 20 SRAM
macros.

![placement of the trial run](runs/placement.png)

The design is **not signed off**. It has reached detailed placement; the
clock tree, routing and the full `signoff` run are still to come.

## Targets

Figures come from commit d7f64af (RTL) with the flow of the commit that
records them. Runs are described in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | WNS -12.4 ps, TNS -12.4 ps after detailed placement, ideal clocks | 03 |
| register clock | 500 MHz | WNS +464 ps after detailed placement | 03 |
| throughput | 1.0 input beat a cycle | 1.000 (workload), 1.000 (dense nulls), judged by the goals | 06 |
| size | about 50,000 placed cells | 237,712 placed cells at the trial, 257,808 synthesized since run 06: **open** | 01, 03, 06 |
| macros | 18 after the rebank | 20 (8 x `fakeram7_64x256`, 12 x `fakeregfile_64x64`) | 03 |
| core shape | 1.4:1 at 53% | 1.400:1, 359.9 x 257.0 um, 53.4% at placement | 03 |
| SLVT share | at most 35% of cells | 18.4% at placement | 03 |
| bench runs | all pass | 11 of 11 pass, every stream byte for byte | 02 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7%, 96.8%; 27 of 30 and 20 of 20 | 05 |
| routing layers | signals M1 to M7, supply M8 and M9 | set in the flow; not yet routed | |
| setup and hold at SS and FF, IR drop, DRC, LVS, idle power | as the limits | not yet run | |

The two extra `fakeram7_64x256` are the compactor's leaf windows, added after
the second review of the plan (design review, DR-9).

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
    make floorplan_rules
    make picture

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
| `scripts/` | floorplan rules, layout picture |
| `signoff/` | configuration, locked limits, pending misses |
| `doc/` | specification, interface reference, design review |
| `runs/` | run table and records |

## Open items

Every known miss is in `signoff/pending` with its figure:

- Throughput misses one beat a cycle near stripe starts, because a level can
  start a block only when it is whole and decided by its parent, and the
  message queues between levels are too short to let a level run a block
  ahead (runs/02_throughput.rst).
- The design is about five times the planned cell count. The LENGTH encoders
  and the side writer were reduced; the lanes, compactor and 295-bit message
  paths were not (runs/01_first_synthesis.rst).
- Coverage (98.7% of lines, 96.8% of branches) and mutants (27 of 30, and
  20 of 20 in control logic) pass; three mutants survive, listed with their
  reasons in runs/05_bench_quality.rst.
- Clock tree, routing, scan stitching, power, IR drop, DRC and LVS have not
  been run.
