Trial placement at 1.0 GHz
==========================

Run: ``make synth``, ``make place_gp`` and ``make place`` at 8 threads on
commit d7f64af (three lanes), ORFS on ASAP7 with the project's hooks. Timing
at the slow corner with ideal clocks, scan flops swapped in, clock gates,
5% OCV and 30 ps uncertainty. Figures from ``synth_stat.txt``,
``3_global_place.rpt``, ``3_detailed_place.rpt`` and
``scripts/floorplan_rules.tcl`` on ``3_place.odb``.

Three floorplan runs were needed, since the RTL changed under the first two
and the core is sized from the synthesized cell area (``NCS_CELL_AREA`` in
``flow/config.mk``).

===================================== ============== ============== ==============
figure                                first          second         trial
===================================== ============== ============== ==============
synthesized cells                     268,796        245,755        250,146
synthesized area (cells and macros)   48,417 um2     46,229 um2     46,900 um2
core                                  376 x 269 um   367 x 262 um   359.9 x 257.0 um
utilization at placement              50.3%          50.8%          53.4%
WNS at global placement, SS           -122.9 ps      +173 ps        +166 ps
===================================== ============== ============== ==============

The first run's -122.9 ps and -357 ns of TNS were all ``scan_en`` paths: the
flow's SDC leaves ``scan_en`` free, so its 400 ps functional input budget
reached about 39,000 scan-enable pins at 1 GHz. The flow SDC now bounds
``scan_en`` with a 5 ns maximum delay. Sign-off never sees this, since both
of its modes hold ``scan_en`` by case analysis.

Trial result after detailed placement:

.. code-block:: text

   detailed place report_wns
   wns max -12.40
   detailed place report_clock_min_period
   clk period_min = 1012.40 fmax = 987.76
   axil_clk period_min = 1270.44 fmax = 787.13

The only failing endpoint is in lane 2's drop decoder
(``odd_read`` to ``partial_position[41]``): the two-message compare, an OR
tree of five OR5 levels and four placement buffers, 941 ps of arrival. The
worst ``axil_clk`` path (``u_ingest/discarding`` to ``u_regs/s_axil_rdata``)
has 464 ps of slack.

========================== ==================
figure (3_place.odb)       value
========================== ==================
placed standard cells      237,712 (taps aside)
taps                       12,082
flops                      39,828 scan flops
SLVT share                 18.4% (43,705 cells)
macros                     20
utilization                53.4% of 92,497 um2
WNS / TNS at SS            -12.4 ps / -12.4 ps
floorplan rules            10 of 10 pass
========================== ==================

Global placement took 18 minutes and the whole run to detailed placement 36.

Not done: clock tree, routing, hold repair, scan stitching. Hold at FF was
-16.7 ps at global placement, on packer and side-writer flops into the
register files' address pins, and is left to the repair after the tree.
