Coverage and mutants
====================

Runs: ``signoff run signoff/ncs.toml --only coverage`` and ``--only mutants``
(-j 8), on commit 8ee44de for coverage and on the next commit, with the two
new rle stripes, for mutants.

==================================== ========= ======= =====================
figure                               measured  bar     run
==================================== ========= ======= =====================
RTL lines covered                    98.7%     90%     coverage
RTL branches covered                 96.8%     90%     coverage
mutants caught, all modules          25 of 30  26      mutants, before
mutants caught, all modules          27 of 30  26      mutants, after
mutants caught, control logic        20 of 20  14      mutants
==================================== ========= ======= =====================

Two survivors of the first draw got better tests, two rle stripes:

* ``ncs_bool_rle`` output layout, byte 10 stuck: a level-2 PRESENT stream
  that ends on a seven-byte literal and two equal bytes, so the stripe's last
  step sends a full literal group and a one-byte literal, eleven bytes.
* ``ncs_packer`` claimed count, bit 7 stuck: a stripe with over 128 words of
  level-2 LENGTH, so the stream's 8-bit word counts wrap.

Three survivors stand:

* ``ncs.v`` output gate enable stuck at 1: the gate stays open, which changes
  power and no port. The proof that would set it aside did not finish on the
  whole design.
* ``ncs_side_writer`` ``busy`` term stuck at 0: ``busy`` feeds only the
  unit's idle flag and so the clock-gate enable; a stream's end always
  flushes the partial word before the gate can close, so no port shows it
  (by reasoning, not shown by a test).
* ``ncs_int_rle`` bit 23 of a value packed at 24 bits: needs a list length of
  2^23 or more, about 8 million child entries, which no short run reaches.

Coverage and mutants now run in ``make test``. The mutant run takes about
four minutes.
