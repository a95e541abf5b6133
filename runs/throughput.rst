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

Read-out during the back sweep (run B4)
---------------------------------------

The solve drops from 2,435 to 1,945 cycles and still misses its target by 145. The
refactorization is unchanged. The bench's workload run, before and after:

.. code-block:: text

   worst solve 2435 cycles (target 1800), worst refactorization 6933 cycles (target 7200)
   worst solve 1945 cycles (target 1800), worst refactorization 6933 cycles (target 7200)

Cause
~~~~~

We split the cycles per unit with a monitor bound to the walkers (kept out of the repository).

- The read-out waited for the slowest back sweep and then took 577 cycles, of which 56 were the
  egress's pauses between units. Unit 0 drained last (777 cycles into the back sweep), so a
  read-out that starts per unit as its sweep drains gains only those pauses. The earlier
  estimate of 2,003 cycles for such a read-out did not hold for this RTL.
- The eight units finish their back sweeps within 60 cycles of each other, but each finishes
  its columns from the top row down. The voltages of the top rows were final long before the
  frame could send them.
- In the back sweep the stream reader fetched the entries of the next columns through an
  entry FIFO of eight, so a multiplier read could go out only about three columns ahead of the
  op issuer. The read and the scaling take about 12 cycles, and the units waited 115 to 231
  cycles for multipliers in the back sweep.

Fix
~~~

- Voltage word w carries buffer word ``63 - w div 8`` of unit ``w mod 8``, so the frame takes
  the units in turn from their top rows down (``model/vectors.py``). Each unit sends a word
  once the back sweep has put x(j) of both its rows, and the word read goes ahead of the column
  operations (``lu_walker``). The read-out is part of the back sweep, and mode 3 is no longer
  sent. The expected streams in ``tb/vectors`` were written again for the new word order.
- The egress starts the frame with the back sweep. It hands out credits in frame order, 64 to
  each unit, into a buffer of 16 slots in which each word lands at its index, so that units
  may answer in any order and frames never interleave (``lu_egress``, ``lu_sequencer``).
- The walker's entry FIFO holds 16 entries in place of 8.

=============================================  ============  ===============
step                                           solve cycles  refactor cycles
=============================================  ============  ===============
B3                                             2,435         6,933
entry FIFO of 16                               2,358         6,933
read-out per unit as its sweep drains          2,283         6,933
interleaved frame, word reads in free slots    2,077         6,933
word reads ahead of column operations (B4)     1,945         6,933
=============================================  ============  ===============

The solve now splits into 1,077 cycles from the first injection word to the start of the back
sweep and 868 for the back sweep with the read-out. In the back sweep every unit waits about
205 cycles for unit 7's separator columns. The units then finish their top rows slowly, because
the subtree tops hold most of the U entries, and their bottom rows fast. The output sends one
word a cycle, that is one row pair of every unit in eight cycles, so it cannot catch up at the
end what it lost at the start. Unit 0, for example, has put x down to row 96 after 472 cycles
and down to row 0 after 714, when only 46 of its 64 words have left:

.. code-block:: text

   X u0 t 472 x_floor 96 words 15 credits 1
   X u0 t 573 x_floor 64 words 28 credits 1
   X u0 t 714 x_floor 0 words 46 credits 0

The last word leaves at about 472 + 48 x 8 = 856 cycles, close to the 868 measured.

We tried and dropped these, because they did not gain on the workload:

- Injection words taken by the units in turn, with a unit using a row as soon as its word has
  arrived: 2,074 cycles against 2,077, both with word reads in free slots, and 2,124 with the
  words unit by unit. The first columns of a unit update rows near the top of its subtrees,
  whose words come last.
- A read-out buffer of four words per unit in place of two: 1,946 against 1,945.
- Multiplier reads that return from the pipeline's read stage when no writer of the row is in
  flight: 1,939, for a tag and a bypass register in the pipeline.
- A side read of the scatter buffer for multipliers, beside the op stream, with results
  written back to their pre FIFO entries out of order: 1,954 with priority over the issue
  stage and 2,033 without. The multiplier reads are not what holds unit 7 up.
- The separator columns in unit 0, which gets its injections first (``map_units`` in
  ``model/host.py``): three barriers in place of two, and 1,081 cycles to the end of the forward
  sweep against 1,065.

The cycle model, with the read-out and look-ahead set as built (``overlap_output`` now models
the interleaved frame, ``lookahead`` 3), gives 1,923 cycles on the workload against 1,945 in the
bench. With multiplier reads that take no issue slot it gives 1,770, and with a look-ahead of
four columns as well 1,759. The RTL experiments above reach no part of that gain, so the step
left is to take multiplier reads and diagonal reads off the shared paths of the walker (one
store read and one operation a cycle), above all in unit 7, or to spread the work of unit 7 over
the units.

