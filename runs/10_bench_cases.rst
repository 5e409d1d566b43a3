Bench on the synthesized netlist, and the design review's stripes
=================================================================

Runs: ``signoff run signoff/ncs.toml --only gatesim`` (-j 6, then -j 3) and
``--only lock,design,bench,goals,coverage,mutants`` on the commit that adds
this record. The final netlist did not exist yet, so gatesim's half on it
failed to build (``files.odb: there is no file``) and only the synthesized
netlist's half is reported here.

Idle run from a random start
----------------------------

The first gatesim run failed the ``idle`` run from every start:

.. code-block:: text

   fail synth/test=idle: fails from seed1, seed2, seed3, ones: BENCH FAIL:
   stream traffic while idle (test idle, cycle 2181)

From a random or all-ones start the output skid buffer holds a valid beat
until the power-on reset reaches it, and the bench counted that beat as an
output beat. The bench's own reset check already left those first edges
out for ``m_axis_tvalid``. The bench now counts output beats only from the
fifth edge, as that check does. After the change all 48 simulations (12 runs
from three random starts and from all ones) pass on the synthesized netlist.

Stripes of DR-13 and DR-14
--------------------------

The ``rle`` run now plays two more test cases after its own stripes, with
the source always valid and the sink always ready, and every output byte is
compared with the reference model:

* ``window_flags``: root blocks of 512, 1, 1 and 1 empty lists at depths 3
  and 1, and a variant with a fifth root block (DR-13).
* ``short_blocks``: eight root blocks of the depth-3 stripe of DR-14, whose
  last entry of every 512-entry list block has all 513 children, followed by
  1-entry blocks of one child.

Each was seen to fail once with one expected byte changed in a scratch copy
of its vectors, and the short-block stripe fails its stall check when the
short blocks are left out.

========================================= ================== =========
figure                                    measured           bar
========================================= ================== =========
``bench_beats_per_cycle`` (workload)      1.000              1.0
``bench_dense_beats_per_cycle``           1.000              1.0
``bench_short_blocks_beats_per_cycle``    0.771              1.0, open
RTL lines, branches covered               98.7%, 96.8%       90%
mutants caught, all modules, control      27 of 30, 20 of 20 26, 14
========================================= ================== =========

The short-block stripe holds the input for 82 to 86 cycles at every root
block (674 of 2,955 cycles), more than the 49 that the design review
estimated, because each level decides its block only from its parent's
message for the last word. The miss stands in ``signoff/pending``. The three
surviving mutants are those of run 05.
