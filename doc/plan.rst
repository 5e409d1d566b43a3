Marowijne-NCS specification
===========================

Marowijne-NCS is a nested column shredder for an ORC file writer. It takes
Arrow-layout nested list columns on a 256-bit AXI4-Stream, removes the
children of null parents at every level, and sends the ORC PRESENT, LENGTH
and DATA streams of every level out as tagged 256-bit chunks. It accepts one
input beat per cycle at 1.0 GHz. The block is one level, ``ncs``, closed flat
in ASAP7 with ``LANES`` level lanes (3 in this build) and 20 SRAM macros.

This document is the specification. The ports and registers are given in the
interface reference, and the findings of the plan's review in the design
review table.

Data model
----------

A stripe holds one nested column of depth ``D`` (1 to ``LANES``). Levels 0 to
``D-1`` are lists and level ``D`` is the leaf. Every list level has a validity
bit and a 32-bit offset for each entry, and the leaf level has a validity bit
and a 32-bit value for each entry, as in Arrow. Entry ``e`` of list level
``k`` owns the entries ``off[e]`` to ``off[e+1]-1`` of level ``k+1``, counted
from the first offset of level ``k`` in the stripe, which need not be zero.

An entry is dropped when the entry that owns it is dropped or null. No entry
of level 0 is dropped. The streams of a stripe are:

============= ===================================================================
stream        contents
============= ===================================================================
PRESENT ``k`` one bit for each entry of level ``k`` (0 to ``D``) that is not
              dropped: its validity bit, boolean RLE
LENGTH ``k``  ``off[e+1] - off[e]`` for each entry of list level ``k`` that is
              neither dropped nor null, integer RLE v2, unsigned
DATA          each leaf value that is neither dropped nor null, 4 bytes little
              endian, not encoded
============= ===================================================================

A null entry's range is dropped whatever its length, including the nonzero
ranges that Arrow allows under a null entry. A stripe of depth ``D`` has
``2D + 2`` streams. Every stream is sent, even when it holds no byte.

Input framing
-------------

Beats and tags
~~~~~~~~~~~~~~

A beat carries eight 32-bit words, word ``i`` in ``tdata[32*i+31:32*i]``.
``s_axis_tuser`` tags every beat:

=========== ========================================================
tag         meaning
=========== ========================================================
0x0 to 0x3  list validity, level 0 to 3
0x4 to 0x7  list offsets, level 0 to 3
0x8         leaf validity
0x9         leaf values
0xF         stripe end
0xA to 0xE  not used: a bad tag
=========== ========================================================

A list tag of a level at or beyond the stripe's depth is a bad tag.

Blocks
~~~~~~

A block holds ``n`` consecutive entries of one level, 1 to 512. It is sent as
a validity section and a body:

* The validity section is exactly two beats with the level's validity tag.
  Entry ``i`` of the block has its bit at ``tdata[i % 256]`` of beat
  ``i / 256``. Bits of entries beyond ``n`` are ignored, and so is
  ``tkeep``. ``tlast`` is low on both beats.
* The body of a list block is its ``n + 1`` offsets, the last one being the
  closing offset of entry ``n - 1``. The body of a leaf block is its ``n``
  values. Value or offset ``j`` is word ``j % 8`` of body beat ``j / 8``.
  ``tlast`` is high on the last body beat and low on all others.
  ``s_axis_tkeep`` is all ones on every body beat but the last, where it
  holds ``4w`` low ones for ``w`` words (1 to 8). The block's entry count is
  taken from the body's word count.

A list block of 512 entries therefore takes 67 beats (2 + 65), and a leaf
block of 512 entries 66 beats.

Order of blocks
~~~~~~~~~~~~~~~

Blocks arrive in depth-first order. The children of one list block are sent
as child blocks of the next level that hold only those children: full blocks
of 512 entries and a last, partial one. Every descendant of a block arrives
before the next block of its level. For each list level ``k`` the ingest
keeps ``R[k]``, the children of the last block of level ``k`` that have not
yet arrived. A block of level ``j`` is in order when:

* ``R[i]`` is zero for every level ``i`` from ``j`` down to the leaf's parent,
* ``R[j-1]`` is nonzero (for ``j`` above 0), and
* its entry count equals ``R[j-1]`` or is 512 and less than ``R[j-1]``.

After the block, ``R[j-1]`` is reduced by ``n`` and ``R[j]`` is set to its
child count, the closing offset less the first offset. Within a stripe, each
block's first offset equals the previous closing offset of its level. The
first block of a level in a stripe sets the level's origin.

Stripes
~~~~~~~

A stripe starts with the first beat after reset or after a stripe end. At that
beat the depth and column base are copied from the CONFIG register and stay
with the stripe to the output, so a register write or a control reset during
a stripe changes only later stripes. A stripe ends with one beat tagged 0xF,
whose data, ``tkeep`` and ``tlast`` are ignored. A stripe may hold no block.

Malformed input
~~~~~~~~~~~~~~~

Each case sets its sticky bit in the ERRORS register:

============ ==================================================================
bit          case
============ ==================================================================
bad_tag      tag 0xA to 0xE, a list tag at or beyond the depth, or a beat that
             breaks the block's sections (a body without a whole validity
             section, a second validity beat of another level or kind, a
             third validity beat, ``tlast`` on a validity beat, a body tag of
             another level or kind than its validity section)
order        a block out of depth-first order, a stripe end inside a block, or
             a stripe end while some ``R[k]`` is nonzero
offset       an offset below the one before it in the same block, or a first
             offset that differs from the level's last closing offset
count        a child block whose entry count does not fit ``R[j-1]`` as above,
             or a body longer than 512 entries
============ ==================================================================

When an offset case and a count case fall in one beat, only ``offset`` is
set. A malformed block is dropped whole, and every later beat of the stripe is
accepted and dropped (STATUS.discarding) up to the stripe end, which still
closes the stripe. Beats dropped while discarding, the stripe end included,
set no error bit. The stripe's streams then hold exactly the blocks accepted
before the fault, and each stream still ends with its final chunk. A stripe
end that comes while ``R[k]`` is nonzero sets ``order`` and closes the stripe
the same way. Software discards a stripe during which an error bit was set.
The reference model gives the same streams for every case.

Output
------

Chunks
~~~~~~

Each output beat carries bytes of one stream. Stream byte ``j`` of a chunk is
``tdata[8*(j%32)+7:8*(j%32)]`` of beat ``j / 32``. ``m_axis_tdest`` names
the stream:

