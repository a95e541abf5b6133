Dabola-LU specification
=======================

Dabola-LU is the sparse LU solver of the real-time electromagnetic-transient simulator chip. It
refactors the nodal conductance matrix of a power network of up to 1,024 nodes after a switching
event, and solves it by forward and back substitution in every 2 us simulation step. The block
runs at 900 MHz (1.111 ns at SS, 0.63 V, 100 C), which gives 1,800 cycles a step. It is built in
ASAP7 as eight hardened column units (``lu_column``, instances ``u_column0`` to ``u_column7``)
around a top strip (``dabola_lu``), about 216,000 placed cells and 48 SRAMs.

The host precomputes the fill-reducing ordering, the elimination tree, the factor structure and
the assignment of columns to units. The block does only numeric work on compressed-column
factors. Ports, word formats and registers are in the interface note.

Algorithm mapping
-----------------

We follow the left-looking, section-based G/P refactorization of the reference paper ("FPGA
Accelerated Parallel Sparse Matrix Factorization for Circuit Simulations", Wu et al., section 4.3
and Fig. 8), with columns spread over eight units.

Ownership
~~~~~~~~~

- Rows and columns are numbered in the host's elimination order, so a column depends only on
  columns with lower numbers. Inside a barrier segment the host numbers leaves ahead of their
  parents within windows of 256 columns, and puts the tops of the subtrees (the columns whose
  structure reaches another unit or a later segment) last. The tops then share a section with
  the separator columns whose U part they make up. A network of fewer than 1,024 nodes may
  leave global numbers unused.
- The host orders a network in three ways: by a nested dissection, in the order of its node
  numbers, and by a core dissection. It keeps the order that fits every limit of the block with
  the fewest refactorization updates, and of equal updates the one with fewer partial sums, the
  nested dissection first and the core dissection last.
- The core dissection finds its separator from the network's blocks and cut nodes, so the node
  numbers do not change it. Each part of at most 128 nodes that hangs from the rest of the
  network by one node is taken off, as large as it can be, and what is left (the core) is the
  separator. The parts come first, each with the nodes that tie it to the core last, and the
  core last, all numbered by minimum degree. On a substation network the core holds the hv
  buses and the ring buses between them, which the nested dissection seldom takes whole into
  its separator. A
  core of more than 32 nodes is not used, because the core's columns run one after the other in
  the separator unit. The reference class leaves cores of 45 to 155 nodes, and the thirteen of
  its networks whose core fits a unit, planned by the core dissection, all miss the solve
  target (run B13 of the throughput record).
- In the nested dissection a part that fits one unit is numbered with the nodes that tie it to
  the separators above it last, so that only their columns reach the separator rows and the
  separator unit reads few remote columns. A part of up to 16 nodes over one unit loses the one
  or two nodes whose removal leaves parts that fit a unit, with the fewest ties into those
  parts less their ties to the separators above. A part of up to two units and 16 nodes loses
  such nodes one at a time, up to eight, until every part fits a unit. Both rules take lightly
  tied ring buses into the separator rather than a substation's own bus.
- Each column belongs to one unit, at most 128 columns a unit. Row i belongs to the unit that
  owns column i. The host gives whole elimination subtrees to one unit where it can, so most
  updates stay inside a unit and only separator columns read remote factors. It packs them
  largest first, each into the unit with the least room that fits it. For a network's numbering
  and for the core dissection it also packs the subtrees that hang from one column together,
  and of the two it keeps the packing with fewer partial sums.
- The columns above those subtrees (the separator columns) all go to one unit, the separator
  unit. A subtree that fits in no unit's remaining room adds its root to the separator columns,
  and its child subtrees are placed again. Giving a part of the subtree to another unit instead
  would put a barrier between that part and the rest, so with this rule every separator column
  comes after one barrier. The separator unit then exchanges subtrees of equal total size with
  the other units, up to four on a side, as long as it gains entries in separator rows, because
  its separator columns read those entries locally in the refactorization.
- The host numbers the units by decreasing count of L entries in barrier segment 0.
- The host sends ordered injection frames, which take the units in turn. Each unit gets its 64
  words in pairs of buffer words (local rows 4p to 4p + 3), in the order in which its columns
  first need them: for each local column in turn, the pairs of its own row and of every row of
  the unit that it writes, highest row first, that have not been sent yet. The unused pairs come
  last. The host loads this order with the structure, and sets each column's need (the count of
  the unit's words that cover its rows) in its diagonal entry.
- A unit keeps its columns in its factor store (1,024 entries) and describes them in its column
  table (128 words). Its local columns are processed in increasing local index, which is also
  increasing global order.
- A column holds at most 255 entries.

Levels and barriers
~~~~~~~~~~~~~~~~~~~

Every column carries a barrier index, the number of barriers that precede it. The host places a
barrier between two levels only where a column of the later level reads a column or a partial
sum of another unit from an earlier level. Inside one barrier segment a unit reads only its own
columns and data from earlier segments. The same barriers serve refactorization and both sweeps
of the solve, the back sweep in reverse.

A unit reports the barrier index of its oldest column that is not finished and drained
(``seq_reached``). The sequencer broadcasts the minimum over the units (the maximum in a back
sweep) as ``seq_open``. A unit starts a column only when ``seq_open`` allows it
(the interface note, Sequencer ports). A column counts as drained when the multiply-subtract
pipeline holds none of its operations and, in a refactorization, when its last factor entry has
been written back to the store. This is what keeps remote reads of columns and partial sums
from seeing values that are not final.

Sections
~~~~~~~~

Refactorization works on one section of 256 rows at a time (rows 0-255, 256-511, 512-767,
768-1023), because the scatter buffer holds 256 FP32 rows. In a refactorization buffer row
``r mod 256`` holds f(r). In a solve the buffer holds local rows at buffer rows 0 to 127 (by
local index) and partial sums at buffer rows 128 to 255 (by slot).

Arithmetic
----------

- IEEE-754 binary32 with rounding to nearest even.
- A subnormal operand is taken as zero with its sign. A result is rounded as IEEE-754 rounds it
  (with subnormal precision), and a rounded result that is subnormal is flushed to zero with
  its sign. So a product just below the smallest normal number that rounds up to it stays
  normal. Overflow gives infinity. The host never sends infinity or NaN, and the result of such
  an input is not specified.
- Values are stored and read back unchanged. A subnormal pattern written into the buffer or the
  store is taken as zero only when it is used as an operand.
- Multiply-subtract gives ``round(a - round(b c))``. The product is rounded before the
  subtraction, so the result does not depend on whether the adder fuses. An exact zero
  result is +0, except that (-0) - (+0) is -0, as IEEE-754 gives.
- The reciprocal gives ``round(1 / x)``, correctly rounded. A zero pivot gives infinity with the
  sign of the pivot and sets the pivot-zero status bits.
- Scaling gives ``round(f r)``.
- Infinities and NaNs arise inside the block from a zero pivot or an overflow, and every
  operation treats them as IEEE-754 does. Infinity times a nonzero number is infinity with the
  sign of the product, and infinity times zero is NaN. ``a - b`` is NaN when a and b are
  infinities of the same sign, and otherwise an infinite operand gives its infinity (``a`` or
  ``-b``). The reciprocal of infinity is zero with the sign of x. Any NaN operand gives NaN.
  Only a zero pivot sets the pivot-zero status bits.
- Every NaN that the block produces is ``32'h7FC00000``, whatever its operands. Its upper half
  differs from the header mark, so a voltage word never looks like a header.

The reference model (``model/lu_ref.py``) applies these rules in the order given below and
matches the block bit for bit.

Operation
---------

Frames
~~~~~~

Inside a frame every word is data, counted from the header, even when it matches the header
pattern (a column table word can). A load or conductance header clears the factors-valid flag
when it is taken, and a refactor header waits until the sequencer is idle and every update
credit is back. A load or conductance frame that arrives while a sweep runs waits, with
``in_ready`` low once two of its words are buffered, until the sequencer is idle.

Structure load
~~~~~~~~~~~~~~

While the block is idle, the host writes factor entries and column table words with load frames.
The ingress forwards them over the update bus to the owning unit. Entries keep their row and flag
fields until the next structure load. After a core reset the structure in the SRAMs is kept, but
a frame that the reset cut short must be sent again.

Conductances and refactorization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every refactorization takes the whole of A. Conductance frames write each A value into its own
factor entry at stream rate, by a read-modify-write of the value field. Entries outside A's pattern
(fill) may be left out; their ``a`` flag is 0 and the walker loads zero for them. Because A goes
into the store and not straight into the pipeline, the input stream never waits for a level or a
section, and the refactorization cannot deadlock on it.

The host leaves out a run of such entries with one skip slot (interface note, Stream words), so a
gap costs one value slot and no header. The ingress turns each data word into at most one
update: a pair of values at two consecutive entries, one value (a word whose only value sits in
its upper slot moves it into the lower half), or nothing for a word of two skip slots, which
takes no credit. A skip slot marks its half like a header, but the kind field that a word with
a skip in its upper slot shows in bits 47:44 is 0, so a decoder that looks for a header after a
reset drops such a word as a bad word.

A refactor header starts the refactorization once every earlier update has been performed in the
units (all update credits are back at the ingress). For each local column k in order, and for
each section s that holds entries of column k, in increasing order:

