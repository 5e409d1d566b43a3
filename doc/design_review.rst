Marowijne-NCS design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding below gives the failing case, its severity, the
fix now in the specification, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

First review
------------

===== ========= ============================================== ============================================= ==============================
ID    severity  failing case                                   fix                                           covered by
===== ========= ============================================== ============================================= ==============================
DR-1  serious   With blocks in level order, lane 0's windows   Depth-first framing: child blocks hold the    ``workload``, ``random``
                fill, the third root block finds no window     children of one parent block, every           (blocks ending at every kind
                and the input stops for good. A leaf block     descendant precedes the next block of its     of boundary, partial child
                running past its parent block's end waits on   level, each list block carries its closing    blocks); ``malformed``
                a parent block queued behind it.               offset, and any other order is the ``order``  (out-of-order block)
                                                               error with a stated outcome.
DR-2  serious   One parent range applied a cycle: alternating  Touching ranges merged, at most four a word,  ``dense_nulls`` (must hold one
                null entries with one child each run at 0.41   sent as one message a word and applied in     beat a cycle), ``workload``
                beats a cycle.                                 one cycle, decoded in stages of their own.
DR-3  serious   A stripe shallower than the lane count: the    The compactor takes the drop messages of      ``random`` (depth 1 to 3
                compactor waits on a lane that never sends, or lane ``D-1``, chosen by the depth that        stripe by stripe)
                keeps the children of null roots.              travels with each message and descriptor.
DR-4  serious   A lane left gated through ``rst_n`` keeps its  Reset forces every clock gate open. The gate  ``core_reset``, ``resets``
                window flags and carry into the next stripe.   enable register and latch count in the
                                                               minimum reset length of 8 cycles.
DR-5  serious   A registered ``m_axis_tready`` with one output Two-entry skid buffer at the output.          ``workload``
                register moves a beat every two cycles, so
                leaf data halves the input rate.
DR-6  moderate  A control reset or depth write in mid-stripe   Depth and column base are copied at the       ``control_reset``
                changes a stripe in flight.                    stripe's first beat and travel with it.
DR-7  moderate  One-cycle events and commands at the 2:1       Events counted and held in the ``clk``        ``registers``
                boundary are lost or repeated.                 domain and read as levels. Commands cross as
                                                               toggles.
DR-8  moderate  Four lane rows of 46.8 um windows exceed the   Leaf windows in the middle band, three lane   floorplan run, ``floorplan_rules``
                1.4:1 core height at 53%.                      rows only. The core height is checked
                                                               against the macro stack.
===== ========= ============================================== ============================================= ==============================

Points passed to the specification without a fault: a 512-entry block carries
its 513th offset as the closing offset, a stripe's first offset may be
nonzero, an integer RLE v2 DELTA run has no 1-bit width (code 0 is a fixed
delta), and the throughput figure of the workload allows no stall cycle.

Second review
-------------

===== ========= ============================================== ============================================= ==============================
ID    severity  failing case                                   fix                                           covered by
===== ========= ============================================== ============================================= ==============================
DR-9  serious   Raw leaf values had no store while the last    Two leaf windows of 64 x 256 in the           ``workload`` (a depth-1 block
                lane decides their drops. A block whose only   compactor, ping-pong like the lanes'. They    whose children all belong to
                children belong to its last entry stops the    add two ``fakeram7_64x256`` (20 macros) and   its last entry)
                input for about 60 cycles in 132.              3,112 um2 to the floorplan.
DR-10 serious   An empty range queue cannot tell "nothing      Each message carries the final index below    ``workload`` (entries 0 to 509
                dropped" from "not yet decided": the           which every child is decided, and the         empty, 510 null with 8
                compactor either keeps values that should go   consumer waits for it.                        children, 511 with 8)
                or waits for ever on a block without nulls.
DR-11 serious   Clearing lane state at a stripe end loses the  No common clear: an end descriptor goes to    ``workload`` (a stripe ending
                next stripe's first block when it already      every level and an end message down each      on 512 empty lists, the next
                fills the other window.                        lane, and each level restarts on its own      starting without a gap)
                                                               end.
DR-12 moderate  A control reset returns a command toggle to 0  While either reset is active the ``clk``      ``registers``, ``resets``
                after an odd number of commands, so the        side loads its copy from the toggle and
                ``clk`` side sees a command; a core reset      issues no command.
                repeats the last command.
===== ========= ============================================== ============================================= ==============================

Review of the shared windows
----------------------------

The change that lets a level's two windows share its macros by word parity,
with the next block written behind the read, was reviewed against the
requirements and the specification alone.

===== ========= ============================================== ============================================= ==============================
ID    severity  failing case                                   fix                                           covered by
===== ========= ============================================== ============================================= ==============================
DR-13 serious   Root blocks of 512, 1, 1 and 1 entries with    The specification now states the RTL's two    ``rle`` (after its own
                empty lists. The specification held a window   window flags: held from the block's           stripes, root blocks of 512,
                from its descriptor to the take and also       acceptance to the take, busy from the take    1, 1 and 1 empty lists at
                freed it at its last read, so window 0 could   to the last read. The ingest writes no held   depth 3 and 1)
                be freed at cycle 131 while the second short   window, and a dropped block sets no flag.
                block was held in it, and the fourth block
                written over it.
DR-14 moderate  A level holds three blocks at most, and a full Not made. A ring of 128 words a level with    ``rle`` (then eight root
                block takes 64 cycles to read. A depth-3       the two validity beats in the ring and an     blocks of the failing stripe):
                stripe whose 512-entry list blocks give entry  eight-deep descriptor queue would hold the    0.833 beats a cycle, about 57
                511 all 513 children, with 1-entry blocks of   rate up to eight blocks of one level ahead    stalled cycles a root block;
                one child, stops the input for 49 cycles at    of its unit. The bound is stated in the       0.829 at four lanes, with the
                every root block (about 0.85 beats a cycle).   specification, Throughput.                    case's leaf validity
DR-15 minor     If a word's validity bits were picked beside   The RTL picks each word's eight validity bits ``workload``, ``random``
                its read data, a block taken at the last       with its read address, at the read. The       (blocks taken back to back)
                word's read would give that word the next      specification now says so.
                block's bits.
===== ========= ============================================== ============================================= ==============================

Status
------

The fixes of DR-1 to DR-13 and DR-15 are in the RTL and every functional
bench run passes. With the shared windows, ``workload`` and ``dense_nulls``
hold one beat a cycle. After its own stripes, the ``rle`` run plays the
stripes of DR-13 and DR-14 (test cases ``window_flags`` and
``short_blocks``) with the source always valid and the sink always ready, and
checks every output byte against the reference model. The floorplan check of
DR-8 passes at three lanes.

DR-14 stays open. Its stripe runs at 0.833 beats a cycle
(``short_blocks_beats_per_cycle``), with the input held once at every root
block, 455 cycles over eight root blocks. The four-lane build
(``scripts/four_lanes.sh``) runs it at 0.829, with 469 stalled cycles. Both
figures are for the case's leaf validity, in which each leaf value is null
with probability 0.1, drawn from the case's seed. At four lanes a
side-buffer region holds one chunk, so the leaf PRESENT stream sets when the
side writer and the packer meet, and another leaf validity can give another
figure. The
review's 49 cycles assumed that the compactor reads the full leaf block from
its arrival. In this stripe each level can decide its block only from its
parent's message for the last word, so the compactor starts later. The
specification states no rate for this case, so the bench checks only that
the input stops, as the three-block limit requires. Sign-off holds the
figure to one beat a cycle, the requirement's rate, and it stands there as
an open miss.