``lu_column`` synthesizes to 50,215 cells (9,812.2 um2) against 47,363 (9,408.6 um2) at ae89df3.
About 2,600 of the 2,852 cells are the eight added entry slots with their row comparators. With
an entry FIFO of eight the same RTL takes 2,032 cycles. The placed partition
(``make place-lu_column``) gives:

.. code-block:: text

   cells 47675 (taps 2699 and macros 6 not counted)
   cell area 6867 um2
   LVT 11688, RVT 25775, SLVT 10212 (21.4%)
   setup at SS: WNS -2.2 ps, TNS -12.4 ps

The worst paths are still the factor SRAM through the bank multiplexer to
``xbar_rsp_out_data`` (-2.2 ps against about -1 ps in runs 3 to 5). The worst path between
registers has 21.9 ps, in the remote-read queue, and the new walker paths are not among the
reported endpoints.

Coverage and mutants pass at both levels:

=============  ==============  ================  ==============  ==================
level          lines covered   branches covered  mutants caught  control mutants
=============  ==============  ================  ==============  ==================
``lu_column``  99.4%           98.2%             27 of 30        19 of 20
``dabola_lu``  99.3%           98.0%             26 of 30        15 of 20
=============  ==============  ================  ==============  ==================

The top's mutant score falls from 27 to 26 of 30 because one draw now lands in the egress.
The surviving mutant forces bit 4 of ``arrival_count + arrivals`` to zero where it is compared
with 512. The count never passes 512, and 528 is the only other sum that the mutant turns into
512, so no input reaches a difference. In ``lu_column`` the control survivor holds
``planner != PL_IDLE`` at 1 in the walker's column read-ahead. The planner now rests in
``PL_IDLE`` only between reset and the first sweep, and a read-ahead made there is dropped at
``seq_start``, so that survivor has no visible effect either. The other survivors sit in logic
that this change did not touch.

The top (``lu_egress`` with its 16-word buffer) was neither synthesized nor placed, and clock
tree, routing and sign-off timing were not rerun.

Unit numbering by forward work (run B5)
---------------------------------------

The solve drops from 1,945 to 1,909 cycles and still misses its target by 109. The RTL is that
of run B4. Only the host's unit numbering and the vectors written from it changed. The bench's
workload run, before and after:

.. code-block:: text

   worst solve 1945 cycles (target 1800), worst refactorization 6933 cycles (target 7200)
   worst solve 1909 cycles (target 1800), worst refactorization 6933 cycles (target 7200)
   REFACTOR 4521 and SOLVE 1906 cycles by the block's own count

Cause
~~~~~

We counted, per unit and sweep, the cycles in which the op issuer waited for a multiplier, had
no job, or issued, with a monitor in the walker (kept out of the repository). Unit 7, which held
eight separator columns, got its injection words last and issued its first forward operation
513 cycles after the sweep started. It then took 389 cycles for its 120 columns of barrier
segment 0, so the first barrier opened at cycle 908. Unit 2 took 357 cycles for its segment 0
and unit 5 took 355. The separator columns gain nothing from an early start, because they wait
for every unit at the barrier anyway.

Fix
~~~

The host numbers the units by decreasing count of L entries in barrier segment 0 (``number_units``
in ``model/host.py``). The unit with the least forward work before the barrier gets its words
last, and the separator columns now sit in unit 5 (eight), unit 6 (one) and unit 7 (two). The
synthetic cases keep their own unit maps. The vectors in ``tb/vectors`` were written again.

=============================================  ============  ===============
step                                           solve cycles  refactor cycles
=============================================  ============  ===============
B4                                             1,945         6,933
units numbered by forward work (B5)            1,909         6,933
=============================================  ============  ===============

The count of L entries is a proxy. Putting units 1 to 6 of the old numbering last in turn gave
1,909 to 1,944 cycles (unit 5 last 1,909, unit 2 last 1,911), and the rule puts unit 5 last. In
the forward sweep the last unit now reaches the barrier at cycle 873 against 908. The back sweep
and the read-out are unchanged at 868 cycles.

We tried and dropped these:

- Job FIFO of 16, stream slots 8, pre FIFO 16 and diagonal FIFO 16 in the walker: 1,948
  cycles. The stream reader is not short of jobs.
