First synthesis at three lanes
==============================

Run: ``make synth`` on commit d77ccb4 (the whole RTL at three lanes), ORFS
synthesis at the WC corner with ``SYNTH_HIERARCHICAL = 1`` and
``SYNTH_ARGS = -noabc``. Figures from ``synth_stat.txt``.

The first full synthesis gave 268,796 cells and 33,770 um2 of standard cells
next to 15,256 um2 of macros, about 5.4 times the planned 50,000 cells and
3.4 times the estimated 10,000 um2. The lock's size bar (1.5 times the 100,000
cells of the limits file) is 150,000 cells.

======================== ========= =========== =====================
unit                     instances cells each  cells in all
======================== ========= =========== =====================
``ncs_int_rle``          3         31,078      93,234
``ncs_lane`` (own logic) 3         16,499      49,566
``ncs_side_writer``      1         19,736      19,736
``ncs_compactor``        1         15,163      15,163
``ncs_skid_buffer``      several   up to 3,037 about 14,500
``ncs_drop_decoder``     3         3,585       10,755
``ncs_ingest``           1         6,373       6,373
``ncs_bool_rle``         4         1,421       5,684
``ncs_packer``           1         3,974       3,974
======================== ========= =========== =====================

Cause
-----

Three LENGTH encoders held about a third of the design. Each carried its
group of 16 values through every pipeline stage, packed at all 28 widths of
the format and joined runs back to back with a 480-bit byte shifter. The
side writer gave each of its seven streams its own 16-byte shifter and a
31-byte store. The lanes and the compactor are wide by nature: 8 offsets or
values a word, 1,024 validity flops, and drop messages of 295 bits.

Fixes that followed
-------------------

* The specification's integer RLE v2 now packs at 1, 2, 4, 8, 16, 24 and 32
  bits only, which any ORC reader accepts. The LENGTH encoder packs 8 values a
  step with a 7-way select and sends header and data as separate transfers.
  Its own synthesis went from 25,485 to 17,970 cells.
* The side writer takes one encoder transfer a cycle through one shared
  rotate and keeps only the unfinished word of each stream. Its own synthesis
  went from 17,866 to 10,179 cells.

What was not done
-----------------

The lanes, the compactor and the 295-bit message paths were not reduced.

Lane count
----------

The same synthesis was run with the top's ``LANES`` set to 2 and 4 on commit
c0e74ab (``VERILOG_TOP_PARAMS``, in a scratch work folder):

====== ============= ================================ ======
lanes  cells         area (cells and macros)          macros
====== ============= ================================ ======
2      182,763       35,312 um2                       18
3      250,146       46,900 um2                       20
4      316,490       58,548 um2                       22
====== ============= ================================ ======

No lane count comes near 50,000 cells. Two lanes come nearest, at 3.7 times
the plan, and would limit the block to columns of depth 2. The planned three
lanes were kept, since the specification, the model's cases and the bench are
built for them, and the size goal stays open with its figure. A change to two
lanes would need the cases and vectors at depth 2 and a new floorplan.
