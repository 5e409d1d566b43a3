Trial clock tree
================

Runs: ``make cts`` at 8 threads on the trial placement of run 03 (RTL of
commit 35658f7), three times, the last at 4 threads from commit 364d1ef in a
separate build folder. The hooks stitch the scan chains and take the macro
clock pins off the tree before ``clock_tree_synthesis``, then hang the macros
back on the tree, balance ``axil_clk`` against ``clk`` and repair setup and
hold at both corners. Figures from the flow's log and from
``make report STAGE=4_1_cts`` (``scripts/stage_report.tcl``: functional
SDC, placement parasitics with the platform's wire values).

First tree
----------

The macros were hung two buffer levels above the leaf buffer nearest each
clock pin. The tree has eight levels below the ICGs, and those upper nets'
drivers lay up to 72 um from the data buffer:

.. code-block:: text

   51.43  514.06 ^ clkbuf_5_23_0_output_clk/Y (BUFx12_ASAP7_75t_L)
  154.10  668.16 ^ u_data_buffer/u_bank0_slice0/u_ram/rclk (fakeregfile_64x64)
  ...
  -73.98   slack (VIOLATED)      address pin raddr_in[5], hold at FF

The read clock arrived 154 ps after its registers instead of ahead of them.
The same run showed the ``axil_clk`` registers clocked 406 ps before ``clk``:
the control tree is three levels deep against about eight for ``clk``, and
hold repair met -323 ps at ``u_regs/command_copy[0]``. The run was stopped.

Fixes: the macros take the nearest net one or two levels above the leaves
(second run, also stopped), and a chain of ``BUFx4`` at the ``axil_clk`` root
brings the means together before repair (``flow/clock_balance.tcl``):

.. code-block:: text

   clock_balance: axil_clk 405.9 ps before clk
   clock_balance: 18 buffers, 22.9 ps each, axil_clk now -11.9 ps before clk

Third tree
----------

================================== ==========================================
figure                             value
================================== ==========================================
clk mean arrival, SS / FF          583.7 ps / 383.1 ps
axil_clk mean arrival, SS / FF     549.1 ps / 321.3 ps
hold endpoints before repair       6,577, worst -131.6 ps at an SI pin
hold buffers inserted              10,459 in 53 minutes (``repair_timing``)
flow's view after repair           setup -88.1 ps at one SI pin, hold met
standard cells                     269,177 (36,302 um2), SLVT 16.3%
functional SDC, SS                 setup WNS -147.3 ps, TNS -29.8 ns
functional SDC, FF                 hold WNS -109.7 ps, TNS -76.3 ns
================================== ==========================================

Three causes showed in the paths:

* The scan chains stepped between gated branches of the tree 2,367 times, in
  bands cut by location only. Most of the 6,577 hold endpoints were such SI
  pins. The chains now go branch by branch within each half-band, which cuts
  the steps to 107 on the same placement (``flow/scan_stitch.tcl``).
* The data buffer's write clocks were hung one level above the leaves on a
  net whose driver lay 62 to 82 um away. That net carried 128 fF and 232 ps
  of wire to its loads with the platform's wire values, so both the macros
  and the compactor flops on it were clocked late (hold -109.7 ps at
  ``wen_in``, -97.3 ps at ``u_compactor/data_word[53]``). The macros now take
  the highest net, up to four levels above the leaves, whose driver is within
  40 um, and clock nets route on M5 to M7 so that the tree's wire estimate
  (M5, 19 ohm/um) holds.
* ``scan_in[9]`` reached the ``axil_clk`` chain's first flop in the north
  through a wire that the placement's repair never saw (-147.3 ps at SS).
  ``repair_design`` now runs after stitching.

Not judged here: the input skid flops (``u_ingest/u_input/spare_data``,
-60 ps at SS in the functional SDC) sit on port paths, whose clock must lie
within 30 ps of the mean, which this tree did not aim at. The database of
this run is on the RTL before the shared windows and was not routed.
