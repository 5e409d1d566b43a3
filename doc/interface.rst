Marowijne-NCS interface reference
=================================

The block ``ncs`` has two streams, a register port, two clocks with their
resets, and scan ports. The stream formats, encodings and reset behaviour are
defined in the specification. This reference gives every port and register
and the outcome wherever two requests can meet on one address or resource.

Ports
-----

============================ ===== ====== ========== ===============================================
port                         dir   width  clock      function
============================ ===== ====== ========== ===============================================
``clk``                      in    1                 core clock, 1.0 GHz
``rst_n``                    in    1      clk        core reset, synchronous, active low
``axil_clk``                 in    1                 register clock, 500 MHz, edges on ``clk`` edges
``axil_rst_n``               in    1      axil_clk   register reset, synchronous, active low
``s_axis_tdata``             in    256    clk        eight 32-bit words
``s_axis_tkeep``             in    32     clk        valid bytes of the last body beat
``s_axis_tuser``             in    4      clk        tag
``s_axis_tlast``             in    1      clk        last body beat of a block
``s_axis_tvalid``            in    1      clk
``s_axis_tready``            out   1      clk        a register output
``m_axis_tdata``             out   256    clk        stream bytes
``m_axis_tkeep``             out   32     clk        valid bytes, low ones
``m_axis_tdest``             out   16     clk        column, final, stream kind
``m_axis_tlast``             out   1      clk        last beat of a chunk
``m_axis_tvalid``            out   1      clk
``m_axis_tready``            in    1      clk        enters a register only
``s_axil_awaddr``            in    12     axil_clk
``s_axil_awvalid``           in    1      axil_clk
``s_axil_awready``           out   1      axil_clk
``s_axil_wdata``             in    32     axil_clk
``s_axil_wstrb``             in    4      axil_clk
``s_axil_wvalid``            in    1      axil_clk
``s_axil_wready``            out   1      axil_clk
``s_axil_bresp``             out   2      axil_clk
``s_axil_bvalid``            out   1      axil_clk
``s_axil_bready``            in    1      axil_clk
``s_axil_araddr``            in    12     axil_clk
``s_axil_arvalid``           in    1      axil_clk
``s_axil_arready``           out   1      axil_clk
``s_axil_rdata``             out   32     axil_clk
``s_axil_rresp``             out   2      axil_clk
``s_axil_rvalid``            out   1      axil_clk
``s_axil_rready``            in    1      axil_clk
``scan_en``                  in    1                 shift enable, also the clock gates' test enable
``scan_in``                  in    16                chain inputs
``scan_out``                 out   16                chain outputs, low until the chains are stitched
============================ ===== ====== ========== ===============================================

Both streams follow AXI4-Stream. A beat moves on a rising ``clk`` edge with
``tvalid`` and ``tready`` high. Each stream has a two-entry skid buffer at the
block's edge and moves one beat a cycle.

Register port
-------------

The register port is an AXI4-Lite slave in the ``axil_clk`` domain, with
12-bit byte addresses and 32-bit data. Address bits 1:0 are ignored. The port
holds at most one write and one read at a time:

* A write is accepted on the edge after both ``awvalid`` and ``wvalid`` are
  seen high with no write response pending. ``awready`` and ``wready`` are
  high together for that one cycle. ``bvalid`` rises on the accepting edge
  and stays high until ``bready``.
* A read is accepted on the edge after ``arvalid`` is seen high with no read
  response pending. ``rvalid`` rises on the accepting edge with the data and
  stays high until ``rready``.
* A byte lane whose ``wstrb`` bit is low keeps its value.
* A read accepted on the same edge as a write to the same address returns
  the value from before the write.
* An address that names no register gives SLVERR (``2'b10``) and reads 0. A
  write to a read-only register is ignored and gives OKAY.

Registers
---------

======= =========== ====== ============= ================================================
offset  name        access reset         fields
======= =========== ====== ============= ================================================
0x000   ID          RO     0x4E43nn01    [15:8] lanes, [7:0] version
0x004   CONFIG      RW     0x0000000n    [2:0] depth, [27:16] column base
0x008   STATUS      RO     0             [0] stripe open, [1] discarding
0x00C   ERRORS      RO     0             [0] bad_tag, [1] order, [2] offset, [3] count
0x010   COMMAND     WO     reads 0       [0] clear errors, [1] clear counters
0x014   STRIPES     RO     0             stripe end beats accepted
0x018   BEATS       RO     0             input beats accepted
0x01C   PRESENT     RO     0             PRESENT bytes sent
0x020   LENGTH      RO     0             LENGTH bytes sent
0x024   DATA        RO     0             DATA bytes sent
======= =========== ====== ============= ================================================

Fields not listed read 0 and ignore writes. In the reset values ``nn`` and
``n`` are the lane count, so ID resets to 0x4E430301 and CONFIG to 0x00000003
at three lanes.

CONFIG
  A write whose depth is 0 or above the lane count keeps the old depth and
  still writes the column base. Each stripe copies both fields as they stand
  when its first beat is accepted. A write accepted on an earlier ``clk`` edge
  is taken by that stripe, and one accepted on the same edge is not.

STATUS
  ``stripe open`` is high from a stripe's first beat to its end beat.
  ``discarding`` is high from the beat that shows a fault to the stripe's
  end beat. That beat is the bad beat itself for a bad tag, the block's first
  validity beat for a block out of order, the beat that holds the offset for
  an offset case, and the last body beat for a count case (the 65th beat for
  a body over 512 entries). A stripe end that sets ``order`` closes the
  stripe and does not raise ``discarding``.

ERRORS
  Each bit is set by its case in the specification and stays set until a
  clear command or ``rst_n``. When a case and a clear fall in the same
  ``clk`` cycle, the bit is set.

  STATUS and ERRORS trail the input port. While the ingest moves, a read
  accepted four or more ``clk`` edges after a beat's acceptance gives that
  beat's outcome in STATUS, and five or more in ERRORS. While the ingest is
  stalled, up to three accepted beats (two in the input skid buffer and one
  in the decode stage) wait ahead of the check, so both registers can trail
  the port by three beats until the ingest moves again.

COMMAND
  Writing 1 to a bit, with ``wstrb[0]`` high, issues the command once. The
  command acts on the second ``clk`` edge after its write is accepted, which
  is the next ``axil_clk`` edge. A read accepted on that edge or earlier
  returns the value from before the command, and a read accepted later, such
  as any read issued after the write response, sees its effect. A
  clear of the counters and an increment in the same ``clk`` cycle leave the
  counter at zero. Neither reset issues a command.

Counters
  STRIPES, BEATS, PRESENT, LENGTH and DATA count in the ``clk`` domain and
  wrap at 2^32. The byte counters add the ones of ``m_axis_tkeep`` on every
  output beat that moves. A read includes the input beats and stripe ends
  accepted two or more ``clk`` edges before the edge that accepts the read,
  and the output bytes moved three or more ``clk`` edges before it.

Reset outcomes
--------------

================================= ==============================================
case                              outcome
================================= ==============================================
``rst_n`` alone                   datapath, errors and counters cleared; CONFIG
                                  kept; no stream port moves a beat until the
                                  reset ends
``axil_rst_n`` alone              registers to reset values; pending register
                                  transfers dropped; stripes in flight go on
                                  with their own depth and column base
both together                     both of the above
transfer in the first cycle after a stream port accepts it once its ready is
a reset ends                      high; a register transfer is accepted on the
                                  edge after its valid is seen
================================= ==============================================