=========== =====================================================
bits        field
=========== =====================================================
15:4        ORC column: the stripe's column base plus the level,
            modulo 4096 (the leaf's level is ``D``)
3           final: the last chunk of this stream in the stripe
2:0         ORC stream kind: 0 PRESENT, 1 DATA, 2 LENGTH
=========== =====================================================

A chunk is a run of beats of one stream with ``tlast`` on its last beat.
``tkeep`` is all ones except on the last beat of a final chunk, where it holds
the stream's remaining bytes as low ones. A stream that ends on a chunk
boundary ends with a full final chunk, so ``tkeep`` is zero only for a stream
that holds no byte, whose final chunk is one beat. A non-final chunk holds 256 bytes
of DATA (8 beats) or 128 bytes of PRESENT or LENGTH (4 beats). The final
chunk holds the rest, one beat at least.

Order
~~~~~

Chunks of one stream leave in stream order. All chunks of a stripe leave
before any chunk of the next stripe. The order among the streams of one
stripe is free.

Encodings
---------

Boolean RLE (PRESENT)
~~~~~~~~~~~~~~~~~~~~~

The bits of a stripe are packed eight to a byte, the first bit in the most
significant place, and the last byte is padded with zeros. The bytes are then
encoded by ORC byte RLE: a run is a header ``L - 3`` and the byte, for 3 to
130 copies, and a literal group is a header ``256 - L`` and ``L`` bytes. The
encoder chooses exactly as the following procedure does, with at most 8 bytes
to a literal group:

.. code-block:: text

   literal = []; value = none; count = 0
   for each byte b:
       if count > 0 and b == value and count < 130:
           count = count + 1
       else:
           close_run()
           value = b; count = 1
   close_run(); emit_literal()

   close_run():
       if count >= 3: emit_literal(); emit run (count, value)
       else: repeat count times: append value to literal;
                                 if literal has 8 bytes: emit_literal()
       count = 0

Integer RLE v2 (LENGTH)
~~~~~~~~~~~~~~~~~~~~~~~

Lengths are unsigned 32-bit values. They are cut into groups of 16 in stream
order. The last group of a stripe holds 1 to 16 values, and a stream with no
value has no group. Each group of ``L`` values ``v[0..L-1]`` becomes one run,
chosen in this order:

1. SHORT_REPEAT when ``L`` is 3 to 10 and all values are equal. The header is
   ``((W-1) << 3) | (L-3)``, followed by the value in ``W`` bytes, most
   significant first, where ``W`` is the fewest bytes (at least one) that hold
   it.
2. DELTA when ``L`` is 2 or more and the differences ``d[i] = v[i] - v[i-1]``
   are all at least zero, or all at most zero with ``d[1]`` below zero. A
   reader takes the sign of every packed difference from ``d[1]``, so a group
   that starts flat and then falls (5, 5, 3) is not a DELTA run. The header is
   ``0xC0 | (code << 1) | ((L-1) >> 8)`` and ``(L-1) & 0xFF``, followed by
   ``v[0]`` as an unsigned varint and ``d[1]`` as a zigzag varint. When all
   differences are equal the code is 0 and nothing follows. Otherwise
   ``|d[2]|`` to ``|d[L-1]|`` follow, bit-packed at the encoder width that
   holds the largest of them, and at least 2 bits, because code 0 means a
   fixed delta.
3. DIRECT otherwise. The header is ``0x40 | (code << 1) | ((L-1) >> 8)`` and
   ``(L-1) & 0xFF``, followed by all ``L`` values bit-packed at the encoder
   width that holds the largest (at least 1 bit).

The encoder packs at 1, 2, 4, 8, 16, 24 or 32 bits only (codes 0, 1, 3, 7, 15,
23 and 27), so that eight values always fill whole bytes and its packer needs
seven shifts rather than the format's 28 widths. Any ORC reader takes these
codes. Bit-packing puts each value's most significant bit first and pads
the last byte with zeros. Varints hold 7 bits a byte, least significant
first, with the top bit set on every byte but the last. A run takes at most
68 bytes.

DATA
~~~~

Each kept leaf value is four bytes, least significant first, in entry order.

Resets and clocks
-----------------

``clk`` runs at 1.0 GHz and ``axil_clk`` at 500 MHz from the chip's divider,
with its rising edges on rising edges of ``clk``. Paths between them are
timed as single-cycle paths of 1.0 ns. ``rst_n`` belongs to ``clk`` and
``axil_rst_n`` to ``axil_clk``. Both are synchronous and active low, and each
passes two flops of its own clock before it acts.

============== ============================ =================================
reset          minimum length               clears
============== ============================ =================================
``rst_n``      8 ``clk`` cycles             ingest, lanes, compactor,
                                            encoders, buffers, packer, sticky
                                            errors, counters
``axil_rst_n`` 4 ``axil_clk`` cycles        registers (to their reset
                                            values) and AXI4-Lite transfers
============== ============================ =================================

The lengths cover the two synchronizer flops, the clock gates' enable
register and latch (reset opens every gate of its domain), and the clearing
edge, with margin for the reset tree.

While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
Beats accepted before ``rst_n`` was sampled low are lost, a chunk cut by the
reset is not completed, and the source must start again with a new stripe.
The registers keep their values. ``s_axis_tready`` rises within three ``clk``
cycles of the end of reset.

While the control side is in reset, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low, and a
pending transfer is dropped. The core goes on: a stripe in flight keeps the
depth and column base it took at its first beat, and the next stripe takes
the reset values. Sticky errors and counters are kept.

Events (errors, counts) are kept in the ``clk`` domain and read as levels.
Commands (clear errors, clear counters) cross as toggles. The ``clk`` side
keeps a copy of each toggle and acts when they differ. While either reset is
active, the copy is loaded from the toggle and no command is issued, so that
neither reset alone creates or repeats a command.

Throughput
----------

The block takes one input beat per cycle, with ``s_axis_tvalid`` always high
and ``m_axis_tready`` always high, under these rate bounds:

* Ingest writes one beat a cycle into the window of the beat's level.
* Each lane reads one window word (8 entries) a cycle. It sends the dropped
  child ranges of a word as one message of at most four merged ranges, since
  two ranges that do not touch are parted by a kept entry with children.
* A lane or the compactor completes one entry word a cycle when at most two
  messages cover it, taking up to two messages a cycle. Messages are only
  sent for words whose entries have children, so their number is at most the
  parent level's word count.
* Each level holds two blocks (ping-pong), so a level can lag its parent by
  one block without stopping the input. A window word is freed when it is
  read, so the next block of a window is written behind the read of the
  older one. A level holds three blocks at most (one under read, one held,
  one behind the read), so short blocks of one level that follow a long
  block more closely than its reads (64 for a full block) stop the input
  (design review, DR-14).
* The compactor keeps up to 8 values a cycle and writes one 256-bit word a
  cycle at most.
* The PRESENT encoders take 8 bits a cycle. A LENGTH encoder takes 8 values a
  cycle while its groups are at most 8 bits wide. The side writer takes one
  encoder transfer of up to 16 bytes a cycle and writes one 16-byte word a
  cycle, over all streams. Its offer is registered, so a transfer can wait a
  cycle when another stream was taken last. A PRESENT encoder whose transfer
  waits goes on with its next bytes, and stops only when it must send again.
* The packer sends one beat a cycle of DATA and one beat every two cycles of
  PRESENT and LENGTH.

The rate holds while the output is no larger than the input, which is true of
leaf data (64 output beats for 66 input beats at most) and of the encoded
streams of ordinary columns. Input whose LENGTH values need wide DIRECT runs
on every word can stall the input until the side buffer drains.

The compactor closes a stripe once it has read the stripe's last leaf word,
has taken the parent level's end message, and the packer has taken the
previous stripe's end record. The packer takes that record when it chooses
the previous stripe's last chunk, at least six cycles before the chunk's
first beat leaves while ``m_axis_tready`` is high. The compactor therefore closes a
stripe at the earliest 12 cycles after the stripe's end beat and about 13
cycles after it closed the previous stripe. It reads a leaf block only once
the block is whole, so a stripe whose last leaf block is full closes about
80 cycles after its end beat. At depth 2 and 3 the beats of the
deeper list blocks cover this time.

At depth 1 the end of a stripe of b beats, its end beat included, costs the
input at most 13 - b cycles, and none from 13 beats on, while the first beat
of the previous stripe's last chunk leaves no later than 17 cycles after
this stripe's end beat is accepted. When that beat leaves d cycles later
than this, the stripe end costs at most d cycles, or 13 - b if that is more.
The cost falls on the beats of the stripes that follow. A run of the
shortest stripes takes about 13 cycles a stripe at depth 1 or 2 and 17 at
depth 3, so a run of shorter stripes (the stripe end beat included) is taken
below one beat a cycle.

A level starts a block only when the block is whole, and it needs 64 cycles
to read a full block. Behind a short block of the same level, the next block
for the window under read can therefore arrive before that read ends. Freeing
the window word by word keeps the input running as long as the read stays
ahead of the write, which a unit reading one word a cycle does. A unit that
is held up by its parent's messages or its child's queue stops the input only
when the ingest catches up with its read.

Architecture
------------

Units
~~~~~

================= =================== ==================================================
unit              module              function
================= =================== ==================================================
ingest            ``ncs_ingest``      input skid buffer, tag decode, framing checks,
                                      window and validity writes, block descriptors
level lane (x3)   ``ncs_lane``        two offset windows, drops from the parent, own
                                      nulls, PRESENT bits, lengths, child drop messages
leaf compactor    ``ncs_compactor``   two leaf windows, drops from the last lane,
                                      leaf PRESENT bits, packed DATA words
PRESENT encoders  ``ncs_bool_rle``    one per lane and one for the leaf
LENGTH encoders   ``ncs_int_rle``     one per lane
side writer       ``ncs_side_writer`` packs encoder bytes into 16-byte words, one
                                      region a stream
data buffer       ``ncs_data_buffer`` 256 bits by 128, circular
side buffer       ``ncs_side_buffer`` 128 bits by 128, one region a stream
output packer     ``ncs_packer``      stream choice, chunks, output skid buffer
registers         ``ncs_regs``        AXI4-Lite in ``axil_clk``, errors and counters in
                                      ``clk``
wrappers          ``ncs_window_ram``  ``ncs_buffer_ram``, ``ncs_clock_gate`` and
                                      ``ncs_reset_sync`` as well
common            ``ncs_fifo``        ``ncs_skid_buffer`` as well
================= =================== ==================================================

Blocks and descriptors
~~~~~~~~~~~~~~~~~~~~~~

The ingest writes each block into the free window of its level: validity
into the level's flops, body beats 0 to 63 into the window's words 0 to 63.
When the block's last beat is accepted without fault it pushes a descriptor
into the level's queue: the window, the entry count, the first offset, the
closing offset and the stripe depth. A stripe end pushes an end descriptor
into the queue of every list level below the depth and of the leaf. A
dropped block sets no flag, so its window keeps the state that the older
block gave it.

The two windows of a level share its two macros by word parity. Word ``i`` of
window ``w`` is at address ``32w + i/2`` of macro A for even ``i`` and of
macro B for odd ``i``, so writes and reads of a level each alternate between
the macros. The ingest's write comes first, and a read waits one cycle when it
meets a write to the same macro.

Each window has two flags. It is held from the acceptance of a block's last
beat until the unit takes the block's descriptor, and busy from that take
until the unit reads the block's last word. The ingest never writes a held
window. The unit copies the block's validity into a register of its own at
the take and reads the words from 0 up. While the window is busy, the ingest
may write its validity and the body words below the unit's read address
(word ``i`` once the read address is above ``i``). The window is free when
it is neither held nor busy. A block taken at the read of the previous
block's last word does not disturb that word, because each word's eight
validity bits are picked with its read address.

Drop messages
~~~~~~~~~~~~~

A lane sends its child level one message for each window word whose entries
own children. A message holds the stripe depth, an end mark, the final index
``F`` and up to four ranges ``[start, end)`` in the child level's index
(counted from 0 at the stripe's first child). Every child index below ``F``
is decided: it is dropped if it lies in a range of this message or an earlier
one. ``F`` never falls from one message to the next. The ranges are sorted,
do not touch, are never empty, and lie at or above the previous ``F``. The
message with the end mark closes the stripe at that level. A lane, or the
compactor, processes an entry word only when the messages it has taken show
all the word's entries as decided, and takes the end message when it takes
its own end descriptor, dropping any messages left before it. The words of
a level are requested in index order from 0 in each stripe, and the decoder
compares only the low three bits of an index once the high bits match the
word's, which relies on that order.

Messages from lane ``k`` go to lane ``k+1`` when the stripe depth is above
``k+1``, and to the compactor when the depth is ``k+1``.

Encoders and buffers
~~~~~~~~~~~~~~~~~~~~

Encoders take their input with an end mark at each stripe end and give at
most 16 bytes a cycle to the side writer. The side writer packs each stream
into 16-byte words, byte 0 in the low bits, and writes them into the stream's
region of the side buffer. At a stream's end it writes the last, padded word
and passes the packer the stripe's word count and the bytes in its last word.
The compactor does the same with 32-byte words in the data buffer.

Streams are numbered 0 to ``LANES-1`` for the lanes' PRESENT, ``LANES`` for
the leaf PRESENT, and ``LANES+1`` to ``2*LANES`` for the lanes' LENGTH. The
side buffer holds one region of ``R`` words for each, with ``R`` = 128 divided
by the power of two at or above ``2*LANES+1`` (16 words at 3 lanes).

Memories and the rebank
-----------------------

================= ============================================ ================================
store             organisation                                 macros
================= ============================================ ================================
offset windows    2 a lane, 64 x 256, single port, ping-pong   6 x ``fakeram7_64x256``
                  blocks, words split by parity
leaf windows      2, 64 x 256, single port, ping-pong blocks,  2 x ``fakeram7_64x256``
                  words split by parity
data buffer       256 bits x 128, 4 wide by 2 deep             8 x ``fakeregfile_64x64``
side buffer       128 bits x 128, 2 wide by 2 deep             4 x ``fakeregfile_64x64``
================= ============================================ ================================

Each withdrawn two-port 128 x 64 macro is replaced by two
``fakeregfile_64x64``, bank 0 for addresses 0 to 63 and bank 1 for 64 to 127.
The read address is registered into both banks at once and bit 6 into a flop
beside them, and that flop selects the bank ahead of the read data register.
A read sampled at one edge is in the read data register after the next, as
before the rebank. The write mask is tied to all ones.

The leaf windows are not in the plan that the rebank started from. They hold
the leaf values of a block until the last lane has decided their drops, which
it can do only after reading its own whole block. Without them the input
stops for about 60 cycles in every leaf block whose children sit at the end
of their parent block.

SRAM timing
~~~~~~~~~~~

The macros have typical views only, so sign-off derates them by 10%, and
every figure resting on them is an estimate. Their clock pins are clocked
about 60 ps ahead of the registers that feed and read them. At SS this
leaves 1000 - (218 x 1.1 - 60) - 25 - 30 = 765 ps for the bank select and the
wires of the read path, and covers most of the macros' 50 ps input hold with
the launching flop's own delay.

Floorplan
---------

The core is a 1.4:1 rectangle at 53% utilization (cells, taps and macros over
the core area). The macros take 8 x 1556 + 12 x 234 = 15,256 um2. The plan's
estimate of 10,000 um2 of cells gave about 47,700 um2 of core, 258 x 185 um.
The trial synthesis gave about 32,000 um2 of cells, so the trial core is
sized from a placed cell and tap area of 33,700 um2: (33,700 + 15,256) / 0.53
= 92,400 um2, 359.9 x 257.0 um on the row and site grid. At RTL freeze
(commit 9f2b5d8) the placed cells and taps take 35,305 um2, which gives
(35,305 + 15,256) / 0.53 = 95,398 um2: a core of 365.9 x 261.4 um and a die
of 370.2 x 265.7 um. After global placement the frozen RTL takes about 35,350 um2 of cells and
taps, and after routing about 37,300 um2, with the clock tree, its repair and
the hold buffers. The core is sized for 36,700 um2, between the two, so that
the placed and the final database both lie within 53 +- 2%:
(36,700 + 15,256) / 0.53 = 98,030 um2, a core of 370.44 x 264.60 um on the
row and site grid and a die of 374.76 x 268.92 um (100,781 um2). That outline
joins the limits. Data flows west to east:

============== =============================================================
band           contents
============== =============================================================
west           input pins, ingest
lanes          one row a lane, lane 0 north: window A, the lane's logic,
               window B
middle         encoders beside their lanes, side writer, registers under the
               north pins, compactor and its two leaf windows south
east           data buffer as two columns of four macros facing each other,
               side buffer beside them, packer and output pins on the east
               edge
============== =============================================================

Four rows of 46.8 um windows (three lanes and the leaf pair) would not fit
the planned 185 um height, so the leaf windows sit in the middle band, not in
a row of their own. Windows A and B of a lane face each other across a 30 um
channel for the lane's logic, and the data buffer's two banks face each other
across the read-select channel, with the side buffer below them in the same
two columns.

The power grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps and
an M8 and M9 mesh that carries the block's supply pins. Signals route on M1
to M7.

Clock tree, gating and test
---------------------------

The tree is built from the north ``clk`` pin. Clock gates sit near the root
over each lane with its encoders, over the compactor with the leaf encoder,
and over the side writer and packer. Each gate's enable is a register, set
from the cycle before a stripe's first beat reaches the unit until the unit
has passed the stripe end and holds nothing, and forced on by reset. Lanes
beyond a stripe's depth stay gated. In idle only the ingest front, the
registers and the gate enables are clocked.

The macros' clock pins are taken off the nets before the tree is built.
Afterwards each macro gets a clock buffer of its own, fed from the nearest
net four buffer levels above the leaf nets of its branch and placed beside
that net's driver, so that the macros are clocked ahead of their registers
and no tree net carries the wire to a macro. The ``axil_clk`` tree is three
levels deep against about eight for ``clk``, so a chain of buffers at its
root brings its mean arrival at SS within about 15 ps of the mean of
``clk`` before timing repair. The tree builder balances the gated groups
with chains of delay buffers above their gates. Where port registers come
more than 30 ps after the mean, buffers are taken out of the lowest such
chain above them, as long as no port register below it comes more than
30 ps early. On the routed database, the timing ECO hangs a leaf buffer
whose port registers are still more than 40 ps late on a new repeater,
halfway to a tree buffer that leads it by that much. A last ECO changes
cells only to their threshold twins, which share the layout, so that no
wire moves. The leaf buffer above a port register that is still more than
42 ps late at SS, and the leaf's parent, go to SLVT, and the next two
buffers up as well where the register stays more than 48 ps late. Cells
on the remaining setup misses then go one flavour faster, and cells on hold
misses that have setup slack to spare one flavour slower. What no flavour
mends gets a buffer and a route of the new nets only: a data net whose far
loads come near the slew limit, and a register clock pin far from its
driver.

Scan replaces plain flops by ``SDFH`` flops and stitches 16 chains by
location, one clock domain to a chain, ``axil_clk`` on its own chain. The
``clk`` flops are cut into 15 bands of equal count from west to east, and
each band's chain runs north through its western half and south through its
eastern half, branch by branch of the tree, so that a chain crosses between
gated branches only a few times. No chain ends on a flop that captures
straight from the other clock. ``scan_en`` is also the test enable of every
clock gate.

RTL freeze
----------

The RTL was frozen at commit 9f2b5d8, three lanes, with the shared windows
of the design review's third round. It has changed since only for faults
shown by failing bench tests, at commit 6bf171a (STATUS and the register
port's acceptance), at commit 657ab4d (side-buffer regions of one chunk
and the side writer's offer) and at commit 6eefcde (a PRESENT encoder
stopped while its transfer waited for the offer), and that RTL is laid out
as a new run from synthesis with the same flow and outline. Later RTL changes need a reason
from a report, a review or a failing test. The outline that 53% utilization
gives at freeze is in Floorplan.
