Marowijne-NCS integration notes
===============================

The block ``ncs`` is delivered as a flat hard macro with its supply pins on
M9. These notes give what the chip's top level must provide and what it
receives. Ports, registers and reset behaviour are in the interface
reference, and the outline, pin sides and clocking in the specification.

Views
-----

``make views`` writes the hand-off views of the final database to
``build/views``:

======================= ========================================================
file                    contents
======================= ========================================================
``ncs.gds``             layout, standard cells merged; the SRAM macros are black
                        boxes with their LEF pins, as the kit gives no layout
                        for them
``ncs.lef``             abstract: outline, pins, obstructions on M1 to M9
``ncs_slow.lib``        timing model at SS (0.63 V, 100 C)
``ncs_fast.lib``        timing model at FF
``ncs.v``               final netlist, physical-only cells removed
``ncs.spef``            extraction of the final database
``ncs_func_slow.sdc``   functional constraints at SS
``ncs_func_fast.sdc``   functional constraints at FF
``ncs_shift_slow.sdc``  scan shift constraints at SS
``ncs_shift_fast.sdc``  scan shift constraints at FF
======================= ========================================================

The constraints are those of each mode as sign-off reads them. Each file
is written by ``write_sdc`` from a session that reads the mode's SDC on
the final database with its extraction at one corner, so the port
budgets' reference pins (the register nearest the mean clock arrival at
that corner) are named as pins.

Each timing model is written in a session that loads its corner alone,
because with both corners loaded the fast model took the slow corner's
clock-to-output. The models are written without the driving cell of the
block's own constraints, which would otherwise be counted into every arc,
and with a source latency of zero, so that they hold only the block's own
insertion delay. The SRAM macros have typical views only. Every arc that
passes through a macro is therefore an estimate, and the constraints derate
those arcs by 10%. ASAP7 has one set of extraction rules, so the one SPEF
serves both corners.

The models count from the block's ``clk`` pin, so they carry the block's
clock insertion delay, about 585 ps at SS on run 12's tree. In the views of
run 14's routed database, ``m_axis_tvalid`` has a clock-to-output of 710 to
942 ps at SS (1.4 to 92 fF) and 406 ps at FF, and ``s_axis_tvalid`` a
setup time of -111 to -124 ps and a hold time of 420 ps at SS. The top's tree must therefore
reach the block's ``clk`` pin early by about the insertion delay, or its
own flops at the streams' far ends must be clocked late by as much.

Clocks and resets
-----------------

``clk`` and ``axil_clk`` enter on the north edge. ``axil_clk`` must come
from the chip's divider with its rising edges on rising edges of ``clk`` at
the block's pins, because every path between the two clocks is timed as a
single-cycle path of 1.0 ns. The block balances the two trees to each
other at its own registers, and its constraints time the paths between the
two clocks (the command toggle into the ``clk`` domain, the column base and
depth into the input skid buffer, and the status and counters out to
``s_axil_rdata``) with each clock's own uncertainty and no skew between the
pins. These paths are not in the timing models, which hold only port arcs.
The skew that the block tolerates between the pins, in each direction, is
the least inter-clock setup and hold slack at SS and FF on the final
database, as ``make skew_tolerance`` reports it (``axil_clk`` late takes
from ``axil_clk`` to ``clk`` setup and ``clk`` to ``axil_clk`` hold, early
from the other two). The top must deliver ``axil_clk`` within that window
of ``clk``. It has not yet been measured on the final database of the
current RTL. On its routed database before the ECOs (run 25), with its
extraction, ``axil_clk`` may come 17.5 ps after ``clk`` and 36.2 ps before
it at FF (24.4 ps and 131.2 ps at SS). The ECOs move clock pins and add
hold buffers, so these figures are not the window to design to.
The port budgets count from the mean clock arrival at the port
registers, with the outside shares of the specification: 400 ps each way on
the input stream, 500 ps on the output stream and 1.0 ns on the register
port.

``rst_n`` and ``axil_rst_n`` are synchronous to their clocks and pass two
flops inside the block, so the top can drive them from its own reset
synchronizers. Their minimum lengths are in the specification (Resets and
clocks).

Supplies
--------

VDD and VSS lie as pin shapes on M9, on the block's M8 and M9 mesh, and the
chip grid must land on them. The block's static drop is measured with ideal
supplies at those shapes. The chip's own drop up to the pins adds to it,
so the top must keep its share within what the chip's budget leaves after
the block's figure in the README.

Signals route on M1 to M7 inside the block. M8 and M9 carry only the
block's supply mesh, so no top-level wire can cross the block.

Scan
----

Scan shift runs at 100 MHz with ``scan_en`` high. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]`` on the south edge, one clock domain to a
chain, with the ``axil_clk`` flops on a chain of their own. Every scan flop
has only an inverting output, so a chain inverts each bit at every flop it
passes. ``scan_en`` is also the test enable of every clock gate, which
holds all gates open during shift.
