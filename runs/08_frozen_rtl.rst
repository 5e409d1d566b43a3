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
``u_side_writer/stream[0].ending`` (D pin), and was still running when this
record was written. Its result, the functional-mode report of the tree and
routing are not in this record.
