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

On the clock tree of run 08 (before timing repair, placement parasitics,
SS with the macros derated by 10%), the worst read path from
``u_data_buffer/u_bank0_slice0/u_ram`` (``rclk`` to
``u_data_buffer/read_data[59]``) has 654.3 ps of slack: 239.8 ps of access
and 51.7 ps of bank select and wire after the clock pin. That macro's read
clock arrived 68 ps after the read data register's clock instead of about
60 ps ahead of it, because it hangs on a buffer of its own fed from 85 um
away. The read paths of the other eleven macros were not reported in this
run.

The figure is an estimate: the macros have typical views only, which the
constraints derate by 10%, and it was taken before routing. The slack at
sign-off replaces it once the design is routed.