- The plain height numbering for the workload: 1,879 solve cycles but 7,205 refactor cycles,
  over its target. Subtree tops last only where their structure reaches a later barrier, only
  where it reaches another unit, or ordered by height across the windows: 1,909 or 1,910 solve
  cycles and 6,933 to 7,023 refactor cycles.
- In the cycle model only: each unit starting with its first injection word, and each row
  waiting for its own word, gives 1,889 against 1,896. The upper separator chain (three
  columns) in a unit of its own, one barrier level below the root, so that both chains under
  the root sweep together, gives 1,942 to 1,954 because of the third barrier.

Where the cycles go
~~~~~~~~~~~~~~~~~~~

The same monitor on the new vectors gives:

- Forward sweep: the last unit issues its first operation at cycle 513 and finishes segment 0
  at 868. The separator columns then take 155 cycles (73 behind barrier 1 and 82 behind barrier
  2). Unit 5 waits 178 cycles of its forward sweep for multipliers, most of them there.
- Back sweep: the separator columns take 188 cycles (102 for barrier 2, 79 for barrier 1), of
  which about 60% is issue, because most of them have 10 to 21 U entries. The units then sweep
  segment 0 from cycle 188, and the last voltage word leaves at 868.
- In the back sweep the units wait 104 to 212 cycles for multipliers. Only 3 to 31 of the 128
  multiplier reads per unit fuse with an update. Most waits are at the subtree tops, where the
  next column's x needs the update of its row (8 cycles), the scaling (4) and the issue.

The cycle model gives 1,896 cycles with its defaults, 1,719 with multiplier reads that take no
issue slot and 1,703 with a look-ahead of four columns as well.

Still open
~~~~~~~~~~

The solve misses its target by 109 cycles. No host numbering that we tried gets more than
another 30 cycles without breaking the refactorization target. What is left needs RTL:

- Multiplier reads and scalings that take no issue slot, with the back sweep's x(j) ready in
  fewer than the 12 cycles that an update and the scaling take now. The model values this at
  177 cycles, but run B4's side read of the buffer gained nothing, so the next attempt should
  start from the monitor's wait counts per column.
- Separator columns that take fewer than 343 cycles in the two sweeps, for example by sending
  the partial sums of barrier 2 ahead of the barrier.

All eight bench runs pass at both levels with the new vectors, and so do
``check-remote-latency`` (8 cycles), ``check-xcheck`` and ``check-vectors``. Coverage and
mutants pass with the same survivors as in run B4:

=============  ==============  ================  ==============  ==================
level          lines covered   branches covered  mutants caught  control mutants
=============  ==============  ================  ==============  ==================
``lu_column``  99.4%           98.2%             27 of 30        19 of 20
``dabola_lu``  99.3%           98.0%             26 of 30        15 of 20
=============  ==============  ================  ==============  ==================

The RTL is unchanged, so the figures of run B4 for synthesis (50,215 cells, 9,812.2 um2, from
the same RTL hash) and placement stand. Placement, timing and sign-off were not rerun.

Shorter step from one column to the next (run B6)
-------------------------------------------------

The solve drops from 1,909 to 1,877 cycles and still misses its target by 77. The
refactorization drops from 6,933 to 6,753 cycles. The bench's workload run, before and after:

.. code-block:: text

   worst solve 1909 cycles (target 1800), worst refactorization 6933 cycles (target 7200)
   worst solve 1877 cycles (target 1800), worst refactorization 6753 cycles (target 7200)
   REFACTOR 4332 and SOLVE 1874 cycles by the block's own count

Cause
~~~~~

We logged, per unit, every multiplier read, scaling result, put and job with a monitor bound
to the walkers (kept out of the repository), and replayed the voltage frame from the put
times. After word 0, which left at cycle 245 of the back sweep, the frame waited 113 cycles,
nearly all of them for unit 0 at pairs 62 down to 49, and from word 137 on it sent one word a
cycle. Unit 0 is the first unit of every pair, and its top 30 columns took about nine cycles
each, against the four that the frame allows. In its top 13 columns the op issuer was busy in
49% of the cycles. Each of these columns waits for the one above:

- the update of row j-1 by column j leaves the walker's op register, enters the pipeline and
  returns y(j-1) after 8 cycles when it carries the multiplier read, or 11 when the read (or a
  partial sum of the row) follows it, because a reader waits until the writer is three stages
  ahead;
- the scaling took 5 cycles: the write-back's operand register, three multiplier stages and a
  result register;
- x(j-1) then went into its pre FIFO entry, and the op issuer saw it a cycle later.

That is 14 or 17 cycles from one column's first update to the next column's. In the forward
sweep the same step is 9 cycles, without the scaling. Puts that wait for a free write port
cost the frame only 2 cycles (869 against 867 with every put one cycle after its scaling), so
we left them alone.

