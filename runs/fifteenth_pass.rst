Fifteenth pass: the top of RTL 2735c9b to the end, and release 1.1 (run 36)
=============================================================================

Run 36 is the top built on eight threads against the views of run 35's partition
(``runs/fourteenth_pass.rst``), from RTL 2735c9b. Its stages up to the detailed route are in
that record. This record takes it from the ECO stage to GDS and sign-off.

Stages
------

Figures are the flow's own, setup at SS and hold at FF:

==========================================  ==============  ==============
stage                                       run 31          run 36
==========================================  ==============  ==============
global route, after repair                  --              +6.2 / +10.0
detailed route                              0 violations    0 violations
ECO threshold swaps                         --              +7.0 / +4.0
ECO, routed, after its last hold round      --              +7.0 / +8.1
clock ECO, tuned                            +32.9 / +2.6    +13.8 / +2.7
clock ECO, after its hold swaps             +32.9 / +4.9    +13.8 / +5.5
final                                       +33.4 / +3.8    +10.5 / +5.1
==========================================  ==============  ==============

The ECO stage swapped 27 cells (14 drivers for slew, 13 cells to RVT for hold) and then placed
49 hold buffers in its first round and 2 in its second. Each round's route of the new cells'
nets routed on its first attempt with no violation left (1,906 and 1,967 s). The stage's check
ended after round 2 of 3 at +8.1 ps of hold against its 8 ps margin.

Partition mean and clock ECO
----------------------------

The clock ECO stage aims each group of the top's registers at the partitions' mean arrival,
which lies a fixed time after the taps. ``make partition-mean`` on the ECO stage's database
gives the new partition's offsets:

.. code-block:: text

   clk: taps' mean 296.1 ps, partitions' mean 512.6 ps, after the taps 216.5 ps
   ring_clk: taps' mean 306.6 ps, partitions' mean 391.2 ps, after the taps 84.6 ps

Run 27's partition gave 222.2 and 84.4 ps. The figures went into
``flow/dabola_lu/clock_eco.tcl`` (commit 12ba0fb). The stage's report on run 36:

