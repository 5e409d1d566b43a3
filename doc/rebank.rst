Rebank map
==========

The memory release withdraws the two-port 128 x 64 macro that the data and
side buffers were planned on. Each withdrawn macro is replaced by two
``fakeregfile_64x64``, bank 0 for addresses 0 to 63 and bank 1 for 64 to
127, with address bit 6 registered beside the macros and selecting the bank
ahead of the read data register (the specification, Memories and the
rebank). The write mask is tied to all ones.

Instances
---------

=========================== ============ ============================================
withdrawn macro             bits         replacement instances (bank 0, bank 1)
=========================== ============ ============================================
data buffer, slice 0        63 to 0      ``u_data_buffer/u_bank0_slice0/u_ram``,
                                         ``u_data_buffer/u_bank1_slice0/u_ram``
data buffer, slice 1        127 to 64    ``u_data_buffer/u_bank0_slice1/u_ram``,
                                         ``u_data_buffer/u_bank1_slice1/u_ram``
data buffer, slice 2        191 to 128   ``u_data_buffer/u_bank0_slice2/u_ram``,
                                         ``u_data_buffer/u_bank1_slice2/u_ram``
data buffer, slice 3        255 to 192   ``u_data_buffer/u_bank0_slice3/u_ram``,
                                         ``u_data_buffer/u_bank1_slice3/u_ram``
side buffer, slice 0        63 to 0      ``u_side_buffer/u_bank0_slice0/u_ram``,
                                         ``u_side_buffer/u_bank1_slice0/u_ram``
side buffer, slice 1        127 to 64    ``u_side_buffer/u_bank0_slice1/u_ram``,
                                         ``u_side_buffer/u_bank1_slice1/u_ram``
=========================== ============ ============================================

Read latency
------------

A read address sampled by the macros at one edge gives its word in the read
data register after the next edge, in both buffers and both banks, as before
the rebank. ``scripts/rebank_latency.sh`` shows it in simulation: it writes
all 128 words of each buffer, reads them back to back with the bank changing
every cycle, and checks each word one cycle after its address. It prints
``FIGURE read_latency_cycles 1`` and passes. On a copy of the data buffer
with one more register in the read path it fails at the first address. The
top-level bench passes all its runs with the rebanked buffers.

Read path slack
---------------

The read path runs from the macro's read clock through its 218 ps access,
the bank select and the wire to the read data register. On the final
database of run 11 (``make rebank_slack``: SS, the flow's extracted SPEF,
the functional SDC with propagated clocks, the macros derated by 10%), the
worst read path of each macro has this slack:

======================================= ============ ==================================
macro                                   slack at SS  worst endpoint
======================================= ============ ==================================
``u_data_buffer/u_bank0_slice0/u_ram``  614.6 ps     ``u_data_buffer/read_data[57]``
``u_data_buffer/u_bank1_slice0/u_ram``  678.1 ps     ``u_data_buffer/read_data[63]``
``u_data_buffer/u_bank0_slice1/u_ram``  654.5 ps     ``u_data_buffer/read_data[83]``
``u_data_buffer/u_bank1_slice1/u_ram``  745.5 ps     ``u_data_buffer/read_data[85]``
``u_data_buffer/u_bank0_slice2/u_ram``  765.9 ps     ``u_data_buffer/read_data[189]``
``u_data_buffer/u_bank1_slice2/u_ram``  783.8 ps     ``u_data_buffer/read_data[189]``
``u_data_buffer/u_bank0_slice3/u_ram``  748.9 ps     ``u_data_buffer/read_data[255]``
``u_data_buffer/u_bank1_slice3/u_ram``  777.7 ps     ``u_data_buffer/read_data[255]``
``u_side_buffer/u_bank0_slice0/u_ram``  577.0 ps     ``u_side_buffer/read_data[0]``
``u_side_buffer/u_bank1_slice0/u_ram``  614.0 ps     ``u_side_buffer/read_data[0]``
``u_side_buffer/u_bank0_slice1/u_ram``  487.4 ps     ``u_side_buffer/read_data[105]``
``u_side_buffer/u_bank1_slice1/u_ram``  514.8 ps     ``u_side_buffer/read_data[105]``
======================================= ============ ==================================

The worst read path has 487.4 ps of slack. Every figure is an estimate,
because the macros have typical views only, which the constraints derate by
10%. On the tree's database of the same build, with placement wires, the
slack was 499.8 to 783.2 ps.
