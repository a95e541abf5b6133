Survivors of the top's mutant run 28
====================================

The mutants group of the top's full sign-off run on run 28 caught 26 of 30 mutants over all
modules and 15 of 20 in control logic, and left nine survivors. We applied each by hand in a
scratch copy of the RTL, in the drawn instance alone, and ran every run of the top's bench. All
nine passed every run, as in the sign-off run, and each was then traced to its cause.

Two survivors had no stimulus that reaches them. The bench now has a twelfth run,
``isolated``, on a new case of the same name: eight separate networks, one a unit, each a node
tied only to ground followed by a binary tree of eight nodes. It solves three steps back to back,
then twice resets the core and refactors with a zero pivot in every unit, first in local column 0
and then in column 1, and ends with a clean refactorization and a solve. Both kills rest on the
specification's rules, not on a cycle count: every voltage word must match the model and the
run must end, and every zero pivot must set top STATUS bit 3 and the unit's pivot-zero bit.

- ``lu_recip.sv:160`` (``pivot_zero`` not set, reciprocal unit 1 of unit 0). The two reciprocal
  units take pivots in turn, and unit 0 of ``one_server`` has 96 columns, so its one zero pivot
  (column 0) always went to reciprocal unit 0. In ``isolated`` the core reset puts both zero-pivot
  refactorizations in the same state, so column 0 and column 1 reach different reciprocal units.
  The mutant fails the second: ``unit 0 STATUS reads 00 after a refactorization with a zero
  pivot in the column after it``.
- ``lu_walker.sv:1566`` (``read_seen`` set from the start of a sweep, unit 5). The mutant takes the
  first multiplier of a sweep as a pair row when its row is the other row of the previous
  sweep's last read. In the back sweep the pipeline still holds that row, so the value is right.
  In the forward sweep the injection words have dropped it, and the walker waits for ever. No case
  had a forward sweep that starts on the other row: the back sweep ends with a read of row 0, and
  in all four cases column 0 of unit 5 has forward work, so the forward sweep starts on row 0. In ``isolated`` column 0 has none, so the second and
  third forward sweeps start on row 1. The mutant hangs the second solve (watchdog after 87,852
  cycles, 513 of 1,026 voltage words out).

Four survivors change nothing that the block's neighbours can see, and are proved so by
``make check-top-survivors`` (sby, ``tests/formal/top_survivors``). ``make check-top-survivors-fails`` runs
each check on a broken input, and each fails.