Fix
~~~

- The write-back's scaling results leave straight from the multiplier's output register
  (``scale_done`` and ``scale_result`` are no longer registered again).
- A multiplier that arrives for the pre FIFO's head entry goes to the op issuer in the same
  cycle (``pre_arriving`` in ``lu_walker``). This serves the forward sweep's reads and the
  refactorization's as well.
- A back-sweep scaling skips the write-back's operand register. Its operands come from
  registers (the pipeline's result and a new register that holds the head diagonal,
  ``diagonal_front``), and the select in front of the multiplier is a register that is set when
  the staging FIFO was empty in the previous cycle (``scale_direct``), so the operand register
  then holds nothing.

The step is now 11 cycles with a fused read and 14 behind a partial sum. Unit 0's x(96) is in
the buffer at cycle 445 of the back sweep against 469.

=============================================  ============  ===============
step                                           solve cycles  refactor cycles
=============================================  ============  ===============
B5                                             1,909         6,933
scaling result unregistered, pre FIFO bypass   1,885         6,753
scaling without the operand register (B6)      1,877         6,753
=============================================  ============  ===============

The back sweep with the read-out takes 845 cycles against 868, and the forward part 1,032 against
1,041. The refactorization's sweep takes 4,332 cycles against 4,521.

``lu_column`` synthesizes to 50,127 cells (9,812.9 um2) against 50,215 (9,812.2 um2): the walker
gains the head diagonal register and the bypass (16,651 cells against 16,633), and the
write-back loses its result register (4,126 against 4,223). The first step alone gives 50,014
cells. We timed the synthesized netlists at SS in OpenSTA without wires (the flow's SDC, no
placement), which ranks paths but gives no placed slack:

=================================================  ===========  ===========
path                                               B5           B6
=================================================  ===========  ===========
write-back multiplier, first stage                 548.4 ps     412.1 ps
``scale_done`` into the walker, worst endpoint     743.3 ps     235.3 ps
worst into ``u_remote_queue`` (placed: 21.9 ps)    223.4 ps     202.9 ps
worst inside ``u_walker``                          231.7 ps     233.3 ps
=================================================  ===========  ===========

The remote queue's worst path after synthesis starts at the unit number and runs through the
entry FIFO's row compare, not through the new logic. The placed partition (``make
place-lu_column`` on the same netlist) gives:

.. code-block:: text

   cells 47624 (taps 2699 and macros 6 not counted)
   cell area 6876 um2
   LVT 11686, RVT 25991, SLVT 9947 (20.9%)
   setup at SS: WNS -2.5 ps, TNS -6.3 ps

       -2.5 ps  u_factor_store/g_bank[2].u_sram/u_ram/rd_out[41] -> xbar_rsp_out_data[10]
       -0.4 ps  u_walker/job_head[1]$_SDFFE_PN0P_/QN -> u_remote_queue/q_value[11]$_DFFE_PP_/D