1. Load. For each entry of column k in section s, buffer row ``row mod 256`` gets the entry's
   value if its ``a`` flag is set and +0 otherwise.
   When s is not the first section of column k, the load waits until the staging path has
   written every entry of the earlier sections, because step 2 reads them from the store.
2. Update. For each entry of column k with row j below k and j in section s or earlier, in
   increasing j:

   - f(j) is the buffer value of row j when j is in section s (after every earlier update of row
     j), or the entry's value in the store when j lies in an earlier section (written back at the
     end of that section).
   - For each L entry of column j in section s (row i above j), in stored order:
     ``f(i) = round(f(i) - round(f(j) L(i,j)))``. L entries of a local column come from the own
     store, those of a remote column by remote read (kind 0, group by group). The walker sends
     a remote request ahead of the update work only when one group is sure to hold the whole
     section: when column k has fewer than eight entries after row j in the section, or when
     the host has set the entry's ``single`` flag.
   - The read of f(j) waits for every earlier update of row j that is still to be issued. The
     rows of a remote column's entries are known only when they arrive, so the read also waits
     for the remote U entries before it, unless the host has set the entry's ``indep`` flag,
     which it does when none of those remote columns has an L entry in row j.
   - An L entry whose value is zero (either sign) is skipped.

3. Write-back. The unit waits until the pipeline holds no operation of the section, reads each
   entry's f(row) from the buffer and passes it to the staging FIFO. The staging path writes
   U entries (row below k) unchanged, replaces the diagonal by ``r = round(1 / f(k))``, and writes
   L entries (row above k) as ``round(f(i) r)``. The next section or column starts as soon as the
   buffer rows have been read, while the staging path finishes.

A column stays pending from the start of its first section until its last entry is written to the
store. A local read of a pending column waits. A unit counts a column as drained only when it is
no longer pending.

Solve
~~~~~

An injection frame that arrives while factors are valid and the block is idle is written into
buffer rows 0 to 127 of each unit (local row order). The sequencer starts the forward sweep when
the ingress takes the frame's header, and then the back sweep, during which the units send their
voltages. In an ordered frame the units get their words in turn, one word in eight each, so all
of them sweep while the frame arrives. A forward column of barrier segment 0 without partial-sum
sources reads y(j) only once its need (the count in its diagonal entry) of the unit's words are
in the buffer. Its own row and every row of the unit that it writes lie in those words, and its
updates follow the read, so no update meets a row before its injection. Every other forward
column, and every column after a frame that is not ordered, starts only once all 64 of the
unit's words are in. An injection frame that arrives while factors are valid and a solve runs waits
(``in_ready`` low). One that arrives during a refactorization, or while factors are not valid,
is taken at stream rate and dropped, except that it waits while a solve runs or an earlier
skipped-step header has not yet been sent. The egress then sends a skipped-step header (kind 7,
count 0) in place of the voltages, and ``SKIPPED_STEPS`` counts it.

Forward sweep (L y = b), for each local column j in increasing order:

1. For each forward partial-sum source of column j, in order: read the partial sum p remotely
   (kind 1) and apply ``y(j) = round(y(j) - round(p (-1)))``, that is ``y(j) + p``. A zero p is
   skipped.
2. y(j) is final: the buffer value of local row j after every earlier update and every partial
   sum.
3. For each L entry of column j (row i above j), in stored order: the target is buffer row
   ``local(i)`` when this unit owns row i, else buffer row ``128 + slot``. The target gets
   ``round(t - round(y(j) L(i,j)))``, or ``round(0 - round(y(j) L(i,j)))`` when the entry's
   ``first`` flag is set.

Back sweep (U x = y), for each local column j in decreasing order:

1. For each back partial-sum source of column j, as in the forward sweep.
2. ``x(j) = round(y(j) r(j))``, with r(j) the reciprocal in the diagonal entry. x(j) replaces
   y(j) in buffer row ``local(j)`` before the unit reports the sweep done.
3. For each U entry of column j (row i below j), in decreasing row order (the stored order
   reversed): the target gets ``round(t - round(x(j) U(i,j)))`` as in the forward sweep. The row
   of the next column, when it is a target, is usually the first, so its read can follow at
   once.

Read-out: the voltages leave during the back sweep. Voltage word w of the frame holds buffer
word ``r = 63 - w div 8`` (local rows 2r and 2r + 1) of unit ``w mod 8``. The frame thus takes
the units in turn, each from its top rows down, which is the order in which the back sweep
makes x final.

- A unit sends buffer word r once x(j) of both its rows is known. Columns run downwards and no
  later column writes a row above its own, so the word is then final. Rows at or above the
  unit's column count hold padding and may go at once.
- When x(2r + 1) and x(2r) leave the scaling one after the other while word r is the next to
  send, the walker keeps both and sends the word from them. Otherwise the word is a word read of
  the buffer once both rows hold x. The walker issues such a read after a partial-sum load or a
  multiplier read but ahead of the updates of the unit's columns, so the output keeps pace with
  the slowest unit.
- The egress starts the frame in the cycle in which the sequencer pulses ``seq_start`` for
  the back sweep. It loads the header into its output register at the earliest one cycle
  later, in the first cycle in which that register is free, no word of the previous frame is
  left to send and no skipped-step header is waiting. So frames never interleave.
- A word that the port does not take in its first cycle moves from the output register into a
  skid register, which drives the port until the word is taken. The output register is free
  whenever the skid register is empty, so ``out_ready`` drives only the skid register's flag.
- From the cycle after the header is loaded the egress hands out credits in word order,
  exactly 64 to each unit, while its word buffer has a free slot for every word credited and
  not yet sent. The buffer has 16 slots, two for each unit, and a word lands in the slot of
  its index in the frame, so the units may answer in any order.
- A unit reports the back sweep done when its columns have drained and its 64th word has
  left. The solve ends when every unit is done and all 512 words have reached the egress.

The back sweep starts only after every unit has finished its forward sweep, and a unit finishes
its forward sweep only once its own 64 injection words are in its buffer, even when it owns no
columns. So no unit sends voltages before its injections have been written. A unit with fewer
than 128 columns sends back the padding values of its unused rows as the injection frame wrote
them, because no sweep touches those rows.

Each target row gets at most one update from a column, so the order of entries inside a column
does not change any value. Partial-sum slots are used in one sweep at a time. The host assigns them and sets ``first`` on the
first contribution to each slot in each sweep, so no slot needs clearing.

Reference network and throughput
--------------------------------

The reference network (``tests/cases/network.txt``, written by ``model/network.py``) is a
1,024-node power network: a meshed 230 kV ring with two plant buses, eight substations with
eleven transformers, 44 feeders behind breakers with their protection nodes, 537 RL loads and
45 converter sources with their filters, solved with trapezoidal companions at a 2 us step. The
switching event opens one feeder breaker and closes a bus tie, so the pattern does not change.

============================================  ==========================================
figure                                        value
============================================  ==========================================
nonzeros of G, of L+U, fill                   3,130, 4,304, 1,174
elimination tree height                       15
barriers                                      1 (16 separator columns, all in unit 7)
refactorization                               2,982 multiply-subtracts, 1,640 scalings,
                                              1,024 reciprocals, 36 remote requests
forward sweep                                 1,640 multiply-subtracts, 19 partial sums
back sweep                                    1,640 multiply-subtracts, 23 partial sums,
                                              1,024 scalings
columns per unit                              128
factor store entries per unit                 520 to 591 of 1,024, and four words of
                                              injection order
FP32 error against a float64 solve            1.3e-5 (relative 2-norm)
============================================  ==========================================

The solve cannot be shorter than its 513 input words plus the back sweep of the slowest unit,
because the voltages leave while the units sweep back. Each unit needs, in each sweep, about 120
multipliers and about 205 updates, one operation a cycle. In the forward sweep about 50 of the
multipliers come from pair rows without an operation, and in the back sweep a unit also reads
those voltage words that it cannot send straight from the scaling. Each barrier costs a round
trip of about six cycles plus the drain. The bench measures the RTL on the reference network
(the workload run), on sixteen more networks of the same kind, which ``model/network.py``
builds from the seeds 1025 to 1040 (one refactorization and two solves each), and on ten
substation networks (below). ``make check-throughput`` plays all 27 in one stream:

================  ======  =========  ============  ============  ===============================
figure            target  reference  class, worst  substation    where the cycles go (reference)
                                                   networks of
                                                   the check,
                                                   worst
================  ======  =========  ============  ============  ===============================
solve_cycles      1,800   1,734      1,769 (1029)  1,699         injection with the forward
                                                   (B7-wide-     sweep 893, back sweep with the
                                                   shuffled4)    read-out 841
refactor_cycles   7,200   6,354      6,564 (1029)  7,079         conductance words 1,980, sweep
                                                   (B14-         and STATUS polling 4,374
                                                   numbered)
================  ======  =========  ============  ============  ===============================

All seventeen networks of the class meet both targets, the worst solve by 31 cycles and the
worst refactorization by 636. Every network of the class needs one barrier, with 8 to 17
separator columns in the separator unit. The ten substation networks of the check meet both
targets as well.

