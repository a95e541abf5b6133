Partition survivor 102
======================

Survivor 102 of the partition's mutant run 27 holds the ``planner != PL_IDLE`` term of the
walker's ``ahead_col`` at 1. While the planner is idle, between a core reset and the first
``seq_start``, the mutant reads column 1 of the column table in the first cycle after the reset,
keeps the word as the next word, and ``seq_start`` discards it. We now prove it equal to the
original at the unit's ports instead of arguing it.

``make check-ahead-col`` builds a miter of the walker, the column table and the remote server
against a copy with the mutant walker (``tests/formal/ahead_col``). One update receiver and the
pin registers of ``seq_start`` and the update bus, with their core reset, drive both copies. The
rest of the unit answers with free inputs, which is exact while every output that leaves the
copies is equal. The column table macro returns one free word a cycle, the same in both copies,
and the proof asserts that both read the same address whenever both read and write alike. Both
copies start from the same state. ``register_pairs.py`` pairs every other register and latch
from the RTL, and the miter states the read-ahead state by hand: equal whenever it is read, and
the one extra read while the planner is idle.

- Every output in every cycle, except the server's ``srv_fac_addr``, which follows the column
  table output in every cycle and is compared with ``srv_fac_valid``. That the factor store reads
  it only then (``srv_hit``, ``srv_bank``) was read from the RTL, not proved.
- The failing case lets ``seq_start`` through in the first cycle after the reset. The outputs
  then differ at step 13 (``check-ahead-col-fails``).

=========================  ===========================  ==========
target                     result                       time
=========================  ===========================  ==========
check-ahead-col            PASS, k-induction depth 6    25 min
check-ahead-col-fails      FAIL at the outputs, step 13 22 min
=========================  ===========================  ==========

The proof first passed on the miter before the failing case's switch (``OUTPUTS_ONLY`` leaves
the assumptions in place and drops the invariants) was added. ``make check-ahead-col`` was then run again with the switch in place and passed in 21
minutes. Neither target is in CI.

On RTL 72b4627 the basecase of ``make check-ahead-col`` failed after 16 minutes, at step 5 on
the generated pair of ``kword_local``:

.. code-block:: text

   summary:   failed assertion ahead_col_miter._witness_.check_12039 at walker_pairs.sv:304.7-304.131 step 5

The walker gained ``kword_local`` (column k in segment 0 without forward sums), which is loaded
with ``kword`` behind the same clock gate. The gate is open in reset, so both registers take the
column table output, which may differ between the copies, and only the column check reads
``kword_local``. The harness now treats it as it treats ``kword``: left out of the generated
pairs, equal at the start and equal whenever the planner is in the states 3 to 8. The proof
then passed in 30 minutes (basecase 22.7 minutes, induction depth 6), with a load of about 14 on
15 cores.
