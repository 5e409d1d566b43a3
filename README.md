# Marowijne-NCS

Marowijne-NCS is a nested column shredder for an ORC file writer. It takes
Arrow-layout nested list columns on a 256-bit AXI4-Stream, drops the children
of null parents at every level, and sends each level's ORC PRESENT and LENGTH
streams and the leaf DATA stream out as tagged 256-bit chunks, with AXI4-Lite
control at half the core clock. It is built in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C) as one flat block, `ncs`, with three level lanes and 20 SRAM
macros.

![placed database, instances coloured by module](runs/placement.png)

The design is **not signed off**. The RTL is frozen (see below). The full
design has been placed, its clock tree built and repaired, and globally
routed with repair and no overflow. Detailed routing needs more memory than
the machine's 48 GB (runs/09_routing.rst), and the GDS and the layout checks
of `signoff` have not been reached yet.

## Targets

Figures name their run in [runs/](runs/README.rst). RTL of commit 9f2b5d8,
flow of the commit that records the run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | global route, functional SDC, global-route wires: setup -37.1 ps at SS, hold -1.0 ps at FF; the worst paths' input budget counted from a reference pin 77 ps after the mean arrival | 09 |
| register clock | 500 MHz | met after detailed placement | 08 |
| throughput | 1.0 input beat a cycle | 1.000 (workload), 1.000 (dense nulls), 0.771 on the short-block stripe of DR-14: **open** | 10 |
| size | about 50,000 placed cells | 257,808 synthesized, 257,316 placed with taps: **open** | 06, 08 |
| macros | 18 after the rebank | 20 (8 x `fakeram7_64x256`, 12 x `fakeregfile_64x64`) | 08 |
| core shape | 1.4:1 at 53% | 1.400:1, 362.9 x 259.2 um, 53.8% at placement | 08 |
| SLVT share | at most 35% of cells | 19.3% at placement, 18.1% after the tree | 08 |
| read latency of the rebanked buffers | unchanged, one cycle | one cycle (`scripts/rebank_latency.sh`) | 08 |
| bench runs | all pass | 12 of 12 pass on the RTL, every stream byte for byte; 48 of 48 on the synthesized netlist from three random starts and all ones | 10 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7%, 96.8%; 27 of 30 and 20 of 20 | 10 |
| routing layers | signals M1 to M7, supply M8 and M9 | global route on M2 to M7 (clock nets M5 to M7), no overflow, 27.7% usage; detailed route not finished | 09 |
| idle power | at most 15% of full load (standard cells) | 7.30% after the clock tree (TT, placement wire estimate, no SPEF) | 08 |
| utilization | 53% | 56.1% after the clock tree: **open** | 08 |
| setup and hold at SS and FF with extraction, IR drop, DRC, LVS, power | as the limits | not yet run | |

The two extra `fakeram7_64x256` are the compactor's leaf windows, added after
the second review of the plan (design review, DR-9).

## RTL freeze

The RTL is frozen at commit 9f2b5d8 (`rtl/` unchanged since). Its placed
cells and taps take 35,305 um2 and the macros 15,256 um2, so 53%
utilization gives a core of 95,398 um2: 365.9 x 261.4 um at 1.4:1, and a die
of 370.2 x 265.7 um with the 2.16 um margin (run 08). With the clock tree,
repair and hold buffers, global route has 37,627 um2 of cells and taps
(run 09), which gives a core of 99,779 um2, 373.5 x 266.8 um, and a die of
377.8 x 271.1 um. That is the next build's outline, and it joins the limits
once a routed database confirms it.
Later RTL changes need a reason from a report, a review or a failing test.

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
    make route         # global and detailed routing
    make finish        # fill and GDS
    make report STAGE=4_1_cts   # slack at both corners, clock means, size
    make own_checks    # the project's own checks on the final database
    make floorplan_rules
    make picture

The whole sign-off, from a clean build to GDS, the `signoff` command in both
modes at every corner (with `--record`) and the project's own checks:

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
| `doc/` | specification, interface reference, design review |
| `runs/` | run table and records |

## Open items

Every known miss that `signoff` judges is in `signoff/pending` with its
figure. Beside it:

- The design is about five times the planned cell count (257,808 cells
  against about 50,000 and a bar of 150,000). The LENGTH encoders and the
  side writer were reduced; the lanes, compactor and 295-bit message paths
  were not (runs/01_first_synthesis.rst).
- A level holds three blocks at most, so short blocks of one level that
  follow a full block closely stop the input. The design review's stripe
  (DR-14) runs at 0.771 beats a cycle in the bench's `rle` run, and the miss
  stands in `signoff/pending`.
- Utilization is 56.1% after the clock tree, because its buffers came after
  the core was sized (`utilization` in `signoff/pending`).
- Detailed routing ran out of the machine's 48 GB at 12 threads, and its
  memory grew the same way at 8, so it needs swap on this machine. GDS, the layout, timing
  and deck checks of `signoff`, power and IR drop have not been run, and
  `make signoff` has not yet run from start to end. The project's own checks
  were each seen to fail on a bad input and have run on the tree's database,
  not on a final one.
- Three mutants survive, listed with their reasons in
  runs/05_bench_quality.rst.