The worst path is still the factor SRAM through the bank multiplexer to the port (-2.2 ps with
B5's netlist in the same flow, TNS -12.4 ps). The write-back multiplier's first stage now starts
at ``scale_direct`` and keeps 187.1 ps (313.3 ps before, the pipeline's multiplier 299.9 ps).
The second path is new: it runs from the job FIFO's head through the multiplier check,
``response_take`` and ``q_ready`` into the remote-read queue, 25 cells, and ``pre_arriving``
joins it at one OR input. With B5's netlist the worst path into that queue had 21.9 ps (from the
unit number through the row compare). Keeping ``pre_arriving`` out of ``response_take``, so that
a remote job of the refactorization waits one cycle more for a fetched multiplier, should win
that back. It was not tried.

We tried and dropped these:

- The scaling's operand bypass with ``scale_issue`` as the select: the same 1,877 cycles, but
  the select comes from the pipeline's result flags through several gates and drives 65 loads
  in front of the multiplier's first stage.
- In the cycle model only: a pipeline of 7 or 6 cycles gives 1,872 or 1,848 cycles (defaults of
  B5), and an update chain of 2 gives 1,870. Neither is reachable without changing the FP32
  units.

The cycle model now charges 4 cycles from a row read to its value at the walker (5 before) and
7 to x(j) (8 before, which was the pipeline's latency). It gives 1,850 cycles on the workload
against 1,877 in the bench, so it still undercounts the chain behind a partial sum.

Both benches pass with all their runs, and so do ``check-remote-latency`` (8 cycles),
``check-xcheck`` and ``check-vectors``. Icarus needs ``scale_direct`` declared before its first
use, which Verilator and Yosys did not. The top's coverage and mutants ran before that
declaration moved, on RTL that is otherwise the same, and the partition's ran on the final RTL
with the new run of its bench (below):

=============  ==============  ================  ==============  ==================
level          lines covered   branches covered  mutants caught  control mutants
=============  ==============  ================  ==============  ==================
``lu_column``  99.4%           98.2%             27 of 30        19 of 20
``dabola_lu``  99.3%           98.0%             26 of 30        15 of 20
=============  ==============  ================  ==============  ==================

With this RTL a mutant of ``lu_column`` survived that the worst-order run had caught since run
B3: ``issuer_free`` stuck at 1 where the walker takes a remote response. The mutant takes a
response while the op register holds an operation that the pipeline has not accepted, which
needs a burst of responses behind a hazard stall in a refactorization. With the faster
multipliers no reference case meets that cycle any more. It also passed every top-level run
with seeds 2 to 7 and input gaps of 0 and 30% (72 runs). The partition's own bench now answers
the walker's remote requests as unit 1, and its new run ``remote_burst`` builds that burst on
purpose. The mutant fails it (row 307 reads 17.0 against 16.0, one update lost), and the
partition's score is back at 27 of 30. The other survivors are those of run B5.

Still open
~~~~~~~~~~

The solve misses its target by 77 cycles. Word 0 now leaves at cycle 230 of the back sweep, and
the frame then still waits 104 cycles, again for unit 0's top rows. In those columns each
partial sum follows the update of its row by the column above, and the read rides on the sum,
so the step stays at 14 cycles. Shorter steps would need:

- partial sums applied before the local updates of their row in the segment, so that the read
  rides on the update (a change of the reference order and of the walker's schedule);
- a stream reader that takes up the next column's partial sums and read before it has fetched
  every entry of a long column (column 126 of unit 0, with 17 U entries, held the read of
  column 125 back by 9 cycles);
- multiplier reads that take no issue slot, which the model values at about 160 cycles.

The placed path from the job FIFO's head into the remote-read queue (-0.4 ps, review finding
V6) is open. The flow's repair after the clock tree has closed placed misses of this size on
every partition layout so far, but this RTL has not been laid out, so clock tree, routing and
sign-off timing were not rerun.

Two later attempts on top of this RTL or beside it gained too little to land, and are kept out
of the repository:

- Pair rows. A multiplier read returns a whole 64-bit buffer word, so the pipeline kept the
  other row of that word in a register that takes every later write to it, and a solve column
  whose row is the pair row took its multiplier from there. On the RTL of run B5 it gave 1,885
  cycles (against 1,909) for 598 cells, and a top-level mutant in the new logic (bit 6 of the
  pair row forced high in unit 5) changed no cycle of any run. It fills the pre FIFO out of
  order, which conflicts with this run's head diagonal register, so its gain on top of B6 is not
  known. The same attempt measured why run B4's side read gained nothing: only 0 to 11 of about
  110 multiplier reads per unit and sweep find a writer of their row in flight, and the section
  buffer's one read port serves the updates too.
- An entry fetcher for the back sweep, so that the stream reader takes up the next column
  before it has asked for every U entry of a long one, together with ``pre_arriving`` kept out
  of ``response_take``. It gave 1,874 solve cycles and 6,843 refactor cycles (each remote
  response now waits for a held multiplier, and one wait holds the responses behind it), for
  205 cells. It closed the -0.4 ps path (worst placed path into the queue +23.0 ps), but left
  two mutants in the new logic that change only timing, with no test to see them.

What is left is unit 0's top rows: x(127) to x(116) take 126 cycles for 11 columns where the
frame allows 44, and from row 113 down its op issuer is busy in every cycle (86 updates, 24
multiplier reads and 10 word reads in a window of 120 cycles). Voltage words built from x(2r+1)
and x(2r) as they leave the scaling, in place of a buffer word read, would free about 10 of
those slots; multiplier reads off the issue slot remain the larger step.

Late multipliers, pair rows and words from the scaling (run B7)
----------------------------------------------------------------

The solve drops from 1,877 to 1,797 cycles and meets its target of 1,800. The refactorization
is unchanged at 6,753 cycles. The bench's workload run, before and after:

.. code-block:: text

   worst solve 1877 cycles (target 1800), worst refactorization 6753 cycles (target 7200)
   worst solve 1797 cycles (target 1800), worst refactorization 6753 cycles (target 7200)

Cause
~~~~~

We logged every operation the walkers loaded, every pipeline write, put, scaling result and
voltage word with a monitor bound to ``lu_column`` (kept out of the repository). Unit 0 issued
118 multiplier reads of their own in the forward sweep and 116 in the back sweep, against 10 and
12 that rode on an update. The rows of those reads were written long before.
Between the last write of a row and its read the pipeline wrote 10 to 87 other rows, and the
last write happened 4 to more than 40 columns ahead of the row's own column. A small store of
recently written rows would catch few of them, so we did not build one. Two other things
stood out:

- In the forward sweep unit 7, the last to get its injection words, issued from cycle 520 to
  800 in every cycle, and about 40% of its operations were multiplier reads. About half of all
  multiplier reads were of a row whose buffer word an earlier read had already brought, with
  no write to the row in between.
- In the back sweep unit 0 took 149 cycles for x(127) down to x(112), and the frame waited for
  it. Every column there waits for the x of the one above. The column's first update went out
  only when x(j) had arrived, and then passed the op register and the pipeline's issue
  register before it reached the multiplier. The voltage words waited for the puts, which in
  turn waited for cycles without a pipeline write.

Fix
~~~

- A column's first operation in a solve may go out before its multiplier (``op_late``). In the
  back sweep it goes once y(j) is in the scaling multiplier, in the forward sweep once the
  read of y(j) is the oldest returning operation and is in the last three pipeline stages. The
  pipeline holds it in the issue stage and takes the multiplier straight from the scaling or
  the write stage (``late_value``), or from a holding register if it came earlier. The step
  from one column to the next drops by two cycles.
- Every returning read that uses the buffer also brings the other row of its word. The
  pipeline keeps the latest such row, and its value follows every later write to the row. When
  the stream job's row is that row, or the other row of the walker's latest read, the walker
  takes the multiplier without an operation. A second register in the pipeline holds the row
  for it until no writer of the row is left in front of the write stage. In the back sweep the
  value must reach the scaling in entry order, so the walker takes a pair row there only when
  the read before it has returned or is in the last three stages, and stops taking multipliers
  until the value has gone.
- x(2r + 1) and x(2r) are caught as they leave the scaling, and when word r is the next to
  send the walker sends it from them, without a word read. Other words are still read from
  the buffer.

=================================================  ============  ===============
step                                               solve cycles  refactor cycles
=================================================  ============  ===============
B6                                                 1,877         6,753
late first operation, back sweep                   1,875         6,753
voltage words caught at the scaling                1,861         6,753
late first operation, forward sweep                1,848         6,753
pair row of the latest read, forward sweep         1,814         6,753
held pair register                                 1,804         6,753
back-sweep pair rows, read before returned         1,802         6,753
or read before in the last three stages (B7)       1,797         6,753
=================================================  ============  ===============

In the forward sweep unit 7 now issues 70 multiplier reads against 120 and takes 50 multipliers
from pair rows, and the forward sweep takes 966 cycles against 1,023 from its ``seq_start``. The
back sweep, read-out included, takes 828 against 851. Unit 0 sends its top 21 words from the
scaling and 43 by word reads, which come later when the frame holds it back. In the back sweep
the pair rows serve only 4 to 11 multipliers a unit.

We tried and dropped these:

- Pair rows in the back sweep with no condition on the read before, where the walker stops
  taking multipliers until the value has reached the scaling: 1,900 cycles (back sweep 924).
  The stream reader then waits about seven cycles behind each pair row.
- Pair rows taken only once the read that brings the row has reached the register: 1,847
  cycles, because that read usually reaches it after the stream reader has passed the job.
- In the cycle model only, partial sums of the back sweep applied at the start of their segment
  before the local updates, so that the last local update carries the read: 1,849 against
  1,850 cycles. It would change the reference order, so it was not built.

``lu_column`` synthesizes to 51,788 cells (10,024.0 um2) against 50,127 (9,812.9 um2) in run
B6, and the walker to 17,630 cells against 16,651. The rest of the growth is in the pipeline,
which gains the two pair registers with their row comparators and the holding register of the
late multiplier. The placed partition (``make place-lu_column``, 4 threads) gives:

.. code-block:: text

   cells 49358 (taps 2718 and macros 6 not counted)
   cell area 7119 um2
   LVT 11982, RVT 27369, SLVT 10007 (20.3%)
   setup at SS: WNS -1.1 ps, TNS -2.2 ps

       -1.1 ps  u_factor_store/g_bank[2].u_sram/u_ram/rd_out[17] -> xbar_rsp_out_data[28]
       22.8 ps  unit[1]$_DFF_P_/QN -> u_remote_queue/q_value[31]$_DFFE_PP_/D

The worst path is still the factor SRAM through the bank multiplexer to the port (-2.5 ps with
run B6's netlist). The worst path between registers is the one into the remote-read queue
(review finding V6), from the unit number through the walker's response check, at +22.8 ps. The
late operation enters the op issuer beside ``multiplier_ready``, not through it, and the only new
term in ``multiplier_ready`` is the pair fill, which comes from registers (``pair_ready`` is one
in the pipeline). A placement of the same RTL before the last two flags (``read_seen`` and
``pair_seen``) were added gave WNS -2.7 ps and TNS -7.7 ps, with -0.4 ps on that queue path
(26 cells) and +0.3 ps from the U entry reader's count into the factor store's address register,
so the queue path moves by some 20 ps between placements of nearly the same netlist.

Still open
~~~~~~~~~~

The solve meets its target by 3 cycles only, so any later change to the walker, the pipeline or
the host numbering needs the workload run again.

- The forward sweep still ends with unit 5's separator columns, whose partial sums go into each
  row one after the other, three cycles apart, and each barrier costs about 14 cycles before the
  first partial-sum request of the next level goes out. Asking for the diagonal and the
  partial-sum sources of a level's first column before its barrier opens would need the
  barrier report of the walker to change.
- In the back sweep unit 0's top rows still chain at 9 to 12 cycles a column, and the stream
  reader holds the next column's partial sums back behind the entries of a long column (column
  126 of unit 0 by about 9 cycles).
- Pair rows serve few multipliers in the back sweep, because the value must reach the scaling
  in entry order. Scaling out of order would need the diagonal of each entry, and not only the
  head's, in front of the scaling multiplier.
- The cycle model gives 1,744 cycles against the bench's 1,797. It leaves out the stream
  reader's wait for long columns and the conditions on pair rows.

The workload run of the top bench now fails when a figure misses its target at stream rate.
Before that check, three mutants in the new logic survived the partition's mutant run, and each
only cost cycles: ``return_soon`` forced high (1,904 cycles), a negation in ``pair_hit`` forced
high (with ``!back`` forced high the workload takes 1,899) and ``held_catch``'s row compare
stuck at 0 (1,800 cycles). With the check the workload run of the first two fails, and the last
stays within the target. We saw the check fail on the first of them (``BENCH FAIL workload``,
worst solve 1,904 cycles).

Both benches pass with all their runs, and so do ``check-remote-latency`` (8 cycles),
``check-xcheck`` and ``check-vectors``. Icarus again needed a declaration moved ahead of its
first use (``pair_hit``). Coverage and mutants:

=============  ==============  ================  ==============  ==================
level          lines covered   branches covered  mutants caught  control mutants
=============  ==============  ================  ==============  ==================
``lu_column``  99.4%           98.3%             28 of 30        18 of 20
``dabola_lu``  99.4%           98.2%             26 of 30        15 of 20
=============  ==============  ================  ==============  ==================

The partition's control survivor in new logic is ``held_catch``'s row compare stuck at 0. The
held register then takes the row from the latest one a cycle later, which costs 3 cycles on the
workload (1,800) and changes nothing else, so the partition's control score is one below run
B6's. The top's control survivor in new logic holds ``read_seen`` set from the start of a sweep, so a
row kept from the previous sweep could be taken as the partner of the first column's row. No
run of either bench reached a first column whose row pairs with the last read of the sweep
before. The other survivors of the top are those of earlier runs or in logic this change did
not touch. The top's coverage ran on the final RTL before the bench's target check was added.

A review of this change (findings V8 to V10 in the design review) added the partition bench run
``pair_rows``, whose second solve of each pattern starts its forward sweep on the other row of
the back sweep's last read. Each of the two survivors above fails it (the forward sweep takes
176 cycles against its 174, and hangs). The partition's mutant run draws from the same runs, so
the next partition mutant run should count both as caught; the top's mutant run uses only the
top bench, where ``read_seen`` stays a survivor. One fault put into the pair fill's skip
(``fill_skip`` without its ``pair_take`` term) is caught by no run (V10).

Separator columns behind one barrier (run B8)
----------------------------------------------

The workload run measures one network. Sixteen more networks of its kind, built by
``model/network.py`` with the seeds 1025 to 1040, missed the targets at the RTL and host of run
B7, and five of them did not even pass the host, which stopped in ``map_units`` (``min() arg is
an empty sequence``). The RTL is that of run B7 with commit 2735c9b. Only the host changed. The
bench's new run ``network_class`` plays all seventeen networks in one stream (``make
check-throughput``), before and after:

.. code-block:: text

   worst solve 1912 cycles (target 1800), worst refactorization 7327 cycles (target 7200)
   worst solve 1835 cycles (target 1800), worst refactorization 7513 cycles (target 7200)

The "before" line comes from B7's host with only the stop mended (below), since the host as it
was could not write the case.

Cause
~~~~~

The eight networks that missed the solve target had two or three barriers, and the four that
met it by a margin had one. A monitor of ``seq_open``, ``seq_reached`` and the voltage words,
bound to the top (kept out of the repository), showed where the network of seed 1036 (three
barriers) lost its cycles in the solve:

.. code-block:: text

   825 u7 reached 1 | 827 open 1 | 888 u7 reached 2 | 890 open 2 | 927 u7 reached 3 | 929 open 3
   1014 seq_start mode 2 | ... | 1262 open 0 | 1300 out 1 | ... | 1912 out 512

Each barrier is a round trip plus the drain of the unit that reaches it last. The barriers came
from the host's unit mapping. The subtrees of at most 128 columns are packed best-fit into the
units, and the separator columns above them go to unit 7. A subtree that fitted nowhere gave a
descendant subtree to another unit, so the columns between that subtree and the separators were
one barrier deeper, and a second split in the same place made a third barrier. Where no single
descendant was large enough to make the rest fit, the host stopped.