The ordered injection frame lets every unit sweep its first segment while the words arrive,
since a column starts once the pairs of buffer words that it reads are in. The separator unit
then sweeps its separator columns one after the other, because each waits for the update of its
row by the one before and for its partial sums. In the back sweep every unit first waits for
the separator columns, which take about one cycle for each of their U entries. The output then
follows the slowest unit down its rows, and the top rows of every unit are slow because the
subtree tops hold most of the U entries and each waits for the x of the one above. In the
refactorization the separator columns read the L entries of every column in their U part,
mostly from other units, and each such U entry waits for the update of its row by the remote
column before it, a chain that the ``indep`` flag cannot break. The host's ordering keeps that
chain short: the nodes that tie a part to the separators come last in the part, and lightly
tied nodes are peeled into the separator, so the reference network's separator columns read 36
remote columns.

``model/cycles.py`` models this schedule, ordered frames included. On the RTL of run B10 it
undercounted the class's networks by 20 to 80 cycles, because it leaves out the stream reader's
wait for long columns and the conditions on pair rows. It was not compared with this RTL.

Substation networks
~~~~~~~~~~~~~~~~~~~

``model/substation_network.py`` builds a second kind of 1,024-node network from a kind (A, B or
C) and a seed. It has more loops in its feeders than the reference class, and its separator is
a 230 kV ring of 14 buses:

- Eight substations, one a unit, of 128 nodes, except the one in the unit of the ring buses,
  which has 114. A substation has five buses (mv1, mv2, tr1, tr2 and hv) and five or six
  feeders, which share the rest of its nodes equally.
- A feeder is a chain of segments, a protection node on the last segment and a breaker on the
  protection node. Its other nodes are loads, each tied to a segment, some also to the
  protection node or a second segment (cross ties) or to the next load (filters).
- Kind A is shallow: breakers, mv1, mv2, tr1 and tr2 all tie to hv. Kind B is deep: the
  breakers tie to mv1 and mv2 in turn, mv1 and mv2 to each other and through tr1 and tr2 to hv.
  Kind C is shallow with one or two segments a feeder, fewer cross ties, each ring tie kept with
  probability 0.3 and no ring chords.
- Each hv ties to two neighbouring ring buses. Each branch has a conductance of 10^u with u
  uniform in [-1.5, 1.5], and each diagonal is its row's sum of magnitudes times 1.05 to 1.55
  plus a conductance to ground of 10^v with v uniform in [-2, 1].
- A wide network (``-wide``, kinds A and B) has seven substations of 129 nodes and one of 107.
  A substation of 129 nodes fits in no unit, so its hv bus joins the ring buses in the
  separator unit, which then holds up to 21 separator columns beside its own substation.
- The switching event gives two branches new values, so the pattern does not change. A run is
  the structure load, conductances, a refactorization and four solves, then the event's
  conductances, a refactorization and three solves.

The generator numbers each substation's loads first and its hv last, interleaves the
substations 16 nodes at a time and puts the ring buses at the end, with the hv buses of a wide
network just ahead of them. That numbering is itself an elimination order whose separator is
the ring, with one substation a unit. The host's core dissection gives fewer refactorization
updates than that numbering and than the nested dissection on every network below, so the host
keeps it and maps the units by its own rules. A network named with ``-numbered`` (such as
``B3-numbered``) keeps the generator's numbering and units, which the host then numbers as
usual. A network named with ``-shuffledS`` (such as ``A5-wide-shuffled1``) has its nodes
numbered at random: node i becomes perm[i], where perm is the list of the 1,024 node numbers
shuffled by Python's ``random.Random(S)``. With one barrier in every network:

========  ========  ========  =========  ==========  =========  ===========  ===========  ===========
kind      layout    seeds     nonzeros   L entries   separator  conductance  solve        refactor
                                                     unit       words
========  ========  ========  =========  ==========  =========  ===========  ===========  ===========
A         host      1 to 6    3,832 to   1,616 to    7          2,147 to     1,386 to     5,881 to
                              3,874      1,661                  2,188        1,420        6,005
A         numbered  1 to 6    3,832 to   1,697 to    7          2,202 to     1,520 to     6,207 to
                              3,874      1,755                  2,254        1,584        6,703
B         host      1 to 6    3,848 to   1,664 to    7          2,180 to     1,634 to     6,177 to
                              3,932      1,769                  2,279        1,683        6,526
B         numbered  1 to 18   3,846 to   1,687 to    3, 6, 7    2,196 to     1,573 to     6,470 to
                              3,932      1,788                  2,287        1,658        7,082
C         host      1 to 6    3,670 to   1,363 to    6, 7       1,892 to     1,325 to     5,128 to
                              3,744      1,414                  1,942        1,395        5,391
C         numbered  1 to 6    3,670 to   1,392 to    7          1,922 to     1,431 to     5,289 to
                              3,744      1,443                  1,967        1,463        5,773
A wide    host      1 to 14   3,808 to   1,585 to    4, 7       2,140 to     1,458 to     6,317 to
                              3,880      1,660                  2,209        1,527        6,526
A wide    numbered  1 to 14   3,808 to   1,651 to    3, 7       2,194 to     1,597 to     6,643 to
                              3,880      1,735                  2,268        1,639        7,080
A wide    shuffled  1 to 14   3,808 to   1,586 to    4, 6, 7    2,142 to     1,483 to     6,174 to
          S 1 to 6            3,880      1,668                  2,223        1,647        6,712
B wide    host      1 to 14   3,816 to   1,658 to    7          2,181 to     1,643 to     6,267 to
                              3,902      1,733                  2,250        1,697        6,591
B wide    numbered  1 to 14   3,816 to   1,689 to    7          2,209 to     1,609 to     6,567 to
                              3,902      1,768                  2,276        1,661        6,902
B wide    shuffled  1 to 14   3,816 to   1,678 to    5, 6, 7    2,192 to     1,591 to     6,218 to
          S 1 to 6            3,902      1,760                  2,271        1,727        6,701
========  ========  ========  =========  ==========  =========  ===========  ===========  ===========

