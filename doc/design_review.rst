Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases
through it. Cases S1 to S5 came later from a second reading of the same kind, V1 to V3 from
the review of the read-out during the back sweep, V4 to V6 from the review of the shorter
back-sweep step (run B6), V7 from the review of the egress's own reset register and its
output skid register, and V8 to V10 from the review of the late multipliers, pair rows and
voltage words taken from the scaling (run B7). C1 to C14 came from an independent review of the
clock budget split (partition tree 255 ps, taps 290 ps), given only the requirements and the
specification. V11 came from a cover of the V10 harness, and B1 to B6 from an independent
review of the boundary hold budget, given the specification, the partition's SDC and run 32's
reports. T1 to T12 came from a review of the throughput change (ordered injection frames,
injection order in pairs, skip slots, the ``indep`` flag and the host changes of run B12),
given the RTL diff, the interface and the specification; nothing was run for it. Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. A finding stays open until its test or run exists and
passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Every update of column k writes row k, so without a bypass a chain of m updates costs 8m cycles, and the write-back holds the next column for about 24 cycles. A full store needs about 6,650 cycles before barriers.
     - high
     - Forward a row's result into the next update of the same row. A finished section moves to a staging FIFO for the reciprocal, the scaling and the write-back.
     - cycle model; Murphi pipeline model; bench run workload (refactor_cycles); ``make check-throughput``
     - open: 6,925 cycles against 7,200 on the reference network, missed on the network of seed 1036 of its class (7,513)
   * - R2
     - With A taken straight into the pipeline, a unit at a barrier fills its credits with later words, in_ready falls and another unit never gets its level-0 A.
     - high
     - Each A value is written into its own factor entry at stream rate, and the walker loads sections from the store.
     - bench run worst_order; Murphi protocol model
     - passes
   * - R3
     - 512 injection and 512 voltage words cannot overlap, so a 40-level network at 11 cycles a level needs 1,904 cycles.
     - high
     - Cycle model with the stream words, the per-step pipeline latency, barrier cost and partial-sum reads. Barriers only where a level crosses units.
     - cycle model; bench run workload (solve_cycles); ``make check-throughput``
     - open: solve 1,799 cycles against 1,800 on the reference network, missed on the networks of seeds 1026 and 1036 of its class (1,832 and 1,835)
   * - R4
     - The 48-bit response has no room for the requester (tag 5, value 32, row 10 and last 1 make 48).
     - medium
     - Servers answer in order with a fixed latency, and the top keeps the requester in a FIFO beside each server.
     - bench run one_server; Murphi protocol model
     - passes
   * - R5
     - Factor entries cannot hold remote column addresses, so the walker would over-issue single-entry reads.
     - medium
     - A request names the server's column, section and group, and fetches up to eight entries.
     - bench run one_server; remote read latency script
     - passes (8 cycles)
   * - R6
     - A lone ring reset leaves a stale response. Power-up with ring_clk stopped can write a random register. A ring write during a core reset is lost or performed late.
     - high
     - Each reset is synchronized into the other domain, either reset clears both halves, and an access meanwhile gets the 'not accepted' status.
     - bench runs core_reset, ring_reset, ring_access, late_ring_clock
     - passes
   * - R7
     - Clock gates that are closed during reset leave the registers behind them at random values.
     - medium
     - The gate enable is enable or reset.
     - four-state Icarus simulation; signoff gatesim
     - passes: four-state check; gatesim on both routed levels (second pass)
   * - R8
     - The SRAM pins are all on one 42 um edge on M4. Turned 90 degrees, four macros do not fit the 160 um edge.
     - medium
     - R0 or MY only, in mirrored pairs facing shared channels.
     - floorplan check in CI; placed layout picture
     - passes (placed)
   * - R9
     - A one-cycle crossbar traversal misses at RVT (1,126 to 1,326 ps against 1,111), and a station breaks the 9-cycle read.
     - high
     - LVT or SLVT crossbar cells and upsized repeaters. No register between the factor SRAM and the response port.
     - placed and routed top timing at SS; flat timing; remote read latency script
     - passes: the top's sign-off run meets setup (+12.3 ps at SS), and flat timing too (+6.2 ps)
   * - R10
     - The insertion margin is 8 ps, not 60 (540 ps x 1.05 + 25 ps).
     - medium
     - Taps 290 ps and partition tree 255 ps, with the derate counted once inside the segments, give 545 ps at the partitions' flops and 532 ps at the top's registers (specification, Clock budget).
     - ``make check-clock-budget``; signoff clock_latency_ns
     - passes on run 31: 551.9 ps at the partitions' latest flop (taps up to 305.7 ps, tree 246.2 ps) and 541.8 ps at the top's latest register, 48 ps inside the 600 ps cap; the plan's tap budget of 290 ps is missed by 15.7 ps
   * - R11
     - The boundary hold budget of 30 ps lies below the 72 ps of skew and OCV that the plan allows.
     - medium
     - The budget is derived again from what the partition's own run cannot see (specification, Port budgets; rows B1 to B6): 26.0, 25.2 and 24.8 ps at SS, TT and FF with the window at 20 ps. The 80, 75 and 72 ps counted the port register's offset and the derate on the partition's tree and mean a second time, and run 32, built with them, missed setup at two strip inputs behind the hold buffers they called for and hold at a ring input. The SDCs keep 75, 60 and 40 ps.
     - flat timing at SS and FF; signoff clocks
     - open: the SDCs cover the derived figures, but at FF the window of run 31 (24.1 ps clk, 53.6 ps ring_clk) and the tap term are not judged (B1, B3), so flat timing judges the boundary at FF. Flat hold passes on run 31 (+20.6 ps at SS, +8.2 ps at FF)
   * - R12
     - The M6 strap drop under the SRAM band (about 0.9%) is not seen by a partition run fed over whole pins.
     - medium
     - M7 straps over the partitions at a pitch of 10.8 um; the partition's abstract gives its M6 pins as segments, so the top's run counts the drop along them.
     - signoff ir at both levels
     - passes: partition VDD 0.74% against 1%; top 0.50% against 2%
   * - R13
     - The REMOTE_READS floor was stated as 9, but a tag lives about 10 cycles.
     - low
     - Floor 10; the cycle model is rerun below 12.
     - cycle model at the chosen REMOTE_READS
     - decided: the measured entry life is about 18 cycles, so REMOTE_READS stays 16 (0.89 entries a cycle); 10 costs 631 refactorization cycles
   * - S1
     - A remote read that finds no entry is never answered, so the requester and the requester FIFO hang.
     - high
     - Every request is answered. An empty group gets one response of value 0 with 'last', and 'last' always ends the request and pops the FIFO.
     - bench run one_server; Murphi protocol model
     - passes
   * - S2
     - Input words carry no kind, so a core reset in mid-frame shifts every later word.
     - high
     - Frames start with a header marked by a NaN pattern (16'hFFA5 in bits 63:48). After a reset the ingress drops words up to the next header.
     - bench run core_reset
     - passes
   * - S3
     - A column reads its predecessor's L values before they are written back.
     - high
     - A pending bit per local column until its last write-back. Local reads of a pending column wait, and a unit is drained only when no column is pending.
     - bench run workload; Murphi pipeline model
     - passes
   * - S4
     - A core reset shorter than a ring clock period is missed by the ring half, and the held write is performed again.
     - high
     - Each half holds its reset until the other domain has seen it, and answers 'not accepted' meanwhile.
     - bench run ring_access (four-cycle core reset during a write)
     - passes
   * - S5
     - The top IR run has no load for the eight partitions.
     - medium
     - The top run gets each partition's power at full activity at its M6 pins under the M7 crossings.
     - signoff ir at the top
     - passes: the top's sign-off run counts each partition at 42.66 mW (0.50%)
   * - V1
     - The interface gives the voltage word order but not what the words of a unit's unused rows hold. In ``one_server`` units 1 to 7 own 31 columns, so 48 words and one upper half of each unit's 64 carry no voltage, and the host cannot predict them from the interface.
     - low
     - The interface states that such a row returns the padding value that the step's injection frame wrote into it.
     - bench runs back_to_back and readout_reset (padding tagged by frame, checked at the place the word order gives)
     - passes
   * - V2
     - The specification says that a voltage word read goes ahead of the unit's column operations. The walker issues it after partial-sum loads and multiplier reads, and in the pipeline it queues behind the operations already taken and behind server reads.
     - low
     - None in the RTL, because the order affects only timing. The specification gives the order as built.
     - bench run workload (solve_cycles)
     - passes
   * - V3
     - The pending row of ``bench_solve_cycles`` still gave 2,435 cycles and the egress credit round trip between units, while the workload run gives 1,945.
     - low
     - The row gives the bench figure and the causes that the specification gives.
     - signoff bench
     - passes
   * - V4
     - The partition's own bench runs no solve, so the changed back-sweep logic is checked only through the top. Each of seven faults put into it passes all four of the partition's runs: the head diagonal register without its load from an arriving diagonal, or loaded from the old head, ``pre_arriving`` without its entry compare or on two entry bits, ``scale_done`` one cycle behind ``scale_result``, one scaling at a time in the write-back, and ``scale_count`` without its reset.
     - medium
     - A partition run with solves of its own.
     - partition bench runs back_sweep, pair_rows and late_pair. Rechecked after the bench was found to load at most one U and one L entry per column (Verilator 5.046 keeps one item per element of a fixed array of queues, see ``tests/cases/queue_array.sv``). With every entry loaded, the head diagonal register without its load from an arriving diagonal, loaded from the old head, ``pre_arriving`` without its entry compare, ``scale_done`` one cycle behind ``scale_result`` and one scaling at a time each fail back_sweep, pair_rows and late_pair (one scaling at a time by hanging the back sweep, the others with wrong voltages). ``pre_arriving`` on two entry bits passed every run until pattern 10 was added to pair_rows, which it fails (x(0) wrong). ``scale_count`` without its reset passed until back_sweep's core reset was moved from 127 to 124 cycles into the back sweep, onto a scaling of the chain. The solve after that reset then hangs. The single cut at 124 cycles rested on a window of three cycles, so partition run ``reset_sweep`` now places the core reset in every cycle of a back sweep of the same structure (289 resets, each followed by a solve that must match). ``scale_count`` without its reset fails 101 of the 289 cuts, each on its own, in every scaling window of the sweep. ``make check-random-start`` also runs every partition run from three random starts and from all ones, and the same fault fails all 32 of them there (``make check-random-start-fails``).
     - passes: each of the seven faults fails at least one partition run; the ``scale_count`` fault fails ``reset_sweep`` at 101 cut cycles and every partition run from a random start
   * - V5
     - The walker never looks at ``scale_ready``. It advances its diagonal FIFO on every read result of a back sweep, and a scaling that the write-back refuses is lost, so the sweep hangs. The write-back now also refuses in the cycle after its staging FIFO was last non-empty (``scale_direct``).
     - low
     - None in the RTL, because a back sweep starts only after a drained sweep, so the staging FIFO has then been empty for many cycles and ``scale_ready`` is high for every read result. An assertion that ``scale_valid`` implies ``scale_ready`` would guard the rule.
     - partition bench run back_sweep (a write-back that takes one scaling at a time hangs it)
     - passes
   * - V6
     - The op issuer's new bypass (``pre_arriving``) joins ``response_take``, so the placed partition misses setup by 0.4 ps at SS from ``u_walker/job_head`` into ``u_remote_queue``.
     - medium
     - Keep ``pre_arriving`` out of ``response_take``, so that a remote job of the refactorization waits one cycle more for a fetched multiplier.
     - placed partition timing at SS (``make place-lu_column``); tree and global-route stages
     - passes: on the routed partition of run B7 the worst path into the queue keeps +18.9 ps at SS (the flow's extraction of the final database); -0.4 ps was seen in one placement only
   * - V7
     - The top bench compared only the words that were taken, never the output port in the cycles between. Of ten faults put into the egress's new logic, two pass all ten runs: ``out_valid`` gated by the top's reset register in place of the egress's own, which drops a refused word one cycle before the egress is in reset, and a voltage word that loads the output register only when both output registers are empty, which halves the output rate behind a refusal (solve 2,315 cycles). Two others cannot be seen at any port: ``skid_data`` loaded only while ``out_ready`` is low (the skid register is read only after such a cycle), and ``skip_ready`` without its reset term (the ingress registers ``skip_valid`` and holds no word in its first cycle after the reset).
     - medium
     - None in the RTL. The bench checks in every cycle that a refused word is offered again with the same data, and that ``out_valid`` is low exactly while the egress is in reset. Run ``output_skid`` refuses every word of a frame once and requires the skid register to fill and drain in turn for the whole frame, runs nine ``out_ready`` patterns, and resets the core with a refused word in the skid register. The bench now drives ``rst_n`` from the falling edge, because a change made by a task at the rising edge reached the block at that edge and the bench's checks one edge later.
     - bench runs output_skid, back_to_back and readout_reset (each of the eight visible faults fails at least one)
     - passes
   * - V8
     - No partition run takes a multiplier from a pair row: in ``back_sweep`` every multiplier comes from a read, so the pair registers are checked only through the top's bench. Two mutants in the new logic survive. With ``held_catch``'s row compare stuck at 0, the held register takes the row from the latest pair row one cycle later, which costs 3 cycles on the workload (1,800, within the target). With ``read_seen`` set at the start of a sweep, a forward sweep whose first column shares its buffer word with the back sweep's last multiplier read takes that column as a pair row. The injection words have dropped the pipeline's pair row, no read of the other row follows, and the walker hangs. Neither is a fault of the RTL, which clears ``read_seen`` at ``seq_start``.
     - medium
     - None in the RTL. Partition run ``pair_rows`` solves six seeded patterns twice back to back, with most forward multipliers taken from pair rows while the other row's read is still in the pipeline. Column 0 has no L entries and column 1 updates row 0 in the back sweep, so each second solve starts its forward sweep on the other row of the last read. Each sweep is held to its cycle count as built, because a pair row held a cycle late changes no value. The budgets were measured again once the bench loaded every entry (forward 174, 179, 186 and 194 cycles became 218, 205, 229 and 224, back 241, 227, 302 and 246 became 247, 228, 304 and 247), with the RTL unchanged. On the full structures the ``held_catch`` mutant kept every count of the four patterns, so pattern 476 was added (forward 208, back 234), and pattern 10 for V4 (forward 184, back 232). Later RTL changes took one cycle off each of these forward sweeps and two off pattern 476's (206 cycles), so the mutant's 208 met the old budget and survived the partition's mutant run again. Each sweep is now held to its count as built exactly, since the mutant can also shorten a sweep: pattern 94, added for that, takes 200 cycles with it against 203.
     - partition bench run pair_rows (the ``held_catch`` mutant ends pattern 476's first forward sweep in 210 cycles against 208, the ``read_seen`` mutant hangs the first forward sweep of pattern 22, because ``read_row`` starts at 0 in Verilator and column 1 is taken as the pair of row 0) The ``held_catch`` kill rested on two cycles of pattern 476's budget. ``make check-pair-ready`` now proves by k-induction on ``lu_msub_pipe``, with every input free, that ``pair_ready`` follows the specification's rule (the locked row is kept from the latest pair row, or from the read of its other row when that read reaches the read stage, and ``pair_ready`` rises in the cycle after no writer of the row is left in front of the write stage). The pipeline with the row compare stuck at 0 fails it at step 4 (``make check-pair-ready-fails``). The ``read_seen`` kill did not rest on Verilator's zero start after all: from three random starts and from all ones the fault still hangs ``pair_rows`` in the second solve of pattern 22, whose forward sweep starts on the other row of the back sweep's last read, and it also hangs ``reset_sweep`` after the reset at cycle 260, where ``read_row`` keeps the cut sweep's row (``make check-random-start-fails``).
     - passes: the ``held_catch`` fault fails the pair row proof, and ``pair_rows`` on pattern 476's count (208 cycles against 206, ``make check-held-catch-fails``) and on pattern 94's (200 against 203); the ``read_seen`` fault fails ``pair_rows`` and ``reset_sweep`` from zero, random and all-ones starts; top run ``isolated`` starts every unit's forward sweep on the other row of the back sweep's last read (local column 0 has no forward work), and run 28's top survivor, which sets ``read_seen`` from the start of a sweep, hangs it
   * - V9
     - Two terms in the new logic guard cases that no solve reaches, so a fault in them changes no output. ``pair_stale`` drops a row that a put wrote in the cycle before the capture. Puts come only in the back sweep, and a row then put lies above the read row. The other row of an odd row's read lies below it and is put only after its own column, and the other row of an even row's read lies above it and is never a stream row again in the sweep. ``high_caught`` is cleared at ``seq_start``, but a back sweep ends with the scaling of row 0, which clears it, and a forward sweep or a refactorization only clears it further.
     - low
     - None. Both terms cost a few gates and keep the rules simple to state.
     - none: a fault in either term passes every run of both benches
     - decided: equivalent in every reachable state
   * - V10
     - Some paths of the pair rows are reached only through the top's bench, or not at all. ``held_copy``, which takes a pair row that the pipeline caught before the walker asked for it, is reached by the top's runs ``crossbar``, ``one_server`` and ``worst_order``, and the guard that keeps a pair fill out of a cycle with a read result by six of its runs. No partition run reaches either, because the partition bench has no partial sums to hold the stream reader back. The term of ``fill_skip`` that steps the fill pointer over a pair entry taken when every read has returned is reached by no run: without it the next read result is written into the pair entry's slot and the column after it waits for its multiplier.
     - medium
     - None in the RTL. A partition pattern with a column of more than 16 L entries, which holds the stream reader in its fetch until the read before has returned, did not give such a pair row either. Partition run ``late_pair`` now takes one such pair row in each forward sweep (a pattern with entries up to 12 rows from the diagonal and L entries in column 0), and also reaches ``held_copy`` and the guard of a pair fill in a cycle with a read result. Pattern 10 of ``pair_rows`` reaches ``held_copy`` too. These reaches were counted with a probe in a copy of the bench, since the bench itself does not look inside the partition. Without the term, ``late_pair`` and every other partition run give the same values and the same cycle counts. The formal harness in ``tests/formal/v10`` (``make check-v10``) joins the real walker, pipeline, factor store, column table, write-back and remote-read queue, with the stores' contents, the sequencer's modes and barriers, injection words, other units' reads and the crossbar left free. Its cover of the term is reached at step 27 (about 13 cycles after reset, about 4 minutes with yices), but on a column table that the host would never write (several columns start at entry 0), because the contents are not constrained. The redundancy check follows a second fill pointer that drops the term, and asserts that it equals the real one in every cycle that reads it (a read result, a returning operation in the pipeline, or a back sweep). If it holds, the walker without the term takes the same path. It holds for the first 46 steps (23 cycles) from reset in a bounded check of 30 minutes, and k-induction at depth 40 did not close within an hour (stopped at step 9). Made to drop both terms, the check fails at step 29, and the cover of a skip in a back sweep stays unreached (``make check-v10-fails``). The proof was taken up again in commit 21f46cd. The crossbar inputs of the harness now follow the interface description (Credits, Remote read response) and the specification (Remote reads): a credit only for a request the station holds, a response only with the tag of a request that was sent and not yet ended by ``last``, one response for a partial sum, at most eight for a factor request, nothing in reset. The invariants, each proved as an assertion, tie the reads that return a multiplier (op register and every pipeline stage) to the read entries between the fill pointer and the tail, the pre entries to the jobs that the stream reader has passed, the write-back's staging pointers and its scaling count to the operand register and the multiplier stages, and the credits of the remote-read queue, the station and the port to two. They had to allow a job that the op issuer pops before the stream reader has taken it: a forward column without L entries leaves the op issuer at once while the stream reader still applies its partial sums. The earlier invariant that no job is left in the stream reader between sweeps is false. Cover task ``early_done`` reaches a forward sweep that finishes (``seq_done``) with such a column not yet taken by the stream reader, after a partial sum of zero ends the column before it (step 27, 2 minutes with yices, real SRAM models). Its partial sums are then applied after ``seq_done``. This is outside V10 and is left to its own review. With these invariants ``make check-v10`` proves the property by k-induction at depth 12 (yices, 38 seconds, basecase and induction) after the cover (step 27, 3.5 minutes), under the two assumptions of the forward sweep, which are still not proved. Without the bound on the tail, induction fails on it at once. Without the adjacency rule, induction fails on a fill pointer that rests on a pair entry, whose slot then takes the next read result. A proof of the adjacency rule from the rising rows of the columns was tried and stopped, because a fused read takes its row from the entry FIFO's flags, which would need invariants on the entry FIFO and the factor store's reads in flight. A single cover run of two such pair entries next to each other, with the SRAM models and the crossbar rules, stayed unreached to step 40 and was stopped after about 30 minutes. The cover of task ``order`` for a tail more than eight entries ahead of the fill pointer, run alone with the crossbar rules, stayed unreached to step 53 and was stopped after about 85 minutes. A single run of ``abc pdr`` on the property without the invariants did not close in about 18 minutes and was stopped. ``check-v10-fails`` also drops the credit rule, which fails the credit count at step 5. On commit 21f46cd it passes in 3 minutes: the cover of a skip in a back sweep stays unreached to step 40, the walker without any skip fails the property at step 29, and the free credits fail at step 5. The two assumptions were taken up again in commit 8737d8b. Task ``adjacent`` (``make check-v10-adjacent``) asserts the adjacency rule and keeps only the bound on the tail as an assumption. It adds the invariants that the rule rests on: the jobs from the stream reader to the tail come in rising rows below the planner's column, the stream job's row lies above the row of the last pre entry taken unless the stream job holds that entry, the last entry is a pair entry exactly when the last take was a pair take, ``read_row`` is at or below the last row taken and below it after a pair take, every read from the op register to the read stage that can catch a pair row reads a row at or below ``read_row``, and the pipeline's pair row is at most ``read_row`` + 1. The entry after a pair entry then cannot be one, because its row lies at least two above ``read_row`` and above the pair row. A fused read takes its row from the entry's solve flag, so the task also asserts that every held entry, and every entry read in the factor store's queue or data stage, has that flag outside a refactorization, and that the entries held and in flight are exactly those still due to the jobs that the stream reader has passed plus those of the stream job fetched so far. Fourteen induction runs ended on a counterexample from an unreachable state, and each was removed by one more invariant (the factor store queue's pointers, the entry FIFO's tail, overflowing entry counts, a column past 127 in a column check, stale and remote jobs with entries). The basecase passes at depth 12 in under a minute. The induction step did not finish: with yices at depth 12 the solver stayed at step 7 of 12 for 40 minutes, so the task stops on its time-out and the target fails. The same task at depth 6 stayed at step 1 for 25 minutes and stopped on its time-out. An earlier run of the same invariants at depth 12 stayed at step 7 for 46 minutes and was stopped, and the run before it failed after 20 minutes on the head job's remaining count, which led to the last invariant. The bound on the tail was tried with ``abc pdr``. Task ``rules_pdr`` asserts both rules on a reduced harness in which every SRAM read returns any word and the multiplier and subtractor return any value behind their real valid stages. This only adds behaviour, because arithmetic results reach only data registers, the buffer, the factor store and the outputs, never a control decision, and the reduced harness's SRAM reads are free anyway. It ran for 75 minutes with the invariants of task ``redundant``, proved 10 of its properties (the log does not name which), reached frame 19 without a counterexample and was stopped. No inductive invariant for the bound was found. By hand, the op issuer can pop an entry whose read is in the align stage (a late operation), and up to three more entries can be taken before that read's result is written. The bound then rests on how fast the stream reader takes entries, because a take needs every entry read of the jobs before it to have landed. A count of one case gives exactly eight entries between the fill pointer and the tail in the cycle of the write, which is the limit. This count was not checked by a tool.
     - bench runs crossbar, one_server and worst_order (``pair_kept`` without its writes), and core_reset, crossbar, one_server, ring_reset, workload and worst_order (a pair fill in a cycle with a read result); partition run late_pair reaches the term; ``fill_skip`` without that term passes every partition run; ``make check-v10`` (reach and redundant) and ``make check-v10-fails``; ``make check-v10-fails`` (free_credit); task ``early_done``; ``make check-v10-adjacent`` (fails, time-out); task ``rules_pdr`` (stopped)
     - open: redundant by k-induction at depth 12 under two assumptions of the forward sweep that are not proved (the tail within eight entries of the fill pointer, no two pair entries next to each other between them), and no run fails without the term. The adjacency proof (commit 8737d8b) is undecided in induction, and ``abc pdr`` gave no result on either rule
   * - V11
     - A forward sweep can raise ``seq_done`` while the stream reader still holds a solve column without L entries. The op issuer pops such a column at once, and when the column before it ends on a partial sum of zero, the sweep counts as drained in the cycle in which the stream reader takes the held column up, because ``drained`` asks for an idle stream register but not for ``stream_count`` to be zero. The held column's partial sums are then applied after ``seq_done``. The host's own ordering and mapping give this for two islands of more than 128 nodes each (model case ``two_islands``: two buses, each with two feeders of 70 nodes). Both buses go to unit 3 as its last two columns, and at the first step the first island carries no current, so its bus takes a partial sum of zero. In the top run unit 3 raises ``seq_done`` at cycle 6080 with bus B (local column 71) taken and both of its partial sums still to come. The first is applied at cycle 6082 with no sweep running, the second at cycle 6085, two cycles after the back sweep's ``seq_start``, so ``seq_done`` comes 6 cycles before the stream reader lets the column go. Case ``held_sums`` (explicit mapping) holds two buses with seven partial sums each when ``seq_done`` rises, sends the last request 18 cycles into the back sweep, to a server whose back slots reuse the buffer rows of its forward slots, and raises ``seq_done`` 43 cycles before the stream reader is free.
     - high
     - Commit 2735c9b adds ``stream_count == '0`` to ``drained``, so that a sweep, forward or back, ends and a unit reports its next barrier only once the stream reader has passed every job. In RTL 3741184 the values were still right in every run, for three reasons. The late partial sums update only the held column's own row, which no column of the sweep reads because the column has no L entries. The stream reader finishes the held column before it takes the first job of the back sweep, so that job's multiplier read follows the last update. The unit reports barrier 63 until it has drained, so the sequencer holds the back sweep's bound at 63 and no unit starts a back column, and so writes a back slot, before every late request has been answered. The walker did issue pipeline operations after ``seq_done``, which the rule behind the proof of top survivor 109 (``op_ready`` high between sweeps, specification, Internal interfaces) says it never does.
     - checker ``tb/lu_walker_done_check.sv``, bound to every walker by ``tests/walker_done/run.sh``, fails on ``seq_done`` with a job in the stream reader and on a partial sum taken with no sweep running. On RTL 3741184 (commit 9ff5a71) ``make check-walker-done`` passed the 8 partition runs and 12 top runs with it, and ``make check-walker-done-v11`` failed it in partition and top runs ``two_islands`` and ``held_sums``, each of which matched the model in every output word (top solves of 1,478 and 1,480 cycles, and 1,524 and 1,513 cycles). With commit 2735c9b both targets pass, and ``make check-walker-done-fails`` puts the old term back in a copy of the walker and fails the checker in partition run ``two_islands``. Both benches give the same cycle counts as before (solve 1,797, refactorization 6,753, ``signoff run --only bench``). All three targets run in CI
     - fixed in the RTL (2735c9b). Release 1.0.1's layouts carry RTL 3741184
   * - C1
     - Run 28 is marked only as missed at the top's registers, yet it breaks two requirements there: insertion of 621.2 ps against 600 ps and skew across levels of 116.2 ps against 100 ps. With every tap on budget its window would still give 290 + 222.0 + 91.1 = 603.1 ps, so the window limits the cap more than the tap budget does.
     - high
     - Both misses are stated, with the window as what decides the cap at the top's registers, and every top register of a column, gated or not, must lie within the window of that column's taps plus the partition mean.
     - ``make check-clock-budget`` on runs 30 and 31
     - fixed: the check judges the window (``top_window``). Run 30 missed it (29.1 ps clk, 26.5 ps ring_clk). Run 31's clock ECO stage retunes the delay lines and clock gates on the routed extraction, and the top's registers lie within 19.6 ps (clk) and 5.8 ps (ring_clk) of the partitions' mean, with 541.8 ps at the latest and 54.2 ps of skew across levels
   * - C2
     - The claim that taps up to 354 ps would meet 600 ps holds only at the partitions' flops. At the top's registers 354 + 222.0 + 20 = 596 ps leaves 4 ps, and 354 + 255 + 20 = 629 ps with the budgets alone is over the cap.
     - high
     - The claim is removed, the tap budget stays 290 ps, and the reserves are stated: 55 ps at the partitions' flops, 68 ps at the top's registers with the frozen mean and 35 ps with the budgets alone.
     - ``make check-clock-budget`` (taps against 290 ps)
     - fixed in the specification (Clock budget)
   * - C3
     - The 55 ps reserve is smaller than the 104 ps range between the tree stage's tap estimate and the routed taps (54 ps under to 50 ps over). The wide-wire estimate plus the fourth pass's offset would break the cap.
     - medium
     - Taps are judged only on the routed, extracted layout, and the wide-wire estimate is given with both offsets (241 to 262 ps, or 347 to 365 ps).
     - ``make check-clock-budget`` on routed layouts
     - fixed in the specification (Clock budget)
   * - C4
     - The driver's 25 ps was dropped without comment, and the tap was taken at three different points, so the 4 ps margin over the partition's own run compared figures from different points.
     - medium
     - The tap is the partition clock pin, read at the input of the clock port buffer, the only cell on its net. The BUFx4's own delay is outside the block, and it adds 5.6 ps up to the port buffer. From the same point the partition alone measures 245.2 ps. The old convention gives 597.3 ps, still under the cap.
     - ``make check-clock-budget``
     - fixed in the specification (Clock budget)
   * - C5
     - One partition budget holds in all eight placements only if the tap transition is bounded, and no limit was given.
     - medium
     - 25 ps at SS. Run 28 measures 18.1 to 22.4 ps (clk) and 18.2 to 23.8 ps (ring_clk) at the taps, and the partition alone 19.6 ps. The tree grows by about 0.2 ps for each ps.
     - OpenSTA on run 28's final netlists and parasitics, read for this review; ``make check-clock-budget`` (``tap_transition``) on run 31
     - fixed: the check judges the tap transition against 25 ps, and run 31 gives 19.8 to 24.3 ps (clk) and 17.8 to 23.3 ps (ring_clk); ``make check-clock-budget-fails`` fails it against 10 ps
   * - C6
     - The budgets give only a maximum and a spread, so they do not bound the differences between copies. With the budgets alone the skew from the top's registers to a partition reaches 20 + 60 + 1.0 + 20 = 101 ps.
     - low
     - The rows use the frozen figures (mean 221.0 to 222.0 ps after the tap, latest 23.8 ps after it, earliest 20.5 ps before) and carry the 1.0 ps copy term: 65.3, 64.8 and 61.5 ps across levels.
     - ``make check-clock-budget``
     - fixed in the specification (Clock budget); open: the check does not judge the copy term
   * - C7
     - The boundary hold budget rests on a partition insertion of 212 ps, which is stale, and its TT figure (75 x 167/212) with it. The FF figure of 40 ps has no derivation. Flat at FF on run 28, a path into a partition sees 58.6 ps of skew and OCV.
     - high
     - The budget is derived term by term at each corner. The figures first given, 80, 75 and 72 ps, counted terms twice (R11, B2); the present derivation gives 26.0, 25.2 and 24.8 ps with the window at 20 ps, and the SDCs' 75, 60 and 40 ps stay.
     - flat timing at SS and FF; partition sign-off with its SDCs
     - open with R11: the window at FF is not judged
   * - C8
     - The unshared tree of about 440 ps cannot be derived. With the new split it is at least 494 ps, which puts the SS sum at 74.7 ps against 75 ps before the H-tree below the common node is counted. The 20 ps term had two names.
     - medium
     - The unshared tree is written out, with a budget of 50 ps at SS for the H-tree from the common node to the taps (run 28: up to 132.4 ps, which would need 88 ps). The 20 ps term is the top window throughout. The hold buffer cost given for 80, 75 and 72 ps no longer applies, since those figures were withdrawn (R11).
     - flat timing; ``make check-physical-shares``
     - fixed in the specification (Port budgets); open: the common node of the tree of run 29 or run 30 was not measured
   * - C9
     - Two sides of 500 ps leave 111 ps for boundary skew, OCV and the 35 ps setup uncertainty, 1.3 ps to spare, and where clock-to-output and setup time are counted was not said.
     - medium
     - Each side's 500 ps holds its clock-to-output or setup time. The partition's side counts from the partition mean, so its port register offset and the 35 ps uncertainty lie inside it. The remaining 111 ps holds the top window and the derate on the unshared tree, 49.7 ps at SS.
     - partition sign-off; flat timing at SS
     - fixed in the specification (Port budgets)
   * - C10
     - Responses launch at the factor SRAM clock pins, and whether they belong to the port registers held within 30 ps of the mean was not said.
     - medium
     - The four factor SRAMs and the scatter buffer's read clock are port registers, 6.3 to 14.3 ps before the mean at SS.
     - ``make check-clock-budget`` (port offset); signoff clocks
     - fixed in the specification (Clock budget)
   * - C11
     - The required clock uncertainty (35 ps setup, 10 ps hold) appeared nowhere in the specification.
     - medium
     - The SDCs keep both after the tree, on top of the propagated skew and the derates, and no budget includes them.
     - signoff sdc
     - fixed in the specification (Clocks and test)
   * - C12
     - Scan chains from a partition through top flops into the next partition, and crossbar paths between stations beside different partitions, had no hold budget.
     - medium
     - No core chain passes between partitions. The ring and its chain do, and both partitions' budgets cover them at SS (150 ps against 110.6 ps) but not at FF with the SDCs' 40 ps (80 ps against 103.9 ps). Station-to-station paths are timed with the real tree in the top's run, planned at 97.4 ps at SS and 87.0 ps at FF.
     - flat timing in func and shift (run 28: ring +120.9 ps and shift +1.1 ps of hold at FF)
     - fixed in the specification (Port budgets); open: the ring at FF needs the partition's FF figure raised
   * - C13
     - The early derate, pessimism removal, the extraction corner, the FF voltage and temperature, the corner at which skew is judged and the use of late arrivals for skew were not stated.
     - low
     - The conventions are stated: derates of 5% early and late, pessimism removal on, one extraction rule set for every corner, SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, skew judged at SS from late arrivals at both ends.
     - signoff sdc and timing
     - fixed in the specification (Clocks and test)
   * - C14
     - The clk tap row missed 290 ps in run 28 without being marked. The ring_clk taps missed both tap budgets, and its window and skew were not given. The 80 ps on the top's own registers is stricter than the requirements.
     - low
     - The misses are marked, the ring_clk figures of run 28 are given (taps up to 363.9 ps, spread 24.0 ps, window met, insertion 450.9 ps, skew 30.4 ps across levels), and the 80 ps is stated as our choice.
     - ``make check-clock-budget``
     - fixed in the specification (Clock budget); the ring_clk taps of runs 30 and 31 are 298.9 to 308.7 ps (spread 9.8 ps; run 29: 308.1 to 315.5 ps), over the 290 ps tap budget
   * - B1
     - The boundary hold budget takes the top window at its SS limit of 20 ps at every corner, yet nothing judges the window at FF. In run 31 it is 24.1 ps for clk (142 top registers outside) and 53.6 ps for ring_clk (all 61), whose earliest register drives u_column0's ring inputs.
     - high
     - None yet. The specification states that the SDC's 40 ps does not hold ring_clk at FF by the budget (at least 54 ps) and that flat timing judges the boundary at FF.
     - flat timing at FF (run 31: least hold slack +8.2 ps); ``make check-clock-budget`` reports the FF window without judging it
     - open
   * - B2
     - The derivation of 37.1, 33.9 and 32.3 ps counted 5% of the top's tree to the mean, which the partition's run already charges at the reference register's early arrival.
     - medium
     - Only 5% of the window and of twice the H-tree below the common node stay: 26.0, 25.2 and 24.8 ps (specification, Port budgets).
     - run 32's final hold paths (the reference register at its early arrival, 51.8 ps at FF)
     - fixed in the specification
   * - B3
     - The window is judged against the mean of all eight partitions, but the budget needs it against the column's own taps. u_column2's flop mean lies 5.9 ps (SS) and 5.3 ps (FF) above that mean in run 31, and up to about 17.5 ps with the tap spread budget alone.
     - medium
     - The tap term T is named in the budget. Neither the check nor the SDC carries it.
     - ``make check-clock-budget`` (report only)
     - open
   * - B4
     - The record of run 32 gave its setup miss at upd_in_data[61] to a port register clocked 30 ps before the mean. The register lies 5.3 ps after the midway mean; the 30 ps is derate between the reference register's late arrival and the capture register's early one, without pessimism removal. The miss comes from 32 ps more minimum delay on every strip input, and the eleven buffers left +58.3 ps of hold at FF against 72 ps.
     - medium
     - The specification and the run record give the cause as measured.
     - OpenSTA at SS and FF on run 32's final netlist and parasitics
     - fixed in the documents
   * - B5
     - The H-tree term h (50 ps at SS) has never been measured, and the tool's early and late clock arrivals differ by about 7 to 7.5% a side, not 5%. With run 28's 132.4 ps the FF term would be 6.3 ps larger. The reference offset r (0 to 0.5 ps in run 32) is in no budget or check.
     - low
     - r is named in the budget. h stays a budget (C8).
     - none; in run 33 the flow's final figures and sign-off's slack group agree to the tenth (setup +8.8 ps at SS, hold +12.0 ps at FF)
     - open
   * - B6
     - The minimum output delay holds no hold time of the top's capture register (5.6 to 6.4 ps at FF for SDFHx1), and the setup paragraph does not say that the partition's 500 ps also holds the derate between the reference and the capture register (about 30 ps at SS).
     - low
     - The specification names t_h as a term of the output budget (31.2 ps at FF against the SDC's 40 ps) and says that the partition's 500 ps also hold the derate between the reference and the port register. The SS and TT hold times have not been read from paths.
     - flat timing at FF
     - fixed in the specification; open until flat timing of the next signed-off layouts passes
   * - T1
     - The 32 order fields are not required to name each pair once, nor to be loaded with every structure. A pair named twice leaves another unwritten, and its rows keep an earlier step's injections with no flag.
     - high
     - The interface requires each pair exactly once and all four order entries with every structure load (Factor store entry). The host writes them so. A vector mutant (as in T3) sets one order field of the workload to the pair of the next field, which then writes that pair after it, so only the pair left out is wrong. The script takes the first field whose pair holds a row whose injection changes between two ordered frames.
     - ``make check-order-fails``: order[0] of unit 0 set from pair 30 to pair 12, so that buffer words 60 and 61 (local rows 120 to 123) get no injection word, fails the top bench in step 1 with 4 output mismatches from output word 1, among them words 17 and 25, which carry those two buffer words. Step 1 is the first solve after the structure load, so the two words then still hold what the refactorization left in the buffer, not an earlier step's values.
     - fixed for a pair named twice; an order entry left out of a later structure load has no test
   * - T2
     - At the partition ports the injection words of a frame are not said to be 64 words of one kind in address order, a need of 65 to 127 is not said to wait for all words, and the end of the forward sweep after all 64 words was stated only in the specification.
     - medium
     - The three rules are in the interface (Factor store entry, Update bus).
     - bench runs workload and back_to_back (the ingress sends them so)
     - fixed in the interface
   * - T3
     - No check shows a wrong ``indep`` flag or a need that is too small being seen; the benches compare voltages on the host's own flags.
     - medium
     - Vector mutants, each one word of a case's structure load changed by ``tests/cases/vector_mutant.py``, which the top bench must fail on its voltages: bit 62 set on the first U entry where the interface forbids it that directly follows the remote U entry writing its row, and the need cut by 2 of the first column whose left-out pair of buffer words holds, in its second word, a row that the column updates. The script's unchanged copies pass (``make check-vector-mutants``).
     - ``make check-need-fails``: the workload with the need of column 47 (unit 0) cut from 8 to 6 fails on output word 49 of step 1 (one ulp). ``make check-indep-fails``: the crossbar case with ``indep`` on U(330,338) fails from output word 329. ``make check-indep-workload-fails``: the workload with ``indep`` on U(967,1009) passes, with every voltage and cycle count unchanged. ``make vector-mutant-sweep`` sets each entry of the rule's kind on its own: 3 of the workload's 18 and 56 of the crossbar case's 64 fail. Of the workload's 202 columns whose need a cut of 2 makes too small, 119 fail: 18 of the 20 whose left-out second word holds a row they update, 21 of 86 with such a row in the first word only, and 80 of 96 with their own row alone.
     - open: a forbidden ``indep`` flag is seen only where the walker reads the row before it has applied the remote update, which the workload's own mutant does not meet in its run (``signoff/pending``)
   * - T4
     - The design review had no rows for the throughput change.
     - medium
     - Rows T1 to T12.
     - this table
     - fixed
   * - T5
     - The need path has no formal or partition-level coverage: both formal harnesses tie the injection order to 0, the partition bench sends no kind 6 word and no order entry, and every top run sends ordered frames only.
     - medium
     - Case ``mixed_frames``: the reference network's first six steps with plain, ordered, ordered, plain, plain and ordered injection frames. The top bench plays it, and the partition bench plays it as the separator unit (unit 7) sees it, with its four order entries loaded and its words sent as update kinds 4 and 6, one every eight cycles from the forward sweep's ``seq_start``.
     - ``make check-mixed-frames``: both runs match the model in every voltage word (partition forward sweeps 986 cycles after plain and 801 after ordered words). ``make check-mixed-frames-fails``: the partition view with the need of column 572 cut from 36 to 34 matches in its plain first step and fails its first ordered step. check-v10 was not rerun on this walker.
     - fixed at both bench levels; open for the formal harnesses, which still tie the injection order to 0
   * - T6
     - An ordered frame before any order load has no defined outcome, the top bench's model takes the identity order there, and a scan shift loses the order although the structure in the SRAMs is kept.
     - low
     - The interface gives that step's voltages as undefined until all four entries are loaded again, after power-up and after a scan shift. The bench's model is unchanged.
     - none
     - fixed in the interface; the bench model is unchanged
   * - T7
     - The host checked the order entries' room only when writing the load frames, so a plan could be chosen that then failed to load, and the interface's entry limit left the order entries out.
     - low
     - The host checks the room when it lays out the plan, so such a plan is set aside (LimitError), and the interface counts the order entries in the store.
     - ``make check-vectors`` (vectors unchanged)
     - fixed
   * - T8
     - The block tests only bits 31:16 of a skip slot, where the interface also requires bits 15:10 to be 0.
     - low
     - The interface says that the block does not test bits 15:10 and that the host keeps them at 0.
     - none
     - fixed in the interface
   * - T9
     - A skip slot may leave an A entry unwritten after a refactorization, which then refactors from its old factor value; only the specification said that every refactorization takes the whole of A.
     - medium
     - The interface requires a value for every entry with ``a`` set between two refactor headers.
     - bench runs workload and network_class (the host sends every A entry)
     - fixed in the interface
   * - T10
     - Four comments in ``lu_column.sv`` and ``lu_walker.sv`` describe the walker before ordered frames.
     - low
     - The comments now say that injection words come in during the forward sweep behind the walker's operations, that a forward multiplier read also waits for its column's injection need (``lead_ok``), that the diagonal FIFO holds the forward diagonals for their need and frees each as its read goes out, and that a column may start while injection words are still on their way to the buffer. The walker's injection ports and its need count injection words that the pipeline has taken, the need covers the rows of the unit that a column writes, and the update receiver's note says that injection words, unlike every other update, come while the sequencer runs. Only comment text changed, and each comment kept its number of lines, so no code line moved.
     - ``make synth-lu_column synth-dabola_lu FLOW_THREADS=8``: both netlists (``1_2_yosys.v``) are byte-identical (``cmp``) to those that the layout of this RTL was built from. One comment line added in ``lu_walker.sv`` changes 2,523 lines of the partition's netlist.
     - fixed
   * - T11
     - The README, ``signoff/pending`` and the specification gave the old throughput misses and a run record that did not exist yet.
     - medium
     - Run B12 is recorded, the README and the specification give its figures, and the pending row is gone with the miss.
     - ``make check-throughput``
     - fixed
   * - T12
     - An injection word write may stall a unit's pipeline for up to about 5 cycles in a busy forward sweep, and a unit whose update FIFO fills stalls the one ingress for all units (suspicion, throughput only).
     - low
     - None; the figures include the effect.
     - none; the stalls were not counted
     - open
