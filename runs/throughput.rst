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
