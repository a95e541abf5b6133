Throughput of the first RTL
===========================

The bench's workload run gave 4,107 solve cycles against 1,800 and 9,298 refactorization
cycles against 7,200 (run B1). A phase monitor on the top's ports split the solve:

==============  ========  ========
phase           B1        B2
==============  ========  ========
injection       1,018     520
forward sweep   645       570
back sweep      1,320     830
read-out        1,130     578
solve           4,114     2,499
refactor        9,298     7,529
==============  ========  ========

Cause
-----

- Injection and read-out took two pipeline ops per 64-bit word, so each unit moved half a word
  a cycle.
- Four update credits did not cover the six-cycle update round trip, so conductance words ran at
  two thirds of the stream rate.
- The walker read each column's multiplier, waited for it, and only then issued the column's
  updates. In the back sweep it also spent an op on writing x(j).
- One reciprocal unit (16 cycles) held the staging path behind each pivot.

Fix (run B2)
------------

- Word write and word read ports on the scatter buffer, one op per word.
- UPDATE_CREDITS raised to 8.
- The walker folds the multiplier read into the last update of the row, prefetches diagonals
  and partial-sum sources, and writes x(j) through a put port that takes no op.
- Two reciprocal units take pivots in turn.

The partition placed again at -1.4 ps with 44,853 cells (run 4).

Still open
----------

Both targets are still missed. Each unit issues about 330 ops a sweep one at a time, and the
phases run one after the other. Overlapping them gains little on the reference network, because
unit 7 receives its injections last and holds all separator columns. The next steps are a
second buffer read port (so multiplier reads take no issue slot), host column orders that
interleave independent subtrees inside a unit, and spreading the separator columns over the
units.

Host schedule and overlapped injection (run B3)
-----------------------------------------------

The refactorization now meets its target and the solve still misses it. The bench's workload
run, before and after:

.. code-block:: text

   worst solve 2499 cycles (target 1800), worst refactorization 7529 cycles (target 7200)
   worst solve 2435 cycles (target 1800), worst refactorization 6933 cycles (target 7200)
   REFACTOR 4528 and SOLVE 2433 cycles by the block's own count

Cause
~~~~~

We split the sweeps per unit with a monitor bound to the walkers (kept out of the repository).

- In the refactorization every unit but unit 7 was done with barrier 0 by cycle 3,025 of the
  sweep. Unit 7 then spent 880 cycles on the three separator columns of barrier 1 and 1,047 on
  the five of barrier 2, although these columns hold only 12 to 21 U entries each. A remote
  column that might bring eight entries or more was asked for only when its job reached the
  stream reader, which then waited about 13 cycles for the answer, and the requests of the
  columns behind it waited too. The host numbering also spread each separator's U part over
  sections 0, 1 and 3, so most remote columns were fetched once per section.
- The conductance frames sent every entry, fill and partial-sum sources as zero (2,277 cycles).
- In the back sweep the U entries went out in stored order, by increasing row, so the update of
  the next column's row came last. At the top of each subtree, where every column depends on the
  one before, a column cost 25 to 33 cycles.
- The forward sweep started only once all 512 injection words had been performed.

Fix
~~~

- Conductance frames carry the entries of A, interleaved over the units, and skip fill only
  where a gap is longer than two entries (``model/vectors.py``).
- The host numbers the tops of the subtrees (columns whose structure reaches another unit or a
  later barrier segment) last in their segment (``boundary_key`` in ``model/host.py``). They now
  share section 3 with the separators, and the refactorization sends 83 remote requests in place
  of 200.
- Factor entry bit 61 (``single``) tells the walker that column ``row`` of a U entry has at most
  seven L entries in every section, so its request goes out ahead like that of a short column.
  The host sets it, and the walker only reads it (``lu_pkg``, ``lu_walker``).
- The back sweep takes the U entries of a column in decreasing row order.
- The sequencer starts the forward sweep when the injection header is taken, and each unit's
  walker waits for its own 64 words (``lu_ingress``, ``lu_column``, ``lu_walker``).
- The ``worst_order`` case keeps the plain height numbering. With the new numbering in every
  reference case, a mutant of ``lu_column`` survived (``issuer_free`` stuck at 1 where the walker
  takes a remote response), which the old workload caught, and the partition's mutant score fell
  to 25 of 30. The old numbering in ``worst_order`` catches it again.

=======================================  ============  ===============
step                                     solve cycles  refactor cycles
=======================================  ============  ===============
B2                                       2,499         7,529
conductance frames without fill runs     2,499         7,385
subtree tops last                        2,503         7,203
``single`` flag                          2,503         7,018
back sweep in decreasing row order       2,461         7,015
injection with the forward sweep (B3)    2,435         6,933
=======================================  ============  ===============

After the change the refactorization splits into 2,125 cycles of conductance words, a sweep of
4,528 and about 280 cycles in which the bench polls STATUS. The solve splits into 1,078 cycles
from the injection header to the end of the forward sweep, 780 for the back sweep and 577 for
the read-out. With the arithmetic's special values and the walker's binary stream state of the
same commit, ``lu_column`` synthesizes to 47,363 cells (9,408.6 um2) against 47,139
(9,411.6 um2) before. All eight bench runs pass.

Still open
~~~~~~~~~~

The solve is 635 cycles over its target, and what is left does not yield to the host schedule.

- Unit 7 gets its injections last and then sweeps a subtree of 117 columns and the separators,
  so overlapping the injection saved only 26 cycles. The other units wait for it at barrier 1.
- Each unit issues about 330 operations a sweep, of which about 120 are multiplier reads, at
  0.8 a cycle in the forward sweep and 0.6 in the back sweep. In the back sweep every unit also
  waits about 220 cycles for unit 7's separator columns.
- Spreading the separator columns over the units, as planned after run B2, adds a barrier at
  every change of unit along their chain. With the host's ``gather_top`` off the workload took
  2,661 solve cycles and 7,467 refactor cycles (four barriers, before the RTL changes).
- The egress gives credits to one unit at a time and waits for the last word of a unit before
  the next, which costs 64 cycles a read-out.
- The cycle model, set to the RTL as built, reaches no chain length below 1,800 on its chain
  family (best 1,994). Multiplier reads that take no issue slot and a look-ahead of four columns
  would be needed, together with a read-out that starts per unit as its back sweep drains.

Coverage and mutants pass at both levels with this RTL and the partition's own bench
(``lu_column`` 27 of 30 and 19 of 20 mutants caught, ``dabola_lu`` 27 of 30 and 15 of 20). Placement and timing were not rerun,
so the new walker paths (``upper_head.single`` into the job, the decrementing stream address
and the ``injected`` gate on column start) have not been timed.
