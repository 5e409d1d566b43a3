Placement and clock tree of the frozen RTL
==========================================

Runs: ``make place`` and ``make cts`` at 8 threads from an empty build
folder, RTL of commit 9f2b5d8 (shared windows), hooks of the commit that
adds this record. Figures from ``synth_stat.txt``, ``make report``
(``scripts/stage_report.tcl``), ``scripts/utilization.tcl``,
``scripts/slvt_share.tcl`` and ``scripts/floorplan_rules.tcl``.

The core was sized from an estimate of 34,800 um2 of placed cells and taps,
the trial run's placed area scaled by the synthesized area of this RTL.

Placement
---------

================================== ==========================================
figure                             value
================================== ==========================================
synthesized cells                  257,808 (47,963 um2 with macros)
placed standard cells and taps     257,316 (35,305 um2)
core                               362.9 x 259.2 um, 1.400:1
utilization                        53.76%
SLVT share                         19.32% (47,322 of 244,979 cells)
WNS / TNS at SS, ideal clocks      -17.2 ps / -69.3 ps
hold at FF, ideal clocks           -10.6 ps (TNS -57.6 ps)
floorplan rules                    all pass
================================== ==========================================

The worst paths end in lane 2's ``split_lengths`` register, as in the trial
placement's drop decoder path, which repair after the tree takes up.

.. code-block:: text

   g_lane[2].u_lane/split_lengths[239]$_DFFE_PP_/D  945.98  963.14  -17.15 (VIOLATED)
   g_lane[2].u_lane/split_lengths[251]$_DFFE_PP_/D  941.45  955.41  -13.96 (VIOLATED)

Clock tree
----------

The tree was built with the hooks that run 07 led to: chains branch by
branch, ``repair_design`` on the chain nets, macro clocks up to four levels
above the leaves within 40 um or on a buffer of their own (9 of 32 pins got
one, fed from 46 to 165 um away), and the ``axil_clk`` root chain:

.. code-block:: text

   clock_balance: axil_clk 436.9 ps before clk
   clock_balance: 20 buffers, 22.0 ps each, axil_clk now -15.5 ps before clk

Setup repair after the tree, in the flow's view (scan enable free, clock
wires at M5's resistance), left 143 endpoints and -26.2 ps, the worst at
``scan_out[8]``:

.. code-block:: text

   final | 0 | 635 | 33 | 6 | 5 | +0.0% | -26.229 | -42896.3 | -418.9 | 143 | scan_out[8]

Hold repair then found 6,328 endpoints, the worst -184.5 ps at
``u_side_writer/stream[0].ending`` (D pin), and inserted 6,194 hold buffers
in about 40 minutes, to +10.0 ps in the flow's view. The stage took 69
minutes.

``make report STAGE=4_1_cts`` reads the same database with the functional
SDC and the platform's wire values for every net, clocks included:

.. code-block:: text

   stage_report: 4_1_cts slow setup WNS -76.5 ps TNS -19681.0 ps, hold WNS -8.1 ps TNS -71.4 ps
   stage_report: 4_1_cts fast setup WNS 141.4 ps TNS 0.0 ps, hold WNS -88.9 ps TNS -37269.2 ps
   stage_report: 4_1_cts mean arrival clk 629.5 ps slow, 409.1 ps fast
   stage_report: 4_1_cts mean arrival axil_clk 605.4 ps slow, 357.2 ps fast
   stage_report: 4_1_cts 277257 standard cells, 37547 um2, SLVT 17.3%

The two views differ in the clock wires (M5's 19 ohm/um in the flow, 51 in
the platform's estimate); routing on M5 to M7 and extraction decide. The
worst setup paths in this view end in the output skid buffer
(``u_packer/output_buffer/spare_data``, -76.5 ps), and the worst hold paths
at the write data of ``u_data_buffer/u_bank0_slice1``, whose write clock
hangs on a buffer of its own fed from 97 um away and arrives late
(-88.9 ps at FF). Macro clocks fed from far therefore stay a weakness of the
tree. Routing had not finished when this record was written.
Global routing
--------------

``make grt`` at 8 threads on the tree's database, with clock nets on M5 to
M7. The first global route had no overflow after its extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2005030       1066488           53.19%             0 /  0 /  0
   M3             2814671       1053658           37.43%             0 /  0 /  0
   M4             2168395        758429           34.98%             0 /  0 /  0
   M5             2244185        274524           12.23%             0 /  0 /  0
   M6             1576524        286527           18.17%             0 /  0 /  0
   M7             1687229         21303            1.26%             0 /  0 /  0
   Total         12496034       3460929           27.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2483632 um

Repair on the global route's parasitics (flow's view) took setup from
-25.1 ps at 2,605 endpoints to +0.2 ps, and hold from -23.1 ps at 1,160
endpoints to -1.0 ps at one endpoint
(``g_lane[2].u_lane/g_decoder.u_decoder/odd_queue[0][110]``), where it
stopped gaining. It went on inserting hold buffers without gain (744 more
over 1,000 iterations, slack unchanged), so the run was stopped by hand
before it wrote its database. The functional-mode report at global route,
antenna repair and detailed routing are therefore not in this record. The
endpoint's hold path and a bound on the repair's iterations are the next
step before this stage is run again. M7 carries little, and M2 is the busiest layer.

Own checks after the tree
-------------------------

The project's own scripts on a copy of the tree's database (``4_1_cts``):

.. code-block:: text

   FIGURE utilization_pct 56.14 (52.0 to 54.0), core 1.400:1, 362.9 x 259.2 um: FAIL
   FIGURE slvt_share_pct 18.15 (at most 35.0), 48,078 of 264,920 cells: pass
   FIGURE x_after_reset_unknown 0 (rst_n alone, axil_rst_n alone, both): pass
   FIGURE scan_chains_failing 0 (4_1_cts, 16 chains of 2787 or 2788 flops and one of 67, build 361 s, shift 0 s): pass
   FIGURE idle_power_pct 7.30 (at most 15.0), idle 7.997 mW, full load 109.604 mW of standard cells, TT, placement estimate, pins annotated 99.9% and 99.9%: pass

Utilization misses because the core was sized from the placed area and the
clock tree, hold and repair buffers came after it; the miss stands under
``utilization`` in ``signoff/pending``. Idle power is read with the bench's
``idle`` and ``workload`` runs recorded on the RTL and replayed on the
netlist with every output matched, at TT, with the placement's wire estimate
and no SPEF.

An earlier reading of idle power on the placed netlist, before the tree,
gave 22.4%. It was wrong: each gated clock there is one unbuffered net from
an ICGx1 to about 10,000 flops, and OpenSTA limits a pin's activity by its
slew, so the gated flops' clock pins were counted at 3.7e7 toggles a second
instead of the simulated 1.84e9, which shrank full load to 18.9 mW. Idle
power is therefore read only on a database with a built tree.
