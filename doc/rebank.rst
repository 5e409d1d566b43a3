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
database of the buffer ECO of run 23 (``make rebank_slack``:
SS, the flow's extracted SPEF, the functional SDC with propagated clocks,
the macros derated by 10%), the worst read path of each macro has this
slack:

====================================== ============ ================================
macro                                  slack at SS  worst endpoint
====================================== ============ ================================
``u_data_buffer/u_bank0_slice0/u_ram`` 649.4 ps     ``u_data_buffer/read_data[52]``
``u_data_buffer/u_bank1_slice0/u_ram`` 664.8 ps     ``u_data_buffer/read_data[49]``
``u_data_buffer/u_bank0_slice1/u_ram`` 696.5 ps     ``u_data_buffer/read_data[106]``
``u_data_buffer/u_bank1_slice1/u_ram`` 703.3 ps     ``u_data_buffer/read_data[115]``
``u_data_buffer/u_bank0_slice2/u_ram`` 707.7 ps     ``u_data_buffer/read_data[189]``
``u_data_buffer/u_bank1_slice2/u_ram`` 728.7 ps     ``u_data_buffer/read_data[190]``
``u_data_buffer/u_bank0_slice3/u_ram`` 675.5 ps     ``u_data_buffer/read_data[255]``
``u_data_buffer/u_bank1_slice3/u_ram`` 711.4 ps     ``u_data_buffer/read_data[255]``
``u_side_buffer/u_bank0_slice0/u_ram`` 550.6 ps     ``u_side_buffer/read_data[4]``
``u_side_buffer/u_bank1_slice0/u_ram`` 589.6 ps     ``u_side_buffer/read_data[4]``
``u_side_buffer/u_bank0_slice1/u_ram`` 549.4 ps     ``u_side_buffer/read_data[127]``
``u_side_buffer/u_bank1_slice1/u_ram`` 516.7 ps     ``u_side_buffer/read_data[124]``
====================================== ============ ================================

The worst read path has 516.7 ps of slack (516.7 ps on the threshold ECO's
database of run 20, 516.8 ps on the timing ECO's database that run 16
signed, 482.0 ps on run 14). Every
figure is an estimate, because the macros have typical views only, which
the constraints derate by 10%. On run 12's base database the slack was 476.3 to 727.0 ps, and on run
11's final database 487.4 to 783.8 ps.
