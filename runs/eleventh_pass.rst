Eleventh pass: a clock ECO on the routed top (run 31)
====================================================

The partition of run 27 and the top of run 30 up to its ECO stage stand unchanged. Run 31 adds
one stage between the ECO stage and the final stage, ``flow/dabola_lu/clock_eco.tcl``, run on
eight threads from run 30's ``9_eco.odb`` and its extraction. Figures are late arrivals at SS
with the SDC's 5% derate, as ``make check-clock-budget`` counts them, unless a line says
otherwise.

Cause
-----

Run 30 met every clock target of the requirements but missed the plan's top window: the top's
registers must lie within 20 ps of the partitions' mean arrival, and they reached 29.1 ps (clk)
and 26.5 ps (ring_clk). The tree stage tunes each group's delay line on a global-route estimate,
in steps of one BUFx2, and leaves the clock gates as synthesis gave them (``ICGx1_ASAP7_75t_R``).
Read per group on the routed extraction (``9_clock_eco.rpt``, the stage's own report):

===========================  =========  ========================  ===========================
group (root)                 registers  run 30, ps                against the partitions' mean
===========================  =========  ========================  ===========================
clk_gates_0                  218        517.1 to 526.9            -5.3 / +4.5
clk_gates_1                  3,370      508.1 to 542.4            -14.2 / +20.0
clk_gates_2                  4,082      519.0 to 551.3            -3.3 / +29.0
clk_gates_3                  154        513.5 to 517.3            -8.9 / -5.1
clk_registers_0              338        507.8 to 514.4            -14.5 / -7.9
clk_registers_1              1,470      515.7 to 545.9            -6.7 / +23.5
clk_registers_2              1,025      508.2 to 542.3            -14.1 / +20.0
clk_registers_3              174        507.1 to 535.8            -15.2 / +13.5
ring_clk_registers_0         61         361.2 to 369.8            -26.5 / -17.9
===========================  =========  ========================  ===========================

1,213 of the 1,265 clk registers outside the window sit behind the clock gates of the third
column (``clk_gates_2``), whose gated branches are not balanced by the tree builder; the rest
are in the second column's ungated group, whose line is about 10 ps too long. The ring's 61
registers hang on a line about 21 ps too short. A BUFx2 step is about 17 ps at SS, coarser than
the error in either direction.

Fix
---

The stage retunes the groups on the routed wires' own extraction, with three kinds of change.
We measured each on run 30's extraction first, in a session of the slow corner alone:

====================================================  ==========================================
change                                                effect at SS
====================================================  ==========================================
clock gate ICGx1 RVT to LVT                           registers 10.9 ps earlier (mean of 209)
clock gate ICGx1 RVT to SLVT                          13.9 to 20.2 ps earlier, 17.5 ps mean
line buffer BUFx2 SLVT to LVT                         3.1 to 3.8 ps later, 4.4 ps on a line's last
line buffer BUFx2 LVT to RVT                          about 6 ps later
one line buffer taken out                             16.6 ps earlier
====================================================  ==========================================

A flavour swap keeps the cell's layout but for its implant layers, so it needs no new wire. A
register group's line loses its second-to-last buffer where the group's middle is more than 2 ps
late, and its buffers then go one at a time to LVT, and then to RVT, while that brings the middle
nearer to the target. Each clock gate takes the flavour whose registers lie nearest to the target
at both ends. The two lines that lost a buffer have one net each routed again.

The target is the partitions' mean arrival. The partition is frozen, so it lies a fixed time
after the taps: 222.2 ps (clk) and 84.4 ps (ring_clk) after the taps' mean read at the
partition pins, from ``make check-clock-budget`` on run 30. The partition's own insertion file
(its mean from its pin, midway between early and late, times 1.05) gives 219.6 and 86.5 ps. A
trial of the stage's tuning on that figure, without its route, left ``clk_registers_2`` 0.2 ps
outside the window, so the stage takes the measured offset.

Moving a group earlier makes the paths it launches shorter. The tuning took the flow's hold at FF
from +8.0 to +2.6 ps, almost all on scan paths (QN to SI) that the flow times with the scan
enable free. Each cell that drives a path short of the top's ECO hold margin (8 ps) then goes
one flavour slower where its outputs keep 30 ps of setup, flops included: 23 SDFHx1 and 3 BUFx2 went
from LVT to RVT, and hold came back to +4.9 ps. What is left are the stream inputs into the ingress
buffer's first slot, whose hold buffers are already RVT. They lost hold because the port budgets
count from the mean clock arrival of the top's registers, which the stage moved 4.2 ps earlier at
FF.

Stage report of run 31 (``9_clock_eco.rpt``):

::

    clk: taps 296.4 to 305.5 ps, mean 300.1 ps, target 522.3 ps (taps' mean + 222.2 ps)
    ring_clk: taps 298.7 to 308.5 ps, mean 303.3 ps, target 387.7 ps (taps' mean + 84.4 ps)
    clk_registers_1_root: clk_registers_1_line_3 removed, registers 499.0 to 529.3 ps
    clk_registers_2_root: clk_registers_2_line_3 removed, registers 491.9 to 526.0 ps
    clock gates: 119 of the top's gates take another flavour
    hold round 0: 26 cells one flavour slower, hold WNS 4.9 ps
    15 x BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L
    68 x ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L
    51 x ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_SL
    23 x SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    3 x BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
    after tuning: setup WNS 32.9 ps, hold WNS 4.9 ps
    clock ECO route: 0 violations left

The stage took 597 s on eight threads (11.0 GB peak), most of it in the detailed route of the
two nets, whose first pass walks the whole top. The final stage
then gave setup +33.4 ps and hold +3.8 ps at FF on its own extraction.

Result
------

``make check-clock-budget`` on run 31 (flat, routed):

===========================  ===================  ===================
item at SS                   run 30               run 31
===========================  ===================  ===================
top window, clk              29.1 ps, 1,265 out   19.6 ps, none out
top window, ring_clk         26.5 ps, 36 out      5.8 ps, none out
top registers, clk           507.1 to 551.3 ps    506.2 to 541.8 ps
skew among the top's clk     44.2 ps              35.6 ps
insertion, clk               551.9 ps             551.9 ps
skew across levels, clk      54.2 ps              54.2 ps
skew across levels, ring     33.7 ps              13.0 ps
taps, clk                    296.6 to 305.7 ps    296.6 to 305.7 ps
tap transition               not judged           24.3 ps clk, 23.3 ps ring_clk
===========================  ===================  ===================

The check now judges the tap transition against the plan's 25 ps (``tap_transition`` in
``tests/timing/clock_plan.toml``); ``make check-clock-budget-fails`` shows it failing against a
plan of 10 ps. The latest clk register of the window is ``u_egress/arrived_data[341]``, 0.4 ps
inside. At FF, which the check reports but does not judge, the top's ring registers lie 53.6 ps
before the partitions' mean (run 30: about 60 ps), because the lines and the partition's tree
scale differently; the spec keeps the window at its SS value for that reason.

Sign-off
--------

``make signoff JOBS=6`` ran on a clean clone of commit d2d2af1 beside the repeat of release 1.0
(``runs/release.rst``), with the build folder of run 31. Only the top's views and the hand-off
were written again. The scan check then failed to build the top's netlist, since it had a model
of the RVT clock gate only; with one for each flavour (commit 21f0045) the own checks were run
again in the clone with ``make -k own-checks``.

.. code-block:: text

   SIGNOFF PASS lu_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dabola_lu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan dabola_lu: 17 chains flushed
   PASS physical_shares: hold buffers 4.83% of cell area, SLVT 19.57% of cells
   FAIL clock_budget: 2 misses, first: FAIL tap/clk/slow: 305.7 ps against 290 ps, u_column2 latest
   PASS flat_timing: no negative slack, worst func fast hold 8.2 ps; see build/checks/flat_timing.rpt
   PASS top_checks: 12 runs pass
   PASS lef_views: size, pins and layers of every abstract agree with its GDS and DEF, see build/checks/lef_views.rpt
   PASS liberty_views: every arc within its tolerance, see build/checks/liberty_views.rpt
   PASS flat_netlist_views: the flat netlist gives the figures of the two netlists, see build/checks/flat_netlist_views.rpt

=============================  ========================  ========================
top sign-off figure            run 30 (clone of v1.0)    run 31
=============================  ========================  ========================
setup at SS, func              +25.1 ps                  +33.6 ps
hold at FF, TT, SS, func       +7.7, +13.0, +19.3 ps     +4.2, +14.0, +20.6 ps
port skew at SS, func          20.7 ps                   14.4 ps
clock slew at TT               47.9 ps                   47.9 ps
mean clock arrival at SS       495.4 ps                  487.2 ps
static IR drop                 0.47%                     0.47%
power, workload run            359.9 mW                  360.0 mW
mutants, all and control       90%, 80%                  90%, 80%
flat hold at SS, FF            +18.8, +7.9 ps            +20.6, +8.2 ps
=============================  ========================  ========================

The FF hold of the top is the stream input ``in_data[55]`` into the ingress buffer's first slot.
The two clock budget misses are the taps of both clocks.

Not changed
-----------

- The taps (296.6 to 305.7 ps against the plan's 290 ps) stay as run 30 built them; the stage
  leaves the H-tree alone.
- Hold at FF in the flow went from +8.0 to +3.8 ps, on the stream inputs. The requirements
  set no hold margin beyond the sign-off limits.