Fix
~~~

- A subtree that fits nowhere adds its root to the separator columns, and its child subtrees are
  queued again. A full separator unit gives back its smallest subtree first. Every network of
  the class then needs one barrier, with 8 to 14 separator columns in the separator unit.
- The old split stays for ``gather_top`` off and for a separator unit that holds no subtree to
  give back. When no single descendant makes the rest fit, it gives away the largest one that
  fits some unit, so the host no longer stops.
- The separator unit exchanges subtrees of equal total size with the other units, up to four on
  a side, while it gains entries in separator rows, since its separator columns then read those
  entries from its own store in the refactorization (``swap_toward_top``).

==========  ========  ================  ===============  ================  ===============
network     barriers  solve before      solve after      refactor before   refactor after
==========  ========  ================  ===============  ================  ===============
1024 (ref)  2 to 1    1,797             1,799            6,753             6,923
1025        1         1,784             1,755            7,131             7,050
1026        3 to 1    **1,865**         **1,832**        6,833             7,105
1027        3 to 1    **1,868**         1,777            6,839             6,845
1028        1         1,751             1,732            6,968             6,883
1029        1         1,733             1,735            6,769             6,775
1030        2 to 1    **1,804**         1,795            6,764             7,030
1031        2 to 1    1,787             1,768            6,739             6,744
1032        3 to 1    **1,895**         1,788            **7,217**         7,132
1033        2 to 1    1,783             1,768            6,655             6,655
1034        2 to 1    1,794             1,763            6,858             6,949
1035        2 to 1    1,784             1,763            6,759             6,836
1036        3 to 1    **1,912**         **1,835**        **7,327**         **7,513**
1037        1         1,751             1,748            6,506             6,501
1038        3 to 1    **1,884**         1,767            6,845             6,758
1039        2 to 1    **1,807**         1,756            6,483             6,570
1040        2 to 1    **1,804**         1,763            6,791             6,877
==========  ========  ================  ===============  ================  ===============