.. code-block:: text

   clk: taps 291.0 to 301.0 ps, mean 295.9 ps, target 512.4 ps (taps' mean + 216.5 ps)
   ring_clk: taps 303.7 to 310.3 ps, mean 306.4 ps, target 391.0 ps (taps' mean + 84.6 ps)
   clk_registers_1_root: clk_registers_1_line_2 removed, registers 486.4 to 512.2 ps
   clk_registers_2_root: clk_registers_2_line_3 removed, registers 484.8 to 522.6 ps
   clk_registers_3_root: clk_registers_3_line_4 removed, registers 485.4 to 519.1 ps
   clock gates: 130 of the top's gates take another flavour
   hold round 0: 49 cells one flavour slower, hold WNS 5.5 ps
   clock ECO route: 0 violations left

Every group ends within the window but ``clk_registers_2``, at -17.5 / +20.4 ps from the target
in the stage's own reading. Its registers span 37.8 ps on run 36's placement (495.0 to 532.8
ps) against 34.1 ps on run 31's. With one line buffer fewer at LVT its earliest register lies
20.5 ps early, so no step of the stage (about 3.4 ps a buffer to LVT, 17 ps a buffer less)
puts both ends inside 20 ps.

``make check-clock-budget`` (flat, routed, late at SS) on runs 31 and 36:

===========================  ===================  ===================
item at SS                   run 31               run 36
===========================  ===================  ===================
top window, clk              19.6 ps, none out    **20.8 ps**, 3 out
top window, ring_clk         5.8 ps, none out     4.3 ps, none out
top registers, clk           506.2 to 541.8 ps    495.5 to 533.4 ps
skew among the top's clk     35.6 ps              37.9 ps
insertion, clk               551.9 ps             538.7 ps
insertion, ring_clk          394.8 ps             396.9 ps
skew within a partition      44.3 ps              40.3 ps
skew across levels, clk      54.2 ps              50.9 ps
skew across levels, ring     13.0 ps              10.2 ps
taps, clk                    296.6 to 305.7 ps    291.2 to 301.2 ps
taps, ring_clk               298.9 to 308.7 ps    303.9 to 310.5 ps
tap transition               24.3 ps              23.3 ps
partition tree, clk          245.3 to 246.2 ps    236.8 to 237.6 ps
===========================  ===================  ===================

The three registers outside the window are the latest of ``clk_registers_2``
(``u_xbar/rsp_out_credit[7]`` at 533.4 ps against the partitions' mean of 512.5 ps). The window
and the tap budget are our own clock plan's, and both stand in ``signoff/pending``
(``clock_budget_window`` and ``clock_budget_taps``). Every clock target of the requirements
passes.

Sign-off
--------

``make signoff JOBS=6`` ran on a clean clone of commit 12ba0fb with the build folder of runs 35
and 36. Only the top's views and the hand-off were written again. Both sign-off runs pass:

.. code-block:: text

   PASS handoff: 23 files, 882.4 MB, run built by the flow of this checkout, commit 12ba0fb...
   SIGNOFF PASS lu_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dabola_lu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 2 h 17 min, most of it in the drc group's 420 windows. The clone's own
checks came after it. The same checks were run one at a time on the same layouts and the same
inputs in the work tree, while the sign-off runs went on:

.. code-block:: text

   PASS remote_latency: worst remote read 8 cycles, limit 9
   PASS xcheck: no control output unknown in 3853 checked cycles after reset
   PASS scan lu_column: 5 chains flushed
   PASS scan dabola_lu: 17 chains flushed
   PASS physical_shares: hold buffers 4.73% of cell area, SLVT 20.16% of cells
   FAIL clock_budget: 3 misses, first: FAIL tap/clk/slow: 301.2 ps against 290 ps, u_column5 latest
   PASS flat_timing: no negative slack, worst func slow setup 7.5 ps; see build/checks/flat_timing.rpt
   PASS top_checks: 12 runs pass
   PASS lef_views: size, pins and layers of every abstract agree with its GDS and DEF, see build/checks/lef_views.rpt
   PASS liberty_views: every arc within its tolerance, see build/checks/liberty_views.rpt
   FAIL throughput: ... worst solve 1987 cycles, over its target

The third part of ``check-views``, the hand-off's flat netlist against the flat timing of the
two netlists, was still running when this record was written, and so was the clone's own run
of the checks. The clock budget's three misses are the taps of both clocks and the top window
of ``clk``.
``check-top-checks`` and ``check-throughput`` ran in a checkout of commit bc7c84e, whose RTL,
bench and model are this commit's.

=============================  ========================  ========================
top sign-off figure            run 31                    run 36
=============================  ========================  ========================
setup at SS, func              +33.6 ps                  +7.2 ps (``out_data[30]``),
                                                         +16.8 ps between registers
hold at FF, TT, SS, func       +4.2, +14.0, +20.6 ps     +7.0, +11.1, +13.0 ps
port skew at SS, func          14.4 ps                   18.1 ps
clock slew at TT               47.9 ps                   33.3 ps
static IR drop                 0.47%                     0.44%
power, workload run            360.0 mW                  359.4 mW
mutants, all and control       90%, 80%                  90%, 80%
flat setup at SS, func         +9.2 ps                   +7.5 ps
flat hold at SS, FF            +20.6, +8.2 ps            +12.5, +8.0 ps
hold buffers, SLVT             4.83%, 19.57%             4.73%, 20.16%
=============================  ========================  ========================

The FF hold of the top is the reset input ``rst_n`` into ``core_rst_n``, and its SS setup is the
output budget of ``out_data[30]``. The survivors of the mutant run are run 31's seven.

Not run or not judged
---------------------

- The top window miss was left as it is. A trim below the group's line (one leaf buffer of the
  late registers one flavour faster) would need another clock ECO route, a final stage and a
  sign-off run of the top.
- The ECO route's ``-no_pin_access`` was not tried. The top's routes did not stop on a pin
  without an access point in this run.
