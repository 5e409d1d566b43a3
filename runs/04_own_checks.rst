The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on
purpose, to see it fail. None of the bad inputs is kept.

=============================== ========================================== ==========================================================
check                            bad input                                  what it printed
=============================== ========================================== ==========================================================
``scripts/floorplan_rules.tcl`` a copy of the placed database with         ``FAIL pin_sides 1 of 745 ports off their edge or layer
                                ``s_axis_tdata[0]`` moved to the north     {s_axis_tdata[0] M5}``, exit 1
                                edge
``scripts/floorplan_rules.tcl`` a copy of ``flow/config.mk`` with          ``FAIL signal_layers signals M2 to M8``, exit 1
                                ``MAX_ROUTING_LAYER = M8``
vector staleness                ``tb/vectors/workload.exp`` edited by      ``AssertionError: assert ['workload.exp'] == []``
(``model/test_model.py``)       hand
testbench                       a stand-in for ``ncs`` with one output     the first mismatch by stream, byte index, expected and
                                byte flipped, ``s_axis_tready`` high       seen, and a BENCH FAIL for each of the other faults
                                during reset, CONFIG kept through
                                ``axil_rst_n``, a spurious clear after a
                                control reset, a read accepted an edge
                                late, payload changing while stalled, a
                                wrong DATA byte count, input stalls and a
                                duplicated output beat
=============================== ========================================== ==========================================================

The bench's stand-in could not show two rules from the ports: that an error
and a clear in the same ``clk`` cycle leave the bit set, and that a clear and
an increment in the same cycle leave the counter at zero. A stand-in that
gave the clear priority still passed. Both rules rest on the registers' unit
test only, which is not part of the repository.

``make test`` on commit c0e74ab gave ``5 passed, 0 failed``: the model's 90
tests, ``signoff --only lock,design,bench`` (OPEN on the two throughput runs
in ``signoff/pending``), the flow to global placement, ``signoff --early`` on
``3_3_place_gp.odb`` (lock, placement, exceptions, constrained and sdc pass)
and the floorplan rules. The same command from a fresh clone with an empty
HOME, through ``.ci/run``, gave ``5 passed, 0 failed`` in about 35 minutes.

Checks on the layout database
-----------------------------

The checks that read a database or a netlist of the flow were each run once
on a copy made bad on purpose, from the trial placement's database and its
stitched netlist. The copies were made by short odb and Python edits in the
build folder and are not kept.

=============================== ========================================== ==========================================================
check                           bad input                                  what it printed
=============================== ========================================== ==========================================================
``scripts/utilization.tcl``     every INVx1, NOR2x1 and AO21x1 removed     ``utilization_pct`` 47.97, outside 52.0 to 54.0: FAIL
``scripts/slvt_share.tcl``      every RVT cell swapped to its SLVT twin    ``slvt_share_pct`` 81.2, over 35.0: FAIL
``scripts/x_after_reset.sh``    a netlist whose reset synchronizer output  320 unknown control outputs after reset: FAIL
                                is forced to X
``scripts/scan_chains.sh``      one flop's SI tied low                     the chain through it fails: FAIL
``scripts/scan_chains.sh``      the SI pins of two neighbouring flops      the chain through them fails: FAIL
                                swapped
``scripts/scan_chains.sh``      one flop's SE tied low                     ``SCAN FAIL: chain 15 of 2651 flops, 1358 of 2668 bits
                                                                           wrong``, ``scan_chains_failing 1``: FAIL
``scripts/idle_power.sh``       the idle and workload activity files       ``idle_power_pct`` 446.7, over 15.0: FAIL
                                swapped
``scripts/rebank_latency.sh``   one more register stage on the buffer      the latency bench fails: FAIL
                                read data
``scripts/floorplan_rules.tcl`` a copy of the final database of run 11     ``FAIL signal_layers ... 1 signal shapes on M8 or M9``,
                                with one new net routed on M8              ``floorplan rules: 1 failed``, exit 1
=============================== ========================================== ==========================================================