The class case starts each network from rest, one refactorization and two solves, so its figures
for seed 1024 differ by a few cycles of STATUS polling from the workload run's (1,799 and
6,925 with the new host, 1,797 and 6,753 before). The exchanges alone moved the network of seed
1033 from 1,803 to 1,768 and 1024 from 1,816 to 1,799. The separator unit of seed 1036 holds a
single subtree of 116 columns, for which no exchange exists.

We tried and dropped this:

- The subtree tops ordered by height across the windows in place of inside them (the tops all
  land in the last section anyway): worst solve 1,831 against 1,835, but the refactorization
  rose on four networks, to 7,215 on seed 1032.

Still open
~~~~~~~~~~

Two networks miss, and ``signoff/pending`` lists them (``throughput_class``). With one barrier
the separator columns run one after the other in one unit. On the network of seed 1036 they
take 142 cycles of the forward sweep, 209 of the back sweep (about one cycle for each of their
169 U entries), and 2,017 cycles of the refactorization after the barrier, where they read 135
remote columns (1,388 cycles on the reference network). The other units wait at the barrier
meanwhile. Spreading that work over the units needs an RTL change: the back sweep's remote U
entries applied by the owners of their rows, or the refactorization's remote columns fetched
ahead of the barrier. The reference network keeps 1 cycle of margin on its solve.