Conductance words count the words of the conductance frames and the refactor header, one cycle
each at stream rate. All 104 networks as generated and the 168 numbered at random meet both
targets. The worst solve is 1,727 cycles (B7-wide-shuffled6) and the worst refactorization
7,082 (B14-numbered, in the generator's layout). As the host lays out the networks, however
they are numbered, the worst refactorization is 6,712 cycles (A9-wide-shuffled2).
On a wide network the feeders of a substation hang from its hv bus, a separator column, and
the host packs them into one unit (Ownership), which gives about 7 forward partial sums where a
packing by size alone spread them over up to five units and gave about 24.

``make check-throughput`` plays B3, A6, A10-wide and A5-wide as the host lays them out,
B14-numbered and A5-wide-numbered, and A5-wide-shuffled1, A1-wide-shuffled6,
B12-wide-shuffled1 and B7-wide-shuffled4. The figures in this section are from the bench's
``network_class`` runs of the RTL and host as committed with this text (run B13 of the
throughput record).

Remote reads
------------

A request asks for up to eight L entries of one column in one section, or for one partial sum.
The server expands it from its column table into a stream of responses ended by ``last``. It
answers strictly in request order with a fixed latency, so the requester's identity needs no
response bits: the top's request egress station beside each server pushes the requester into a
FIFO that the response ingress station beside the same server pops on ``last``.

Every request is answered, and ``last`` always ends the request. A request that finds no entry
gets one response of value 0. A requester that receives eight entries asks for the next group,
which may be empty.

Latency without contention is eight cycles from the request register to the response register:

=====  ========================================  ===================================================
edge   place                                     captured
=====  ========================================  ===================================================
0      requesting unit                           request register at its crossbar port
1      top, request ingress beside requester     request
2      top, request egress beside server         request, after arbitration and the crossbar
3      serving unit                              request input register
4      column table SRAM                         the requested column's address
5      factor SRAM (or the scatter buffer)       entry address, from start, section offset and group
6      top, response ingress beside server       SRAM data through the bank multiplexer, unregistered
                                                 in the serving unit
7      top, response egress beside requester     response, after arbitration
8      requesting unit                           response register
=====  ========================================  ===================================================

A partial-sum request passes a delay register in place of the column table lookup, so both kinds
have the same latency. The ninth cycle allowed by the target is kept in reserve.

Resources where requests meet
-----------------------------

===========================================  ======================================================
case                                         outcome
===========================================  ======================================================
two units request one server in one cycle    the request egress station beside the server grants
                                             one in round-robin order; the other waits in its
                                             ingress station; both are answered in grant order
responses for one requester in one cycle     the response egress station grants one server in
                                             round-robin order; the others wait in their response
                                             FIFOs; the tag places each entry, so order is free
remote read and local read on one bank       the remote read wins; the local read repeats in a
                                             later cycle
remote read and write-back on one bank       the remote read wins; the write waits
partial-sum read and pipeline read           the partial-sum read takes the buffer read port; the
                                             pipeline stalls for that cycle
update bus write and a sweep                 the ingress sends structure and conductance updates
                                             only while the sequencer is idle; injection words go
                                             out during the forward sweep, and each forward
                                             column waits for the injection words it needs
voltage words of units at the egress         each word takes the buffer slot of its index in the
                                             frame, so the output keeps frame order whichever unit
                                             answers first
voltage credit for a word that is not final  the unit counts it and sends the word once x(j) of
                                             both its rows is in the buffer
word read and column operations of a unit    partial-sum loads and multiplier reads go first, then
                                             the word read, then updates; in the pipeline it waits
                                             for any writer of either row, as every word read does
next frame's header and the previous frame   the header waits until the last voltage word has
                                             been loaded into the output register
ring access and core reset                   not accepted (``8'h5A``), no effect
two ring accesses to one node                the second is not accepted until the first completes
``STEP`` write and an injection header       order free; the frame's step number and ``STEP``
                                             follow one order
===========================================  ======================================================

Hazards and rules
-----------------

========================================  ==========================================================
hazard                                    rule
========================================  ==========================================================
buffer row read while an update to it     the pipeline forwards the in-flight result into the
is in flight                              adder; a chain of updates into one row costs the adder
                                          latency
f(j) used before its last update          f(j) is read through the pipeline, after every earlier
                                          operation on row j; it passes a remote job only with
                                          ``indep`` set
forward update of a row before its        a column reads y(j), and then updates, only once its
injection word                            need of injection words is in the buffer
column read before its write-back         a column is pending until its last entry is in the store;
                                          local reads of a pending column wait
remote column or partial sum not final    the host puts a barrier between producer and consumer; a
                                          unit reaches a barrier only when drained
request credits or queue entries gone     a unit issues a request only with a credit and with
                                          queue entries reserved for all its responses
barrier                                   ``seq_open`` is the minimum (maximum in the back sweep)
                                          of every unit's ``seq_reached``; the sequencer holds it at
                                          its start value for four cycles after ``seq_start``
========================================  ==========================================================

Resets
------

Each reset is synchronous and registered at every partition pin. The egress registers the core
reset once more, so it enters and leaves reset in the same cycle as the units. A reset of one
domain leaves the other running. No port accepts a transfer while the logic behind it is in
reset.

- Core reset alone (``rst_n``): every core register returns to its reset value, factors become
  invalid, ``in_ready`` and ``out_valid`` are low, and the frame in progress on each stream is
  cut. After the reset the ingress drops words until the next header. The SRAMs keep their
  contents. Ring nodes keep forwarding frames, and answer accesses with ``8'h5A``.
- Ring reset alone (``ring_rst_n``): ring nodes clear their frame state and forward nothing while
  in reset. The core keeps working. An access in the ring-to-core handshake is lost, and no
  stale result is returned later.
- Either reset clears both halves of every ring-to-core handshake. Each half holds its reset
  until the other domain has seen it, through ``lu_sync`` synchronizers, whatever the length of
  the reset pulse. A ring access is accepted again only when both domains report the end of the
  reset. Until the ring clock has run its reset, the core half ignores the ring half.
- A clock gate is open while its registered reset is asserted, so registers behind it take their
  reset values.
- ``rst_n`` must stay low for at least four ``clk`` cycles, because the top leaves reset one
  cycle before the units, which register the reset again at their pins. ``ring_rst_n`` must be
  low for at least one ``ring_clk`` edge, and low at the first edges after power-up. It is
  registered only at the unit pins, so that a frame sent in the first ring cycle after the reset
  reaches every node whole.

Clocks and test
---------------

=========  =========  ====================================================================
clock      period     use
=========  =========  ====================================================================
clk        1.111 ns   core, every partition and the top strip
ring_clk   10 ns      register ring; asynchronous to clk
=========  =========  ====================================================================

- Modes: ``func``, and ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` high).
- Full scan with mux-D flip-flops. Each partition has four core chains and one ring chain. The
  top has sixteen core chains, each made of two partition chains and some top flip-flops, and
  one ring chain. No chain mixes domains, so no lockup latch is needed.
- Clock gates are the kit's ICG behind ``lu_clock_gate``, with the test enable on ``scan_en``.
- The ring domain talks to the core only through ``lu_sync`` synchronizers and data held stable
  while a synchronized handshake qualifies it.

Every timing figure in this specification is taken with these conventions:

- Corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Setup and the clock
  budget are judged at SS. Hold is judged at every corner and binds at FF.
- Cells and nets carry a 5% derate, 1.05 on late and 0.95 on early arrivals. The SRAMs, which
  have a typical view only, carry 10%.
- Clocks are propagated, and common-path pessimism removal is on (OpenSTA's default), so a
  check charges the derate only on the part of the two clock paths below their common node.
  The skew and window figures in Clock budget take no such credit.
- Parasitics are extracted with the kit's single rule set, so every corner reads the same SPEF.
- The SDCs keep the required clock uncertainty after the tree is built, 35 ps for setup and
  10 ps for hold, on top of the propagated skew and the derates. No budget in Clock budget or
  Port budgets includes it.
- Clock arrivals are late arrivals of the rising edge, and skew is the range of late arrivals in
  a group, both ends taken late.

Units
-----

Column unit ``lu_column``:

=======================  ======================  ============================================
unit                     modules                 job
=======================  ======================  ============================================
multiply-subtract        lu_msub_pipe,           FP32 ``a - b c``, one a cycle, scatter-buffer read,
pipeline                 lu_fp_mul, lu_fp_sub    forwarding and write
section scatter buffer   lu_section_buffer,      256 FP32 rows in the two-port SRAM, two rows a word,
                         lu_sram_section         masked writes
pivot reciprocal         lu_recip                FP32 ``1/x``, iterative, off the main pipeline;
                                                 two units take pivots in turn
column walker            lu_walker               sweeps, entry reads, remote requests, operations
write-back               lu_writeback            staging FIFO, reciprocal, scaling, store writes
update receiver          lu_update_receiver      update bus, conductance read-modify-write
factor store             lu_factor_store,        four banks with the remote server first
                         lu_sram_factor
column table             lu_column_table,        128 column words, remote server first
                         lu_sram_column
remote-read queue        lu_remote_queue         REMOTE_READS entries, tags, in-order return
remote-read server       lu_remote_server        fixed-latency answers in request order
ring node                lu_ring_node            ring frames, synchronized register access
=======================  ======================  ============================================

Top ``dabola_lu``:

=======================  ======================  ============================================
unit                     modules                 job
=======================  ======================  ============================================
crossbars                lu_xbar                 8x8 request and response crossbars, stations,
                                                 requester FIFOs, round-robin arbiters
sequencer                lu_sequencer            mode, sweeps, barrier bound, cycle counters
ingress                  lu_ingress              frame decode, update bus with credits
egress                   lu_egress               voltage frames, skipped steps
register ring            lu_ring_node            top node (node 8)
=======================  ======================  ============================================

Cells per unit
~~~~~~~~~~~~~~

The requirements estimate about 25,000 cells for a column unit and about 15,000 for the top's own
logic. RTL 3741184 synthesizes to about twice both. The tables below are generated by ``make
cell-table`` (``doc/cell_table.tcl`` and ``doc/cell_table.py``), which synthesizes each level
with the flow's settings (slang front end, every module kept, the flow's libraries and cells not
to use, ABC at 1,111 ps) and counts each module's cells into its unit. Area is Liberty cell area
in um2, and SRAMs and partitions are counted apart.

Column unit ``lu_column``:

===========================  =======  ==========  ========
unit                         cells    flip-flops  area
===========================  =======  ==========  ========
multiply-subtract pipeline   9,064    981         1,126.9
section scatter buffer       251      1           23.3
pivot reciprocal (two)       2,914    298         361.6
write-back                   7,828    1,039       983.9
column walker                18,145   3,863       2,477.6
update receiver              3,764    863         510.5
factor store                 2,624    235         279.4
column table                 118      9           11.5
remote-read queue            5,619    935         716.5
remote-read server           1,652    195         202.7
ring node and registers      545      104         70.5
partition top level          417      105         53.5
total                        52,941   8,628       6,817.9
SRAMs                        6                    3,371.1
===========================  =======  ==========  ========

Top ``dabola_lu``:

===========================  =======  ==========  ========
unit                         cells    flip-flops  area
===========================  =======  ==========  ========
crossbars                    23,280   7,928       3,982.0
sequencer                    1,140    112         147.9
ingress                      3,431    994         489.4
egress                       5,362    1,763       804.1
ring node and registers      571      95          70.9
top level                    4        1           0.5
total                        33,788   10,893      5,494.9
partitions                   8
===========================  =======  ==========  ========

- The walker is a third of the partition and holds 3,863 flip-flops.
- The partition holds two FP32 multipliers of 3,655 cells each, one in the pipeline and one in
  the write-back for the scaling, besides the pipeline's subtractor (2,544 cells) and the two
  reciprocal units.
- The crossbars are 70% of the top. Their eight response ingress stations take 13,888 cells and
  6,424 flip-flops, because each keeps a FIFO of 16 responses of 48 bits in flip-flops.

The flow's own synthesis of the same RTL (run 38 and its top, ``synth_stat.txt``) gives 52,614
standard cells for the partition and 33,551 for the top (52,620 and 33,559 with the SRAMs and
partitions), against 52,941 and 33,788 here. The tables have 327 cells more (0.62%) and 237
more (0.71%), and cell area differs by 48.8 um2 (0.72%) and 22.5 um2 (0.41%). The flow keeps
every module too (``SYNTH_HIERARCHICAL`` with a minimum keep size of 0), so no logic moves
between units. The difference is ABC's mapping, which changes with the names and order of the
nets that it is given. In runs 27 and 28 the flow mapped its own two copies of ``lu_fp_mul``,
which have the same RTL, to 3,669 and 3,777 cells, and single units here differed by up to 4.4%
(reciprocal units -134 cells, remote-read queue +211), so a unit's figure is good to a few
percent.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Multiply-subtract pipeline (``lu_msub_pipe``): ``op_valid``/``op_ready``, ``op_kind`` (0 update,
1 first, 2 write, 3 read, 4 first and read, 5 update and read, 6 word write, 7 word read),
``op_addr[7:0]`` (buffer row), ``op_b``, ``op_c``, ``op_tag[1:0]``; results of read kinds on
``res_valid``, ``res_data``, ``res_tag`` in issue order; ``idle``; and the server's priority read
``srv_valid``, ``srv_addr[7:0]``, ``srv_data`` one cycle later.

- A word write (injection) writes both rows of one buffer word at issue, once no op in flight
  writes either row. A word read (read-out) waits for every writer of either row and returns
  the word on ``res_word_valid``/``res_word``, ahead of earlier single results.
- The put port (``put_valid``/``put_ready``, ``put_row``, ``put_value``) writes one row without
  a pipeline slot. The back sweep uses it for x(j). It waits while an op that has not yet read
  the buffer uses the row, or while a writer of the row is in flight.
- The walker takes f(j) or y(j) from the last earlier update of row j (an update-and-read) when
  it issues that update itself, and reads the row otherwise. The value is the same.
- Late operation (``op_late``, ``late_valid``/``late_value``, ``late_taken``, ``return_soon``).
  In a solve the first operation of a column may go out before its multiplier has arrived: in
  the back sweep once y(j) is in the scaling multiplier, in the forward sweep once the read of
  y(j) is the oldest returning operation and is in the align, add or round stage
  (``return_soon``). The operation waits in the issue stage, and the walker sends the
  multiplier once on ``late_value`` as it leaves the scaling or the pipeline. The pipeline keeps
  it if it comes before the operation reaches the issue stage. One late operation is
  outstanding at a time, and ``late_taken`` ends it.
- Pair rows (``pair_valid``, ``pair_row``, ``pair_capture``, ``pair_lock``, ``pair_lock_row``,
  ``pair_ready``, ``pair_value``). Every returning read that uses the buffer also brings the
  other row of its word. The pipeline keeps the latest such row with its value, which follows
  every later pipeline write to the row, and drops it on a word write or a put to the row. When
  the stream job's row is that row, or the other row of the walker's latest read through the
  pipeline, and no earlier operation still to be issued writes it, the walker takes the
  multiplier without an operation and raises ``pair_lock``. The pipeline then holds the row
  (from the latest row, or from the read when it reaches the read stage) and raises
  ``pair_ready`` in the cycle after no writer of the row is left in front of the write stage.
  In the forward sweep the value goes into the multiplier's entry at once. In the back sweep it
  goes to the scaling in entry order, so the walker takes such a row only when the read before
  it has returned or is in the last three stages, and takes no further multiplier until the
  value has gone.
- The pipeline relies on the scatter buffer returning the old word when one word is read and
  written in the same cycle.

Update receiver and pipeline: the receiver writes factor entries and column table words itself
and takes the pipeline's op port only for injection words, behind the walker's operations (its
``op_ready`` is the pipeline's ``op_ready`` while the walker offers no operation). Between sweeps,
from the unit's ``seq_done`` (or from the core reset) until a ``seq_start`` or an injection word
reaches the unit, the walker offers no operation and the pipeline is idle, so the receiver's
``op_ready`` is high.

Remote-read queue and walker: the walker asks with ``req_valid``/``req_ready``, ``req_server``,
``req_column``, ``req_section``, ``req_group``, ``req_kind``. The queue returns every response
in request order on ``q_valid``/``q_ready`` with ``q_value``, ``q_row``, ``q_last`` and
``q_void`` (a zero value, to be skipped) and ``q_full`` (with ``q_last``: the request brought
eight entries, so the next group must be asked for).

Diagonals of the back sweep: the walker's prefetcher reads the diagonal entry of each column
ahead of the stream reader into a diagonal FIFO of eight entries, from which the scaling takes
them in column order. ``diagonal_asked`` counts the diagonal reads that the factor store has
taken since the sweep's ``seq_start``. The prefetcher offers its next diagonal read in every
cycle in which fewer than eight diagonals are asked for and not yet taken by a scaling, unless
the U entry reader has the store port, and it never has more than eight outstanding. A scaling
takes only a diagonal that has arrived.

Column table read-ahead: the planner works on column k from its column check until it moves on.
In that time it reads the column table word of the next column (k + 1, or k - 1 in the back
sweep), so that the next column can start without a read of its own. It offers the read-ahead in
every cycle in which the walker has no column table read outstanding, the planner needs the
port for no word of its own (the word of a local column j in a refactorization), the next word
is neither asked for nor held, and the next column number lies in 0 to 127.

Remote-read server and stores: the server has the first claim on the column table
(``srv_col_valid``, ``srv_col_addr``, data one cycle later) and on the factor store
(``srv_fac_valid``, ``srv_fac_addr``, data one cycle later from the addressed bank), and takes
the pipeline's ``srv`` port for partial sums. Other users of a bank or of the column table see
a grant that can fall in any cycle.

Ring node and registers: the core half of each node offers ``reg_write`` (one cycle, with
``reg_addr[5:0]`` and ``reg_wdata[7:0]``) and ``reg_read`` (one cycle, with ``reg_addr``); the
register block answers ``reg_rdata`` in the same cycle.

Crossbar arbiters (``lu_round_robin``): each request egress station and each response egress
station has one arbiter over the eight units. It grants the first requesting unit after the one
it granted last, counting upwards and from unit 7 on to unit 0. After a reset the lowest
requesting unit is granted first. Every grant is taken, so the turn moves on in every cycle in
which a unit requests, and no unit is granted when none requests.

Floorplan and clocking
----------------------

Partition
~~~~~~~~~

- The outline is fixed at RTL freeze: 195.48 x 97.74 um (19,106 um2), the 2:1 die that 54%
  starting utilization gives for RTL 3741184. The floorplan stage takes it from
  ``flow/outline.tcl``, and sign-off holds the die to 19,110 um2.
- The crossbar, update, voltage, sequencer and clock pins are on the long edge facing the strip
  (south in R0, M5). The two clock pins sit near the middle of that edge, between the crossbar
  and update groups, so that the partition's tree starts at its centre and the top's taps stand
  as far west as they can. Ring in is on the west short edge and ring out on the east short edge
  (M4).
- The SRAMs keep R0 or MY, because their pins are all on one 42 um short edge on M4. The four
  factor SRAMs and the column table sit along the far long edge in mirrored pairs whose pin
  edges face a shared channel of about 10 um. The scatter buffer sits in the middle beside the
  pipeline. The server, the queue and the port stations sit along the strip edge.
- Routing M1 to M6. M1 and M2 rails, M5 and M6 straps, supply pins on M6.

The outline comes from the area that the floorplan stage found in the synthesized netlist of
run 27. The core lies one row pair (0.54 um) inside the die on every side, and the die height
is a whole number of row pairs, so that the mirrored copies of the south row keep their rows on
the top's grid:

==============================================  ==============================================
step                                            value
==============================================  ==============================================
SRAMs (LEF outlines)                            4 x 702.2 + 361.2 + 280.9 = 3,451 um2
standard cells (51,782 after synthesis)         6,653 um2
design area                                     10,104 um2
core area at 54%                                10,104 / 0.54 = 18,711 um2
die height h of a 2:1 die                       (2h - 1.08)(h - 1.08) = 18,711 um2 gives
                                                h = 97.53 um
die height on the row-pair grid                 97.74 um (181 row pairs)
die width                                       2 x 97.74 = 195.48 um (3,620 sites of 0.054 um)
core and utilization                            194.40 x 96.66 um, 18,791 um2, 53.8%
==============================================  ==============================================

One row pair less (97.20 um) would give 54.4%, so this is the smallest outline on the grid.
The RTL of run 38 synthesizes to 52,614 cells, a design area of 10,221 um2 and 54.4% of the same
core. The
cells take almost twice the 3,500 um2 first estimated, because the partition has twice the
estimated cells (see Cells per unit). The first estimate of the outline was about 160 x 80 um.

Top
~~~

- The outline is fixed at RTL freeze: 831.06 x 249.48 um (207,333 um2). The north row (units 0
  to 3, R0) and the south row (units 4 to 7, MX) face a strip of 52.92 um that holds all top
  logic. Channels between partitions are 11.88 um. The end partitions keep at least 6 um to the
  west and east die edges, where their ring pins leave the short edges. The floorplan stage
  builds this arrangement and stops unless it fills the outline in ``flow/outline.tcl``
  exactly. Sign-off holds the die to 207,340 um2.
- Clock, input stream, ring input and scan inputs enter on the west edge, and the output stream
  and ring output leave on the east edge. Each scan output leaves on the side of the partition
  that ends its chain (chains 0 to 3 and 8 to 11 on the west edge), because the scan outputs are
  timed in func mode too.
- Routing M1 to M7, only M7 over partitions. M8 and M9 carry power. M7 straps cross the
  partitions at a pitch of 10.8 um.

The top's outline is the eight partitions, the strip, the channels and the end gaps, each put
on its grid. In x the partitions stand on a grid of 0.432 um (8 sites, 9 M5 tracks), so that the
M5 pins of both orientations stay on the top's tracks. In y each row starts on the row-pair
grid, at the first pair that puts the partition's M4 ring pins on M4 tracks in its orientation:

==============================================  ==============================================
dimension                                       value
==============================================  ==============================================
west edge to the first partition                0.54 + 6.0 um up to the 0.432 um grid: 6.912 um
partition pitch                                 207.36 um (480 x 0.432 um), the largest step on
                                                the grid that is not over 195.48 + 12 um
channel                                         207.36 - 195.48 = 11.88 um
last partition to the east edge                 6.0 + 0.54 um, with the die width taken up to
                                                the site grid (831.06 um), 6.588 um in all
strip                                           52 um asked, 52.92 um (98 row pairs) once the
                                                north row sits on M4 tracks
die height                                      0.54 + 97.74 + 52.92 + 97.74 + 0.54 = 249.48 um
die area                                        831.06 x 249.48 = 207,333 um2, of which the
                                                partitions take 152,850 um2 (73.7%) and the
                                                strip 43,980 um2 (21.2%)
==============================================  ==============================================

The strip is 52 um and not 40 um because at 40 um global routing overflowed on M4 and M6 across
its middle, where the crossbar, the update buses from the west end and the voltage buses to the
east end all cross.

Clock budget
~~~~~~~~~~~~

The requirements set the totals for each clock at SS: insertion of 600 ps or less from the
block's clock pin to every flop and SRAM clock pin, and skew of 80 ps within a partition and
100 ps across levels. We split the insertion at the partition clock pins (the taps). The
partition's tree was built in run 27 and will not be rebuilt, so its budget is what it measures
with a few ps to spare, and it must hold in all eight placements. The top's H-tree takes the
rest, with a reserve against the cap.

Every figure here is a late arrival at SS under the conventions of Clocks and test, as
``make check-clock-budget`` measures it on the routed layouts. The check does not report
transitions, TT arrivals or single paths, so those figures were read with OpenSTA on the final
netlists and parasitics of runs 27 and 28, loaded as the check loads them. The segments meet at
the same points, so they add:

- Insertion starts at the block's clock pin. The sign-off SDC drives the pin with a BUFx4,
  whose own delay lies outside the block and is not counted. The driver sets the slew at the
  pin and brings the arrival at the port buffer just inside it to 5.6 ps (run 28, both clocks).
- The tap is the partition clock pin. The pin is hierarchical in the flat netlist and has no
  arrival of its own, so the tap is read at the input of the partition's clock port buffer
  (``clk_port_buffer3950``, ``ring_clk_port_buffer3951``), the only cell on the pin's net.
- The partition's tree runs from that buffer input to every flop and SRAM clock pin. In the
  partition's own run the SDC's BUFx4 brings the arrival at the buffer input to 5.7 ps, so its
  250.9 ps from the pin is 245.2 ps from the buffer, the point that is used in place.
- The earlier split, (290 + 230) x 1.05 + 25 = 571 ps, applied the derate a second time to
  segments that already hold it, and added 25 ps for the driver's own delay. Under that
  convention the present split gives (290 + 255) x 1.05 + 25 = 597.3 ps, still under the cap.

=====================================  ===================================  ==================================
segment                                budget at SS                         measured (clk)
=====================================  ===================================  ==================================
west clock pin to each tap             290 ps or less, taps within 20 ps    runs 30 and 31: 296.6 to 305.7 ps
                                                                            (missed by up to 15.7 ps), spread
                                                                            9.1 ps
transition at each tap (rise)          25 ps or less                        run 31: 19.8 to 24.3 ps (clk),
                                                                            17.8 to 23.3 ps (ring_clk)
tap to every flop and SRAM clock pin   255 ps or less, spread 60 ps or      runs 27 and 31: 245.3 to 246.2 ps
                                       less, port registers within 30 ps    in the eight copies, 245.2 ps
                                       of the partition mean                alone, spread 44.3 ps, port
                                                                            registers within 22.3 ps
top registers                          the nearest tap plus the partition   run 31: up to 19.6 ps (clk) and
                                       mean, within 20 ps (the top window)  5.8 ps (ring_clk) from the
                                                                            partitions' mean, spread 35.6 ps
                                                                            (run 30: 29.1 ps, missed)
=====================================  ===================================  ==================================

The port registers are every flop and SRAM clock pin on a path from a partition input or to a
partition output. The four factor SRAMs, which launch the responses, and the scatter buffer's
read clock, which launches partial sums, are among them. In every copy these SRAM clock pins
sit 6.3 to 14.3 ps before the partition mean at SS (2.1 ps before to 5.9 ps after at FF). The
farthest port register is a flop, ``u_factor_store/srv_bank[0]``, 22.3 ps after the mean.

The partition's tree lies inside the hardened block, so only the transition at its tap changes
from one placement to the next. In run 28 the copies with 18.1 ps at the tap (units 3 and 7)
measure 244.9 ps, and those with 22.3 to 22.4 ps (units 1 and 5) measure 245.8 ps, which is
about 0.2 ps more for each ps of transition. A tap at the 25 ps limit would add about 0.5 ps
to the tree and the mean of units 1 and 5. The mean lies 221.0 to 222.0 ps after the tap (the
partition mean), the latest flop 23.8 ps after the mean and the earliest 20.5 ps before it, in
every copy, so the copies' means differ by 1.0 ps at most (the copy term). The rows below use
these frozen figures. ``make check-clock-budget`` measures them again on every routed top, because the
transitions at the taps change with the H-tree.

The targets then hold as follows, with the tap spread and the top window at 20 ps each:

=====================================  ========================================  ========  ========
target at SS                           worst case within the budgets             value     target
=====================================  ========================================  ========  ========
insertion at a partition's flops       tap + tree: 290 + 255                     545 ps    600 ps
insertion at the top's registers       tap + partition mean + window:            532 ps    600 ps
                                       290 + 222.0 + 20
skew within a partition                partition spread                          60 ps     80 ps
skew among the top's registers         tap spread + 2 x window: 20 + 40          60 ps     80 ps
skew across levels                     among partitions, tap spread + (latest    65.3 ps   100 ps
                                       - mean) + copy term + (mean -
                                       earliest): 20 + 23.8 + 1.0 + 20.5
                                       partition latest to top earliest, tap     64.8 ps   100 ps
                                       spread + (latest - mean) + copy term +
                                       window: 20 + 23.8 + 1.0 + 20
                                       top latest to partition earliest, tap     61.5 ps   100 ps
                                       spread + (mean - earliest) + copy term +
                                       window: 20 + 20.5 + 1.0 + 20
=====================================  ========================================  ========  ========

- The rows with the partition mean rest on the frozen partition's figures. With the budgets
  alone the mean could lie anywhere in the 60 ps spread. The top's registers would then reach
  290 + 255 + 20 = 565 ps, and the skew across levels 20 + 60 + 1.0 + 20 = 101 ps, over the
  target. This is why the top window stays at 20 ps.
- The requirements set 80 ps within a partition and 100 ps across levels. Holding the top's
  own registers to 80 ps as well is our choice, stricter than the requirements.
- The reserve against the cap is 55 ps at the partitions' flops (600 - 545) and 68 ps at the
  top's registers (600 - 532), or 35 ps there with the budgets alone (600 - 565). The tap
  budget stays at 290 ps. A later tap is a miss even where the partitions' flops would still
  meet the cap, because the top's registers follow the taps. Taps of 354 ps would leave the
  top's registers 4 ps with the frozen mean and put them 29 ps over the cap with the budgets
  alone.
- Taps are judged only on the routed, extracted layout. The tree stage's estimate has come out
  from 54 ps under the routed figure (fourth pass) to about 50 ps over it (run 28). That range
  is wider than either reserve, so an estimate never accepts a tree.
- The kit's extraction rules hold one width for each layer, so a wider H-tree wire extracts at
  the minimum width's resistance, while the tree stage's estimate scaled it down. Run 29's
  0.16 um wires therefore came out of extraction as run 28's minimum-width H-tree did (303.1 to
  310.9 ps). The tree stage now tunes on an estimate with 0.12 fF/um on M6 and M7, which gave
  run 29's own routes within 5 ps of their extraction, and run 30 (a spacing rule only, a
  repeater every 165 um) came out at 296.6 to 305.7 ps against its estimate of 293.2 to 296.6
  ps.
- The tap budget was set for about 650 um of wire to the far taps. On the frozen 831 um die the
  H-tree path is about 770 um, through a BUFx24 and six BUFx16f of 24 to 30 ps each at SS, so
  290 ps is not reached by the present cells and layers.

Run 28 meets the budgets at the partitions (557.4 ps at the latest partition flop, 44.3 ps
within each copy) but misses two requirements at the top's registers:

- insertion of 621.2 ps against 600 ps, at ``u_ingress/g_bus[7].data[62]``
- skew across levels of 116.2 ps against 100 ps, from that register to the earliest partition
  flop (505.0 ps)

It also misses our own limits there: 128.3 ps among the top's registers against 80 ps, the top
window, and the clk taps. The window decides the cap at the top's registers more than the tap
budget does. With every tap on budget, run 28's window would still put the latest top register
at 290 + 222.0 + 91.1 = 603.1 ps. That register and the others behind the ingress's bus clock
gate for unit 7 came up to 70 ps after the port registers' mean, because the gates' tree was
tuned on the gates' own mean. The rebuilt top tree hangs the top's registers and clock gates on
the H-tree by column of taps, and every register of a column, behind a clock gate or not, must
lie within the window of that column's taps plus the partition mean. ``make
check-clock-budget`` judges the window (``top_window``) and the partition's tree against
255 ps and the tap transition against 25 ps, but not the copy term. Run 31's clock ECO stage
retunes the top's delay lines and clock gates on the routed extraction to the partitions' mean;
``runs/eleventh_pass.rst`` gives the figures.

``ring_clk`` has the same budgets. In run 28 its taps arrive at 340.0 to 363.9 ps (missed by up
to 73.9 ps), with a spread of 24.0 ps (missed by 4.0 ps) and transitions of 18.2 to 23.8 ps.
Its partition tree is 85.7 to 86.9 ps in place and 91.3 ps alone from the pin, with port
registers within 1.9 ps of the mean. The top's ring registers lie 3.8 to 14.0 ps before the
taps' mean plus the partition mean, inside the window. The insertion is 450.9 ps, the skew
10.2 ps among the top's ring registers and 30.4 ps across levels, so the ring clock meets the
cap and both skew targets. The wide-wire trial estimated its taps at 260.9 to 262.7 ps at the
tree stage.

Port budgets
~~~~~~~~~~~~

- Input stream 445 ps, output stream 555 ps, ring 5 ns each way, reset 445 ps, from the mean
  clock arrival at the registers, with minimum delays of zero.
- Partition crossbar, update, voltage and sequencer ports: each side keeps at most 45% of the
  period (500 ps) from its register (or the factor SRAM, for responses) to the pin.

Setup across a strip port. The partition's SDC gives the outside 55% (611 ps), counted from the
partition mean, so the partition's own run holds its side to 500 ps from the mean. Those 500 ps
hold the port register's offset from the mean, its clock-to-output (the access time, for an
SRAM), the logic and the wire to the pin, or from the pin the logic, the wire and the capture
register's setup time, and the 35 ps setup uncertainty, which the run applies. They also hold
the derate between the reference register's clock path and the port register's, which get no
pessimism removal in the partition's run (about 30 ps at SS between the reference register's
late arrival and a capture register's early one in run 32). The top's side
keeps 500 ps in the same way from its own register, clock-to-output or setup time included.
No SDC holds the top's side to that figure, because the top's run times it against the
partition's timing view and flat timing times the whole path. The rest of the period,
1,111 - 500 - 500 = 111 ps, holds the clock terms that neither side's run sees. These are the
top window and the derate on the tree that the two ends do not share (below), 20 + 29.7 =
49.7 ps at SS, which leaves 61.3 ps.

Boundary hold. A hold path across a strip port runs between a partition port register and a
top register hung on the same column of taps. The partition's SDC gives its minimum input and
output delays from the register that ``at_mean_arrival`` picks near the partition mean, and the
partition's own run times both that register (at its early arrival for inputs, its late one for
outputs) and the port register, with the derate. The port register's offset from the mean and
the derate on the partition's tree and on the mean are therefore in that run already. The
budget holds what the run cannot see:

- the top window w, between the top register and its tap plus the partition mean;
- the tap term T, the distance from the column's taps to the taps' mean, since the window is
  judged against the mean of all eight partitions;
- 5% of twice the H-tree from the common node of the two clock paths to the taps (h), and 5%
  of the window;
- the reference offset r, between the register that ``at_mean_arrival`` picks and the mean
  (0 to 0.5 ps in run 32);
- for a partition output, the hold time t_h of the top's capture register, which the minimum
  output delay must hold as well, since the partition's run sees no register beyond the pin
  (5.6 to 6.4 ps at FF for SDFHx1, review B6; the SS and TT figures have not been read from
  paths).

We budget h at 50 ps at SS and scale it to the other corners as run 28's H-tree scales. It has
not been measured (review C8). With the window at its SS limit of 20 ps, T and r left out:

=======  =======  =======================  ======
corner   h        w + 5% x (w + 2h)        SDC
=======  =======  =======================  ======
SS       50 ps    20 + 6.0 = 26.0 ps       75 ps
TT       42.3 ps  20 + 5.2 = 25.2 ps       60 ps
FF       38.3 ps  20 + 4.8 = 24.8 ps       40 ps
=======  =======  =======================  ======

For an output, t_h adds to the table's figure: with 6.4 ps at FF it needs 31.2 ps against the
SDC's 40 ps. The 10 ps hold uncertainty comes on top of every figure, in the partition's run and
in flat timing alike. The window holds 20 ps only at SS. In run 31 it is 24.1 ps for ``clk`` at FF and
53.6 ps for ``ring_clk`` at FF, where the top's ring registers run early, and T is 5.9 ps at SS
and 5.3 ps at FF (``u_column2``). With those figures ``clk`` needs about 33 ps at FF and
``ring_clk`` at least 54 ps, which the SDC's 40 ps does not hold. The window at FF and T are
reported by ``make check-clock-budget`` but not judged, so flat timing is what judges the
boundary at FF (run 31: every boundary path holds, the least slack +8.2 ps at FF). The SDC
keeps 75, 60 and 40 ps, whose TT figure scales the SS one by 167 over 212 ps, an insertion of an
older tree.

An earlier derivation (review R11) also counted the port register's offset from the mean (30 ps)
and 5% of the partition's tree and of the mean, which the partition's run already times, and
gave 80, 75 and 72 ps. Run 32 was built with them. The 32 ps more of minimum delay at FF on every
strip input made hold repair put eleven BUFx2 on ``upd_in_data[61]``, which then missed setup
at SS by 5.0 ps (``upd_in_data[52]`` by 2.9 ps). The path's capture register is clocked 5.3 ps
after the midway mean. Between the reference register's late arrival and the capture register's
early one lie 30 ps, all of it derate, since the two clock paths get no pessimism removal. At
FF the eleven buffers left +58.3 ps of hold against 72 ps, so the repair overshot once the
design was routed.

Flat timing of run 28 at FF gives the path with the least hold slack into a partition (an ingress
bus register into ``u_column1/upd_data[23]``) 58.6 ps of skew and OCV after pessimism removal,
and the one out of a partition (``u_column2``'s voltage register into
``u_egress/arrived_data[143]``) 48.1 ps. Both figures include the port register's own offset.
They meet hold, by 71.0 ps behind the partition's hold buffers and by 2.1 ps.

Other boundary paths:

- Between crossbar stations beside different partitions both ends are top registers, timed
  with the real tree in the top's own run and in flat timing, so no SDC carries a budget. We
  plan for the skew among the top's registers (60 ps) plus 5% of both branches below the
  H-tree's root, 60 + 0.05 x 2 x (132.4 + 222.0 + 20) = 97.4 ps at SS and 87.0 ps at FF with
  run 28's H-tree. The top's hold repair covers it. In run 28 it left hold at +1.1 ps at FF,
  with hold buffers at 9.91% of the top's own cell area (5.30% of the block's).
- No core scan chain passes from one partition into another. A chain runs from its scan input
  through top flops over its partition's column into the partition's first chain, through a top
  wire into its second chain, and out to a scan output. Its boundary paths are strip-port paths
  (the shift SDCs take the same budget) or join two pins of one partition, each of which keeps
  the budget.
- The ring and its scan chain pass from partition to partition on ``ring_clk``. Each partition
  keeps the budget at its own pins, so such a path is covered for twice the budget, 160 ps at
  SS and 144 ps at FF (150 and 80 ps with the SDCs of run 27). It needs at most the tap spread,
  two port register offsets and 5% of both branches below the ring H-tree's root. With run 28's
  ring tree that is 20 + 60 + 0.05 x 2 x (191.2 + 85.0 + 30) = 110.6 ps at SS and 103.9 ps at
  FF, so the FF figure of run 27's SDCs does not cover it.

Run 28's flat timing times every one of these paths with the real trees. Partition-to-partition
ring paths keep +232.9 ps of hold at SS and +120.9 ps at FF, and shift mode keeps +12.7 ps and
+1.1 ps over all paths.

Static IR drop
~~~~~~~~~~~~~~

The 3% per rail is shared: 1% inside a partition and 2% at the top. The supply comes from the
chip's flip-chip bumps on a 50 um pitch for each rail, VSS offset from VDD by half a pitch in x
and y. We assume a 16 um square pad for each bump. A pad lies over the M9 straps and feeds every
strap of its net beneath it, so the top's IR run takes each bump as a row of source points along
each of those straps over the pad's height (``flow/dabola_lu/bumps.tcl`` writes them to
``signoff/dabola_lu.bumps.toml``).

The top grid brings the current from M9 down to the partitions' M6 pins:

- M9 and M8 carry no signal. Their straps are 2 um wide and 1 um apart, one VDD and one VSS
  strap every 6 um, the widest strap and the smallest space that the kit's rules allow for long
  straps.
- M7 straps are 0.544 um wide, one pair every 10.8 um. They take about 10% of M7, the only
  signal layer over the partitions, and join each partition's M6 pins at every crossing.

The partition's own run is fed over its whole M6 pin straps, so it counts the drop from the M6
straps down. The top run counts the rest, from the bumps to the partition's M6 straps, with
every partition drawing its full power (cells and SRAMs, from the partition's own sign-off
run). The IR solver feeds a block's current into the centre of each pin shape, so the
partition's abstract gives each M6 pin strap as segments, one around each of the partition's
own M5 straps, where its grid takes the current from M6.

Verification
------------

The testbench (``tb/dabola_lu_tb.sv``) drives the input stream and the ring of the top, checks
every output word against the reference model's expected stream, and checks the behaviour
listed here. It reads vectors that ``model/vectors.py`` generates into ``tb/vectors/``:

=============================  ===============================================================
file                           content
=============================  ===============================================================
``CASE_in.hex``                input stream words, one 64-bit word a line, in order
``CASE_out.hex``               expected output stream words, one a line
``CASE_marks.hex``             one line for each phase of the input, in order: the phase code
                               in bits 63:56 (1 structure load, 2 conductances, 3 refactor
                               header, 4 injection frame n with n in bits 47:32) and the index
                               of its first expected output word in bits 31:0 (all ones when
                               the phase has none); the bench finds where a phase starts in
                               ``CASE_in.hex`` by parsing the frame headers
``CASE_count.hex``             two lines: number of input words, number of output words
=============================  ===============================================================

Cases:

- ``workload``: the reference network, structure load, conductances, refactorization, four
  solve steps, a switching event (new conductances and refactorization), and three more
  solve steps. Conductance frames carry the entries of A, 256 value slots a frame interleaved
  over the units, with a skip slot in place of each gap.
  The run prints ``FIGURE solve_cycles N`` (the worst solve, from the first injection word
  accepted to the last voltage word accepted) and ``FIGURE refactor_cycles N`` (the worst
  refactorization, from the first conductance word accepted to the moment the block accepts the
  next injection header) once each, and gives the activity for power. At stream rate (no input
  gaps or output stalls, as run by default) it fails when either figure exceeds its target.
- ``worst_order``: the same network with A sent one unit's columns first and fill entries left
  out of the conductance frames, while the output stream is held off for a while. Its columns
  keep the plain height numbering (leaves ahead of parents in windows of 256, subtree tops not
  moved), so the bench sees a second column schedule of the same network.
- ``one_server``: a structure in which every unit reads the columns of one server in the same
  level, so that eight requests meet at one server and responses meet at requesters.
- ``crossbar``: a structure with a reader clique in every unit and a hub group on every unit,
  fifteen barriers and more than 512 staged entries per unit, so that response FIFOs fill and
  every barrier value occurs. The same network then follows with unit u's columns in unit u + 2
  (mod 8), with its own structure load, two refactorizations and three solves. Unit 4 then takes
  unit 2's part, whose write-backs meet remote reads of their factor bank, so its factor store
  queues write-backs as well. In the first layout no write-back of unit 4 waits.
- ``isolated``: eight separate networks, one a unit, each a node tied only to ground followed by
  a binary tree of eight nodes. Local column 0 of every unit has no forward work, so a forward
  sweep that follows a back sweep starts on the other row of that back sweep's last read. Local
  columns 0 and 1 are neighbouring pivots that are their own A values.

In every run the bench also checks the output stream in each cycle. A word that is offered and
not taken must be offered again in the next cycle with the same data. The egress sees ``rst_n``
through the pin register and its own register, so it may drop such a word only while a core
reset holds ``out_valid`` low as the interface gives it (Conventions).

Sign-off's bench may not look inside the design. ``make check-top-checks``
(``tests/top_checks``) therefore builds the same bench with three checkers bound inside it and
runs all its runs. They hold every crossbar arbiter to a reference round-robin order of its own
requests, and every walker to the rules for diagonals and the column table read-ahead in
Internal interfaces. ``make check-top-checks-fails`` applies three of the top's mutants, each in
its drawn instance alone, and each must fail its checker.

Runs (``+test=NAME``), each with a watchdog:

==================  ================================================================================
run                 checks
==================  ================================================================================
workload            every output word; the two figures, each within its target
worst_order         every output word; no deadlock with A in worst order and ``out_ready`` held low
one_server          every output word; eight units reading one server (collisions, empty groups);
                    then a refactorization with one zero pivot in unit 0 (top STATUS 09, unit 0's
                    pivot-zero bit alone), a clean refactorization and a solve that matches the model
crossbar            every output word; full response FIFOs, fifteen barriers, STATUS read in every
                    phase, unlisted registers read 0, output held off during a read-out; in the
                    second layout, write-backs of unit 4 that wait behind remote reads of their bank
isolated            every output word of three solves back to back; then twice a core reset and a
                    refactorization with a zero pivot in every unit, first in local column 0 and then
                    in column 1, so that each of a unit's two reciprocal units sees one (top STATUS
                    09 and every unit's pivot-zero bit); a clean refactorization and a solve that
                    matches the model
core_reset          ``rst_n`` alone in mid-traffic (during the load, during a refactorization and
                    during a solve); ``in_ready`` and ``out_valid`` low in reset; an input word in the
                    first cycle after reset ends; the block drops words to the next header and
                    answers injections with skipped steps until a refactorization; results then
                    match the model; ring accesses during the reset are not accepted
ring_reset          ``ring_rst_n`` alone in mid-traffic: the solve goes on unchanged; an access in the
                    first ring cycle after reset ends; no stale read result afterwards
ring_access         writes and reads of every RW register and reads of every RO register of all nine
                    nodes; rejected second access; short core reset of four cycles during a ring
                    write (the write is not repeated after the reset)
late_ring_clock     ``ring_clk`` starts long after ``rst_n`` is released; no register changes; the
                    first ring access after ``ring_rst_n`` ends works
back_to_back        ``one_server`` with solves queued back to back; ``out_ready`` random (40% short
                    stalls, stalls of 50 to 399 cycles, low in the first cycle of every offer) and
                    held at the last three words of a frame until the next back sweep has run 300
                    or 1,200 cycles; every output word, with the padding rows of each frame tagged
                    by the frame and found where the word order puts them; the next injection header
                    taken while the tail waits; a refactorization that starts behind a held tail,
                    whose skipped step follows the tail; then ``rst_n`` while a back sweep waits
                    behind a held tail, and an injection header in the first cycle after it (skipped
                    step 1, nothing of the cut frames)
readout_reset       ``one_server``; ``rst_n`` in a read-out, 300 cycles after the output, having waited
                    30 cycles for a word that is not final, was held (egress output register and
                    buffer full); an injection header in the first cycle after the reset (skipped
                    step 1, nothing of the cut frame); the whole of A again and two solves back to
                    back match the model
output_skid         ``one_server``; each frame starts with the output held until the egress buffer
                    and both output registers are full; one frame with every word refused once and
                    taken in its next cycle, so the skid register fills and drains in turn for the
                    whole frame, one frame under nine ``out_ready`` patterns; ``rst_n`` while a
                    refused word waits in the skid register, ``out_ready`` low until the egress has
                    left the reset and high in its first cycle after it, and an injection header in
                    the first cycle after the reset (skipped step 1, nothing of the cut frame); the
                    whole of A again and a frame with every word refused once
==================  ================================================================================

The partition's own bench (``tb/lu_column_tb.sv``) drives one ``lu_column`` at its pins, where
updates can arrive back to back within their credits, which the top's ingress never sends:

====================  ==============================================================================
run                   checks
====================  ==============================================================================
column_ports          every update returns one credit, also in same-bank conflicts and with a
                      reserved kind; server group reads (values, rows, tags, ``last``, empty groups,
                      section 1) with a latency of four cycles; the ``seq_done`` and ``seq_reached``
                      handshake; refactorizations with a pivot of 2, a zero pivot (one pulse) and 2
zero_pivot_factors    the L entries of a column with a pivot of -0 are infinities
special_values        two zero pivots, an infinite and a NaN pivot among finite columns: 17 L entries
                      against the Arithmetic rules, bit for bit
remote_burst          a column with two remote U entries, whose requests the bench answers as
                      unit 1 after eight cycles; in section 1 the two response streams reach the
                      pipeline back to back, the second starts on the row where the first ends, and
                      the pipeline stalls on that row with four responses waiting; 9 L entries
back_sweep            solves of 40 local columns with integer values, every voltage word bit for
                      bit: a chain in which each x(j) is the next column's multiplier in the cycle
                      its scaling ends, runs of columns without U entries whose reads and scalings
                      follow each other with several diagonals queued, and a result that arrives
                      while the column ahead still issues; two solves back to back, then ``rst_n``
                      124 cycles into a back sweep with a scaling of the chain in flight,
                      injections from the first cycle after the reset and a solve that matches
pair_rows             seven seeded patterns of 40 columns with entries and reciprocals of +1 or -1,
                      each solved twice back to back, every voltage word bit for bit: most
                      forward multipliers are taken from pair rows while the read of the other
                      row is still in the pipeline; column 0 has no L entries and column 1 updates
                      row 0, so the back sweep's last multiplier read is of row 0 and the next
                      forward sweep starts with column 1; each sweep in exactly the cycles of the
                      RTL as built (forward 217, 204, 228, 223, 183, 206 and 203, back 247, 228,
                      304, 247, 232, 234 and 243), so that a pair row that is held a cycle late
                      fails (two cycles more in pattern 476, three fewer in pattern 94)
late_pair             a denser pattern of the same kind, with entries up to 12 rows from the
                      diagonal and L entries in column 0 (110 U and 112 L entries), solved twice:
                      in each forward sweep one pair row is taken after every read has returned;
                      forward 267 and back 317 cycles exactly, as built
reset_sweep           the structure of back_sweep with ``rst_n`` placed in turn in every cycle of a
                      back sweep, from its ``seq_start`` to the cycle after ``seq_done`` (289 resets);
                      outputs low in each reset, injections from the first cycle after it, and a
                      solve that matches
====================  ==============================================================================
