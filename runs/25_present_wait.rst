PRESENT encoder held by a waiting transfer
==========================================

Runs: a scratch copy of the bench with a probe test that counts, for each
side-writer stream, the transfers taken, the cycles a transfer waited for
the offer and the cycles the encoder's own input waited. Verilator at three
lanes, on the RTL of commit 657ab4d and of commit 6eefcde, 65 cases of the
probe's own, each with a partner of the same shape and beat count whose
entries are all valid. The probe is not part of the project. Then ``make
signoff`` from an empty build folder at commit 6eefcde (run 25).

Why
---

The literal-PRESENT fault of run 24 was mended by letting the side
writer's offer stand while no stream is valid, and the LENGTH encoders were
only read for the same lost cycle. The probe drove the case where several
streams are busy at once at the full lane rate. It lost no cycle in the
shapes that were expected to be hard (lists of 1 to 4 with random leaf
validity, random validity at every level, wide DIRECT lengths), since the
leaf beats give the lane slack. It lost many where a level holds long
stretches of empty lists with random validity, because then the lane runs
at 8 entries a cycle with no leaf beat behind it:

.. code-block:: text

   PROBE probe_empty_fifth beats 4296 cycles 4983 rate 0.8621 stalled 687 first_cycle 34 last_cycle 5016
   PROBE probe_empty_null05 beats 4296 cycles 5017 rate 0.8562 stalled 721 first_cycle 34 last_cycle 5050
   PROBE probe_deep2_l1_empty beats 4368 cycles 5064 rate 0.8625 stalled 696 first_cycle 34 last_cycle 5097

The partners of all three ran at 1.000. The lane's PRESENT encoder closes a
literal group every 8 cycles and its LENGTH encoder sends a header-only
DELTA transfer every few. A stream that is taken is offered again, and the
offer then stands on it while no stream is valid, so when the PRESENT group
comes out it is offered only in the next cycle. In that cycle the
encoder's byte step stopped, because it waited for a free output register,
so its input buffer filled and the lane stopped for a cycle. The lane then
took about 72 cycles for a 64-word block against 67 input beats, and once
its windows were full the input stalled. In a per-cycle trace of
``probe_empty_block`` every one of the PRESENT stream's 248 wait cycles had
the offer on the LENGTH stream.

Fix
---

A PRESENT encoder now steps on while its transfer waits, and stops only
in a step that must send (``ncs_bool_rle``, ``step``). Bytes that extend a
run or join the literal group need no output register. The side writer and
the LENGTH encoders did not change. On the RTL of commit 6eefcde the probe
cases ran as follows, and every case's output matched the model:

=============================== ================= =================
case                            657ab4d           6eefcde
=============================== ================= =================
empty lists, 20% null           0.862 (687)       1.000 (0)
empty lists, 5% null            0.856 (721)       1.000 (0)
empty lists, half null, long    0.871 (638)       1.000 (0)
empty lists, one block          0.902 (234)       1.000 (0)
depth 2, level 1 empty          0.863 (696)       1.000 (0)
the other 60 cases              1.000             1.000
=============================== ================= =================

Figures are input beats a cycle with the stalled cycles in parentheses.
On the same build (the probe's copy of the bench, whose other tests are
unchanged) the twelve runs of the sign-off bench passed, and
the short-block stripe of the design review (DR-14) went from 0.784 to
0.833 beats a cycle (455 stalled cycles against 626).

Bench
-----

The bench's ``dense_nulls`` run now also plays sixteen depth-1 stripes of
2,048 empty lists with about 20% nulls (``empty_lists``) against the same
stripes with every list valid (``empty_list_runs``), and fails when the
first take more than one cycle a stripe longer than the second. With the
encoder of commit 657ab4d and the rest of the current RTL it failed at three
lanes and at four:

.. code-block:: text

   NOTE empty_list_runs: 4304 beats accepted in 4304 cycles
   NOTE empty_lists: 4304 beats accepted in 4964 cycles
   BENCH FAIL: empty lists with nulls: 4304 beats took 4964 cycles (0.867 a cycle), all valid took 4304 (test dense_nulls, cycle 16679)

On commit f4b4c26 (``signoff run signoff/ncs.toml --only
lock,design,bench,goals,coverage,mutants -j 4``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 456 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_short_blocks_beats_per_cycle: 0.833 (at least 1)
   figures: ... bench_empty_lists_beats_per_cycle=1 bench_short_blocks_beats_per_cycle=0.833

Coverage (99.26% of lines, 99.17% of branches) and mutants (28 of 30 and
20 of 20, the same two survivors) are as on run 24's RTL. At four lanes
``scripts/four_lanes.sh`` passed 12 of 12 runs, with the short-block stripe
at 0.829 (469 stalled cycles against 641).

The new case drives only lane 0's PRESENT encoder, and the loss shows only
after a few stripes, once the lane's windows are full (0, 18, 226 and 660
cycles lost after 2, 4, 8 and 16 stripes on the old encoder).

Run 25
------

Run 24e, ``make signoff`` from an empty build folder at commit 41560fb
(the RTL and flow of run 24d), was stopped in the tree stage after about an hour,
since its RTL was no longer the one to sign off. Run 25 is ``make
signoff`` at commit 6eefcde, with 8 threads for the stages and 12 for the
router, started 3 h into a session. The session ends before its detailed
route can end, so it is expected to stop there.
