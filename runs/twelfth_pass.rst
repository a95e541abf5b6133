Twelfth pass: the walker's drain fix and the partition's boundary budgets (run 32)
==================================================================================

Run 32 is the partition built again from synthesis on eight threads, from RTL 2735c9b and with
the partition SDCs of commit 9efd357. Two changes against run 27 went into it:

- The walker counts a sweep as drained only once its stream reader has passed every job
  (review V11, commit 2735c9b). The model's cases ``two_islands`` and ``held_sums`` had shown
  ``seq_done`` with a column still held in the stream reader at both levels.
- The partition's minimum port delays were raised from 75, 60 and 40 ps at SS, TT and FF to 80,
  75 and 72 ps (review R11).

Run 32 is not signed off. Its final stage misses setup and hold, both at strip inputs, and both
misses come from the second change, which was then taken back (commit f624a89).

Walker fix
----------

``drained`` now asks for ``stream_count == 0`` besides an idle stream register. The done checker
(``tb/lu_walker_done_check.sv``) passes every listed run of both benches and the two V11 cases,
and ``make check-walker-done-fails`` puts the old term back in a copy of the walker and fails it.
The benches give the same cycle counts as with RTL 3741184 (``signoff run --only bench``):

=================================  ========  ========
figure                             3741184   2735c9b
=================================  ========  ========
solve cycles (workload)            1,797     1,797
refactorization cycles (workload)  6,753     6,753
=================================  ========  ========

On RTL 2735c9b, ``signoff run --only lock,design,bench,mutants`` passes at the top (mutants,
1,461 s at ``-j 4``) and with coverage at the partition (mutants, 1,185 s at ``-j 2``; lines
99.2%, branches 97.8%), with the same survivors as before. ``make check-top-survivors`` and
``make check-v10`` give the same results as on RTL 3741184, and ``make check-ahead-col``, whose
miter holds the walker, passes again (22 min).

Run 32 stage by stage
---------------------

Figures are the flow's own at SS (setup) and FF (hold), with the flow's constraints:

==========================================  ==============  ==============
stage                                       run 27          run 32
==========================================  ==============  ==============
tree, after repair                          +5.5 / +12.2    +5.7 / +10.4
global route, after repair                  +5.0 / +13.4    -4.7 / +15.0
detailed route, extracted                   -7.1 / +10.0    -14.4 / -0.6
ECO threshold swaps                         +6.9 / +10.0    -3.0 / -0.6
ECO setup repair and hold buffers, routed   --              -1.7 / +8.8
final                                       +9.2 / +10.0    -5.0 / -2.2
==========================================  ==============  ==============

Detailed routing took 75 minutes and the ECO route 65 minutes, since its second attempt routed
most nets again after a pin without access (DRT-1231) stopped the first.

The output budgets count from the register that the SDC takes at the partition's mean arrival.
In run 32 that register is clocked at 212.9 ps (late, SS), against 228.4 ps in run 27, while
bank 2's SRAM is clocked at 221.1 ps, as before. The midway means of the two trees differ less
(``clock_insertion.txt``: 205.5 ps against 209.1 ps). Two of bank 2's reads to
``xbar_rsp_out_data`` missed setup after the threshold swaps (-3.0 ps), where the SRAM output
drives 27.6 fF to a gate placed 105 um from its pin. The ECO stage now sizes and buffers what
the swaps leave (commit be16d70). It resized seven cells, which gave -1.0 ps before the ECO route and -1.7 ps after it. The SRAM's own net
could not be buffered (RSZ-0075).

Boundary budgets
----------------

The final stage times the SDC's own FF figures, and both misses sit at strip inputs:

- ``upd_in_data[61]`` to ``upd_data[61]`` misses setup at SS by 5.0 ps behind eleven BUFx2
  that hold repair put on it at FF (``upd_in_data[52]`` by 2.9 ps). Every strip input got 32 ps
  more minimum delay at FF. The port register lies 5.3 ps after the midway mean. The 30 ps
  between the reference register's late arrival and its early one is derate, which gets no
  pessimism removal between the two clock paths. At FF the eleven buffers left +58.3 ps of
  hold against 72 ps, so the repair overshot once the design was routed.
- ``ring_in_data[3]`` to ``u_ring_node/ring_out_data[3]`` misses hold at FF by 2.2 ps. The flow
  repairs the ring inputs to the TT figure (``flow/constraints.tcl``), which was 60 ps and
  became 75 ps in the SDC, while the flow's own override stayed at 60 ps.

The 80, 75 and 72 ps had counted the port register's offset from the mean and the derate on the
partition's tree and on the mean, which the partition's run already times. The specification's
section on port budgets now derives the budget from what that run cannot see, the top window,
the tap term and 5% of the window and of twice the H-tree below the common node: 26.0, 25.2
and 24.8 ps at SS, TT and FF with the window at 20 ps, which the SDC's 75, 60 and 40 ps hold.
An independent review of that derivation (review rows B1 to B6) found that the window is judged
only at SS, while run 31's is 24.1 ps (clk) and 53.6 ps (ring_clk) at FF, so that the budget
does not hold ring_clk at FF. Flat timing judges the boundary there, and in run 31 it meets
hold on every boundary path (+8.2 ps at FF).

Sign-off's own timing
---------------------

``signoff run signoff/lu_column.toml --only slack,clocks`` on run 32's final layout fails only
setup at SS, and only at the two strip inputs:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 194 s
           fail setup/func/SS: -0.002773 ns (at least 0), upd_in_data[61] to upd_data[61]$_DFF_P_/D; 2 of 17412 endpoints miss, by 0.003489 ns in all
   PASS  clocks       16 of 16 items passed, 364 s
   figures: period_ns=1.111 setup_slack_ns=-0.002773 hold_slack_ns=0.010883

The factor SRAM reads to ``xbar_rsp_out_data`` that the flow reads as misses pass there, and so
does the ring input's hold. The flow and sign-off take the partition mean at different
registers (review B5), so the flow's figure on an output budget can lie several ps under
sign-off's.

Not done
--------

- Run 32 was not signed off, and its top was not built.
- The partition is being built again from synthesis with the walker fix and the SDC of run 27
  (run 33). At global route it reads -11.6 ps on the same SRAM reads to ``xbar_rsp_out_data``
  in the flow's figures. Its layout and its top against it were not finished when this record
  was written.
- The clock ECO stage of the top still aims at the partition mean of run 27 (222.2 and 84.4 ps
  after the taps). A new partition tree needs those figures measured again.