- ``lu_fifo.sv:91`` (a request station's ``read_select`` stuck at 1). A station holds one stored
  entry, so ``read_select`` is one bit and always 1 after a reset. It differs only before the
  first reset, which the tool's own proof does not assume. The station (24 bits, two entries) is
  proved equal to its mutant by PDR, with ``rst_n`` low at the first edge, any later resets and
  any starting values: ``head_valid`` and ``count`` in every cycle, ``head_data`` with
  ``head_valid``. The same mutant in a three-entry FIFO fails.
- ``lu_egress.sv:184`` (bit 4 of the arrival sum stuck at 0 in the compare that ends
  ``receiving``). The two compares differ only at a sum of 528, and the egress never counts
  more than 512 words in a frame, because a unit sends one word for each credit. With units that
  do so, k-induction (depth 6, 10 to 14 minutes) proves that both compares agree wherever the compare
  decides ``receiving``, so the mutant takes the egress's own path in every state it reaches.
  With units that send without a credit the check fails.
- ``lu_writeback.sv:128`` (slot 7's value gate without its reset). The slot register has no
  reset, and the gate's reset term only loads it with don't-care data during reset. PDR proves
  that the issue, the reciprocal start and ``store_valid`` use a slot only after its own enable
  has loaded it since the last reset. Outside that the mutant differs only in ``store_data`` while
  ``store_valid`` is low and in ``scale_result`` while ``scale_done`` is low. That the factor
  store and the walker read these only with their valid signals was read from the RTL, not proved.
  A write-back that issues a slot before its value arrives fails the check.

- ``lu_update_receiver.sv:153`` (``head_injection`` held at 1 where it selects
  ``head_blocked``, unit 3). The mutant holds column-table updates and reserved kinds at the head
  while ``op_ready`` is low. The receiver is proved equal to its mutant by k-induction (depth 4,
  7 s), every output in every cycle, from any start of the registers without a reset. The
  harness assumes what the specification states of the receiver's neighbours, each rule beside
  its assumption:

  ======================================================  =========================================
  assumption                                              rule
  ======================================================  =========================================
  at most eight updates sent and not yet credited         interface, Credits
  only kinds 0 to 4 and 6 are sent                        interface, Update bus
  both copies start with the same injection order fields  interface, Factor store entry (the
                                                          order is kept through a core reset
                                                          and undefined before its first load)
  kinds 0 to 3 arrive only while the unit is between      specification, Resources where requests
  sweeps                                                  meet (update bus write and a sweep)
  no sweep and no injection word reaches the unit while   specification, Frames and Solve (a
  one of its kind 0 to 3 updates is still to be           refactor header waits for every credit,
  performed                                               and a solve needs valid factors)
  ``op_ready`` is high between sweeps                     specification, Internal interfaces,
                                                          update receiver and pipeline
  ======================================================  =========================================

  The last rule was not stated before, so we added it. It follows from the walker's
  ``seq_done``, which waits until the pipeline is idle, and from the pipeline's ``op_ready``,
  which is low only while its skid register holds an operation. The invariants tie every update
  in the receiver to the harness's record of what was sent and not yet credited, so every
  column-table update at the head arrived between sweeps, and none has started since.
  With the last assumption left out (a pipeline that may be busy between sweeps), the outputs
  differ at step 7 (``check-top-survivors-fails``).

Three survivors change only the order or timing of responses. The tag places every response
and no output changes, so a bench that sees only the ports could fail on them only by a cycle
count. They stay survivors of the sign-off run. Checkers bound inside the design now fail on
each of them (see Checkers for the timing survivors):

- ``lu_round_robin.sv:23`` (bit 7 of requester 1's response arbiter ``after_last`` inverted).
  Server 7 loses its turn in the round robin, or keeps it. The crossbar run's last
  refactorization takes 6,348 cycles by the block's count against 6,341.
- ``lu_walker.sv:1158`` (bit 1 of ``diagonal_asked``'s increment inverted, unit 4). The count
  runs ahead of the true one by 0, 2 or 4, so the diagonal FIFO stops taking diagonals at 4 or
  6 of 8 entries. It could overflow only at 8 entries, and no run fills it past 7. The crossbar
  run's last refactorization takes 6,374 cycles against 6,341, and its second solve 3,821
  against 3,814.
- ``lu_walker.sv:441`` (the planner compare in ``ahead_col`` inverted, unit 4). This turns the
  planner's read-ahead of the next column word off, so the planner reads each word itself. The
  planner runs ahead of the stream reader, and every run gives the same cycle counts.

Results
-------

``signoff run signoff/dabola_lu.toml --only lock,design,bench,mutants -j 2`` on commit 0262d55:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 135 s
   PASS  mutants      2 of 2 items passed, 2337 s
   SIGNOFF PARTIAL dabola_lu (not signed off): 3 passed; not applicable: lock

=====================  ===================  ====================
mutants                run 28               after
=====================  ===================  ====================
all                    26 of 30 (86.7%)     27 of 30 (90.0%)
control                15 of 20 (75%)       16 of 20 (80%)
survivors              9                    7
=====================  ===================  ====================

The draw is the same. The seven survivors are the four proved above and the three timing
ones.

=================  =================  =================
run                run 28             after
=================  =================  =================
workload           41 us, 4.5 s       41 us, 3.3 s
worst_order        49 us, 6.4 s       49 us, 3.7 s
one_server         41 us, 6.4 s       41 us, 3.2 s
crossbar           45 us, 4.8 s       45 us, 3.7 s
isolated                              23 us, 2.0 s
core_reset         37 us, 6.7 s       37 us, 3.2 s
ring_reset         21 us, 4.0 s       21 us, 1.5 s
ring_access        42 us, 6.9 s       42 us, 3.1 s
late_ring_clock    15 us, 1.9 s       15 us, 1.1 s
back_to_back       36 us, 6.3 s       36 us, 3.8 s
readout_reset      25 us, 2.4 s       25 us, 1.9 s
output_skid        27 us, 2.3 s       27 us, 2.3 s
all                379 us, 52.7 s     402 us, 32.7 s
=================  =================  =================

Simulated time and the bench group's wall time, as sign-off logged them. Run 28's figures come
from a full run with eight threads on a loaded machine, so only the simulated times compare.
``isolated`` adds 23 us, about 6%.

With review V10's term removed from ``fill_skip`` (the walker in a scratch copy), all twelve runs
pass with the same outputs and cycle counts, so V10 stays open.

Not checked: the lock group was not applied in the bench's own runs; run 29's full sign-off run
passes it. The egress and write-back results are lemmas on the original design, and the step from them to
equivalence is the argument above. For the three failing proofs, sby's replay of the AIGER
counterexample into a trace stops at a witness it cannot map (``free[8:0]``), so
the checks run with ``aigsmt none`` and leave no trace.

Checkers for the timing survivors
---------------------------------

The specification did not state the rules that these three break, so we added them under
Internal interfaces (crossbar arbiters, diagonals of the back sweep, column table read-ahead).
Two checkers in ``tests/top_checks`` hold the design to them:

- ``lu_round_robin_check`` is bound to all 16 arbiters. It keeps its own turn from its own
  grants, and each grant must go to the first requester after the last one granted, or to the
  lowest after a reset.
- ``lu_walker_check`` is bound to all eight walkers. At the walker's ports it counts, from
  ``seq_start``, the diagonal reads that the factor store takes, the diagonals that arrive and
  the scalings. ``diagonal_asked`` must equal the reads taken, at most eight may be asked for
  and not yet scaled, a scaling must not come before its diagonal, and the prefetcher must
  offer a waiting diagonal read while fewer than eight are outstanding. The read-ahead
  assertion tracks the column table port itself. In every cycle in which the planner works on a
  column, the port is free, the planner needs no word of its own, no next word is asked for or
  held and the next column is 0 to 127, the walker must read the next column's word.

Sign-off's bench may not hold them. With both files in ``design.json``'s bench (then under
``tb/``), ``signoff run signoff/dabola_lu.toml --only lock,design,bench`` fails its design
group:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design: tb/lu_round_robin_check.sv:42 bind lu_round_robin, tb/lu_walker_check.sv:110 bind lu_walker

The bench's file list is therefore unchanged, and ``make check-top-checks`` builds the same
bench with the two checkers in a Verilator build of its own (sign-off's options for unknown
values and optimization) and runs all twelve runs. All twelve pass on the design, and so does
the sign-off bench, which is unchanged.

The mutants group could not use the checkers anyway. It simulates the mutated design as one
flat module that Yosys writes with its own net names (``mutants/mutated.v`` of the top's last
full sign-off run, after ``flatten`` in its ``read_slang.ys``), so no ``lu_round_robin`` or
``lu_walker`` instance is left to bind to. The three stay survivors of the sign-off run, and
their kills were shown only by hand-applied mutants (``make check-top-checks-fails``). The
sign-off run's mutants group has not been run since the checkers were added. It reads nothing
that changed.

``make check-top-checks-fails`` applies each mutant as a patch to a copy of the RTL
(``tests/faults``), in the drawn instance alone: the arbiter by a parameter set only for
requester 1's response arbiter, the walker behind ``unit_id == 4``. The checkers are bound to
every instance. With all twelve runs:

==========================  ==============  ========================================================
mutant                      runs that fail  first message
==========================  ==============  ========================================================
``lu_round_robin.sv:23``    crossbar        ``Assertion failed in dabola_lu_tb.dut.u_xbar.``
                                            ``g_response_egress[1].u_arbiter.u_round_robin_check:
                                            grant 01000000 for requests 11000000, round-robin
                                            order after requester 6 gives 10000000``
``lu_walker.sv:1158``       10 of 12        ``Assertion failed in dabola_lu_tb.dut.u_column4.``
                                            ``u_walker.u_walker_check: diagonal_asked is 3, the
                                            walker has sent 1 diagonal reads in this sweep
                                            (1 mod 16)``
``lu_walker.sv:441``        10 of 12        ``Assertion failed in dabola_lu_tb.dut.u_column4.``
                                            ``u_walker.u_walker_check: column table port free and
                                            the word of column 1 not read ahead (col_valid 0,
                                            col_addr 1)``
==========================  ==============  ========================================================

The arbiter mutant grants server 6 a second time while server 7 waits, so server 7 has lost its
turn. Only the crossbar run fails on it. The walker mutants fail at the first diagonal read of
a back sweep and while unit 4 works on its column 0, and pass only ring_access and
late_ring_clock, which start no sweep. The target runs crossbar for the arbiter and isolated for the walker.

The other walker assertions were each seen failing on a bad input in a scratch copy. With the
count assertion off, the ``diagonal_asked`` mutant fails isolated, workload and crossbar on
``diagonal read held back with 4 of 8 diagonals outstanding``. With the checker's bound set to
four, the real design fails the same runs on ``5 diagonals asked for and not taken by a scaling,
the FIFO holds 4``. A probe in the checker gives at most 7 diagonals outstanding over the twelve
runs (6 in unit 4), so the bound of eight is not reached in any run, and whether it can be
reached is still not decided. With ``lead_ok`` held at 1, the stream reader no longer waits for
its diagonal, yet every run passes, because the prefetcher stays far enough ahead. With the
prefetcher also held to one outstanding diagonal (and the held-back assertion off), the same
runs fail on ``scaling 4 takes a diagonal before it has arrived (3 arrived)``.

=====================================  ======================  ======================
time                                   before                  after
=====================================  ======================  ======================
sign-off bench group                   75 s (runs 38.7 s)      67 s (runs 35.1 s)
twelve runs, CPU, three rounds         61.2 s (no checkers)    61.5 s (checkers)
=====================================  ======================  ======================

The sign-off bench is the same before and after, so only the load changes its time. The second
row is the own check's build with and without the checkers, their runs taking turns on a
machine with a load of 6 to 18 on 15 cores. An earlier round, before the arbiter checker
skipped cycles without requests, gave 74.7 s against 81.7 s (9% more).

Not checked: the mutants group with the checkers, which cannot see them; the checkers from
random or all-ones starts, since ``make check-top-checks`` runs from Verilator's default start
only. Neither CI nor ``make signoff`` runs ``make check-top-checks`` yet.

Write-back slot 0, row bit 6
----------------------------

The top's mutant run on RTL 72b4627 (``signoff run signoff/dabola_lu.toml --only
lock,design,bench,mutants``) passes its bars and lists one survivor that no check covered:

.. code-block:: text

   survivor 1 (all): rtl/lu_factor_store.sv:160: u_column4.u_factor_store.g_wb_slot[0].data[38] inverted (Yosys's $dff, pin Q, bit 38 of 64)

Bit 38 of a factor entry is bit 6 of its row field (Factor store entry, bits 41:32). The
write-back sends the entry's upper half as the walker read it, so the slot carries the stored
row, and the factor store writes the slot's word to the bank when the slot is the queue's head.
The row is read back in the next refactorization: the walker takes ``row[7:0]`` as the buffer
row of a local load, an update and a staged entry, and the server returns the row in every
factor response. Solves address rows by owner and local index or slot, not by the row field.
The mutant therefore changes visible results, and no formal proof of equivalence applies.

It survived because no run reaches it. A write-back waits in the two-entry queue only when a
remote read takes its bank in the same cycle (update bus writes do not meet a sweep), and the
first one after a reset goes to slot 0. A probe in a copy of the design counted the queued
write-backs per unit over all twelve runs. Only ``crossbar`` (318), ``one_server`` (16) and
``back_to_back`` (8) queue any, and none in unit 4. In ``crossbar`` unit 4's part of the
network meets no remote read of its bank.

We first added a thirteenth run on a case of its own. Sign-off's design group allows at most
twelve runs (``fail bench/runs: 13 runs (at most 12)``), so the run ``crossbar`` now plays its
network twice: as before, and then with unit u's columns in unit u + 2 (mod 8), with its own
structure load, two refactorizations and three solves. Unit 4 takes unit 2's part. With the
second layout played alone, the probe counts 45 write-backs through unit 4's slot 0, 23 in its
first refactorization and 22 in its second. The first layout's 11,825 input and 1,539 output
words are unchanged.

``make check-slot-row-fails`` applies the mutant by hand (``tests/faults/wb_slot_row_bit6.patch``,
unit 4 alone) and runs ``crossbar`` with the checker build of ``tests/top_checks``. The run must
fail, and its first wrong voltage must come after the first layout's output words. The mutant fails on three voltage words of the second layout's third solve, the first solve
after a refactorization that read the inverted rows back. The first layout passes, as in the
sign-off run:

.. code-block:: text

   [74489773] cycle 67047: output word 2898 (expected word 2898): got 3da4519e3defecd1, expected 3da4519e3e1c600e
   [74734193] cycle 67267 ring cycle 7474: 3 output mismatches from output word 2898
   BENCH FAIL crossbar

The run takes 82 us of simulated time where it took 45 us, and sign-off's bench group notes
that the twelve runs now take 42 s together, over the 40 s beyond which it warns that the
mutants and gate-level groups slow down:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 231 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The mutants group was not run again, so the kill in the sign-off run itself is not yet seen.

Checks on RTL 72b4627
---------------------

The RTL changed since the survivor checks last ran: the update receiver decodes the injection
order in pairs of buffer words, and the walker and the ingress changed too. We ran every
survivor check of both levels on it, one at a time, on a machine with a load of 10 to 14 on 15
cores. Every fault patch and every mutated copy still applies to its line.

==============================  ======================================================  =========
target                          result                                                  time
==============================  ======================================================  =========
check-top-survivors             PASS: station (PDR), egress (k-induction, depth 6),     23.0 min
                                write-back (PDR), receiver (k-induction, depth 4)
check-top-survivors-fails       PASS: all four checks fail on their broken inputs,      12 s
                                the receiver at step 7 on ``assert (original ==
                                mutant)``
receiver task of                PASS with kind 6 allowed (k-induction, depth 4)         28 s
check-top-survivors
check-top-survivors-fails       PASS again with kind 6 allowed, the receiver at step 7  11 s
check-survivors                 PASS: section read and bank enable                      14 s
check-survivors-fails           PASS: both copies that never read fail the basecase     6 s
check-ahead-col                 FAIL on the pair of ``kword_local`` (basecase, step 5)  15.9 min
check-ahead-col                 PASS with the harness brought up to date                30.2 min
check-ahead-col-fails           not finished: BMC at step 3 of 16 after 45 min,         stopped
                                stopped (it failed at step 13 in 22 min before)
check-slot-row-fails            PASS: the crossbar run fails from output word 2,898,    13.4 min
                                in the second layout
check-slot-row                  PASS: the crossbar run on the original design           14.0 min
==============================  ======================================================  =========

The egress proof took 22.4 minutes where it took 10 to 14, and the receiver proof 20 s where it
took 7 s. Both receiver results in the first rows still rest on the old rule that the ingress
sends kinds 0 to 4 only. The interface now adds kind 6 (ordered injection), which the receiver
looks up in its order fields. The receiver harness now allows kind 6, counts it with the
injection words (it may arrive in a sweep and takes no part in the rule on structure and
conductance updates), starts both copies with the same order fields and gate latches, and
asserts both equal in every cycle. The receiver proof then passes in 28 s and the failing case
still fails at step 7 on the outputs. With the order fields free at the start, the invariant on
them fails at step 3, a check made in a scratch copy. The full ``make check-top-survivors`` was
not run again after this change, because its egress proof takes over 20 minutes and reads
nothing that changed. The change to the partition survivor 102 harness is described in its own
record.

``make check-ahead-col-fails`` on the updated harness stayed at step 3 for the whole run, so
the failing case of the partition survivor is not yet seen on RTL 72b4627 and stays open.
