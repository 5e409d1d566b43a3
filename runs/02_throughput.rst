Throughput of the workload and dense-null runs
==============================================

Runs: the bench's ``+test=workload`` and ``+test=dense_nulls`` on the RTL,
built with Verilator as ``signoff run --only bench`` builds it. The figure is
input beats accepted over the cycles from the first to the last accepted
beat, with the source always valid and the sink always ready.

================================================ ============ ============
RTL                                              workload     dense_nulls
================================================ ============ ============
first whole design (d77ccb4, LENGTH fixed)       0.958        0.872
one descriptor queue a level in the ingest       0.958        0.872
drop decoder taking two messages a cycle         0.974        0.937
================================================ ============ ============

The bench reports the first stalled input line (``workload.in`` line 1137,
``dense_nulls.in`` line 326) and the stall count (99 and 168).

Diagnosis
---------

With one message a cycle, a child word that spans two parent messages cost
two cycles, which dense data (about 12 children and up to four ranges in
every parent word) hits on most words. The decoder now evaluates the head
message and the next together.

The stalls that remain were traced with counters in a scratch copy of the
bench. In ``dense_nulls`` all 168 are window stalls at the leaf level, in
bursts of about 13 cycles, while both leaf windows are held. The compactor
reads at full rate once it starts, but it starts late: at each stripe start
lane 2 is stopped for about 58 cycles, because the compactor takes no message
before it holds the stripe's first leaf descriptor, which comes only when that
whole leaf block is written. Only six messages fit between lane 2 and the
compactor (four in the decoder, two in the lane's output buffer), while lane 2
must run about a block ahead. In ``workload`` the same chain splits the
stalls over level 0 (51), level 2 (18) and the leaf (27).

Letting the compactor choose its parent lane from the message's own depth
before its first descriptor was tried in a scratch copy and changed nothing,
since the message queue still fills.

Open
----

A message store of about one block (64 messages) ahead of the compactor and
each lane would let a level run a block ahead of its child. In flops it would
cost about 19,000 per level, so it needs a RAM behind a wrapper and another
macro in the budgets. This is an architecture change and was not made. The
throughput goal stays open with the figures above.

The record "Window words freed by the read" later traced the leaf stalls to
the window held until its last read, and closed both goals without a larger
message store.

How the rate is judged
----------------------

The bench first failed the two runs on their rate. With two runs failing
and no mutant on, signoff could neither measure coverage nor draw mutants.
The bench now prints the figure and a NOTE line with the stall count, and
checks every output byte as before; the rate is judged by the goals:
``bench_beats_per_cycle`` at least 1.0 from the locked limits, and
``bench_dense_beats_per_cycle`` at least 1.0 from ``signoff/ncs.toml``. Both
stand open in ``signoff/pending`` with the figures above.
