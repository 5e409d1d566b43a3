Window words freed by the read
==============================

Runs: ``signoff run signoff/ncs.toml --only bench`` before and after the
change, a scratch copy of the bench with counters on the ingest's stall
causes and on each unit's reads, and ``make synth`` for the cell count.

Cause
-----

The counters put every stalled cycle on a window of the beat's level held by
its unit, never on a full descriptor queue. The unit holding the window had
taken its block at once and, in all but two bursts, read it at one word a
cycle. The block's 64 reads simply took longer than the input needed to
reach the next block for the same window:

=============== ========= ===== ======================================== =========
run             cycles    level input since the held block was whole      reads
=============== ========= ===== ======================================== =========
``dense_nulls`` 350-362   leaf  leaf block of 256, level-2 block of 128  64 in 64
``dense_nulls`` 2043-2079 leaf  leaf block of 128, level-2 block of 64   64 in 64
``workload``    3455-3506 0     stripe end, then blocks of 8, 6, 4 and 2 64 in 64
                                entries opening the next stripe
``workload``    1655-1682 leaf  leaf block of 197, level-2 block of 168  64 in 77
``workload``    1161-1179 2     leaf blocks of 457 and 207, level-2      64 in 147
                                block of 205, level-1 block of 92
=============== ========= ===== ======================================== =========

``dense_nulls`` stalled seven times (four bursts of 13 cycles and three of 37
to 42), all at the leaf. The last two ``workload`` bursts had slow reads,
held back by the child's message queue as the earlier diagnosis said, but a
full-rate read would also have stalled them, because a window was freed only
at the read of its last word. In ``dense_nulls`` the compactor took its first
leaf descriptor one cycle after the block was whole and then read every
cycle, so the short message queue ahead of it cost nothing there.

Fix
---

The two windows of a level now share its two macros by word parity (even
words in A, odd words in B), so one macro can be written while the other is
read. A unit copies a block's validity into its own 512-bit register when it
takes the descriptor. The ingest writes a window's validity as soon as the
older block in that window is taken, and writes its body word ``i`` once the
unit's read address is above ``i``. A read waits one cycle when the ingest
writes the same macro in that cycle. The lanes and the compactor export their
read address to the ingest. No macro, message queue or bench check changed.

Results
-------

From the bench logs, before and after::

    FIGURE beats_per_cycle 0.974
    NOTE 3808 beats accepted in 3907 cycles, below one a cycle (99 stalled, first at line 1137)
    FIGURE dense_beats_per_cycle 0.937
    NOTE 2538 beats accepted in 2706 cycles, below one a cycle (168 stalled, first at line 326)

    FIGURE beats_per_cycle 1.000
    FIGURE dense_beats_per_cycle 1.000

============================= ============== ==============
figure                        before         after
============================= ============== ==============
``workload`` beats a cycle    0.974          1.000
``workload`` stalled cycles   99             0
``dense_nulls`` beats a cycle 0.937          1.000
``dense_nulls`` stalled       168            0
``workload`` run cycles       4,415          4,317
``dense_nulls`` run cycles    3,095          2,963
bench runs passed             11 of 11       11 of 11
synthesized cells             250,146        257,808
synthesized area              46,900 um2     47,963 um2
============================= ============== ==============

The cells added are the validity copies and their load multiplexers: about
1,800 to 1,950 in each lane and 1,977 in the compactor, 33 in the ingest.

In the runs counted after the change (``workload``, ``dense_nulls`` and
``random`` seed 1) a unit's read was at least 2 words ahead of the ingest's
write into the same window (the leaf in ``random``), and at most 34 reads in
a run waited for a write to the same macro (lanes 1 and 2 in ``workload``).

Covered since
-------------

When the change was made, no run of the bench brought the ingest's write up
to a unit's read, and the bench passed with the read-position compare
removed from the ingest. The ``slow_output`` run, written afterwards from the
specification, holds the sink low for 20 to 200 cycles at a time over seven
stripes with full blocks at every level. With the compare removed it fails
(``column 503 DATA: byte 4560 expected 66 seen 68``), and with the compare
removed at one level at a time it fails for each level, over 12 sink seeds
each. A read that ignores the ingest's write to the same macro fails four
runs of the bench.

Timing was not run. The change adds two paths between units: the ingest's
registered write flags into each unit's macro enables, and each unit's read
address into the ingest's stall compare. The floorplan, constraints and
macro instance names are unchanged.
