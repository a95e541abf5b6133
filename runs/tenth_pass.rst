Tenth pass: the H-tree on the extraction's own terms (run 30)
============================================================

The partition of run 27 stands unchanged. The top was rebuilt from its tree stage on eight
threads as run 30, on run 28's placement, after five trials of the tree stage judged on its
global-route estimate. Figures are OpenROAD's at SS with 5% OCV unless a line names the
sign-off run or an own check. Tree-stage figures are the line-tuning estimate of
``7_htree.rpt``, which divides the late arrival by the derate; routed tap figures are the late
arrival.

Why the wide wires changed nothing
----------------------------------

Run 29 gave the H-tree 0.16 um wires on M6 and M7, and its tree stage put the clk taps at 267.6
to 270.1 ps. Extracted, they came out at 303.1 to 310.9 ps, within 1 ps of run 28's
minimum-width H-tree. The routed DEF keeps the rule's width on every segment (``+ NONDEFAULTRULE
htree_wide``, M6 wires of width 160 nm), so the router did what it was asked. The extraction did
not count it: the kit's OpenRCX rules hold one width for each layer (``Metal 6 RESOVER``,
``WIDTH Table 1 entries: 0.032``, 0.0118795 kohm/um), and the 103.2 um M6 segment of
``clk_htree_repeater_1_net`` reads 1,227.87 ohm in both the flow's SPEF and sign-off's SS
SPEF, 11.9 ohm/um, the minimum width's figure. Sign-off's three corner SPEFs are the same file.
The global-route estimate, on the other hand, scales a wide rule's resistance down, so the tree
stage tuned its delay lines on taps about 35 ps earlier than the extraction gave, and the strip's
registers came out early against the partitions (run 29's top window miss, 55.9 ps on ring_clk).

The routed tap path of run 29 (clk to ``u_column2/clk``, late, SS) is the port buffer, three
trunk repeaters, the centre node, one level-one repeater and two nodes: seven BUFx16f and one
BUFx24, 24 to 30 ps each, with 9 to 15 ps of wire between them. Cells are about two thirds of the
310.7 ps.

We re-estimated run 29's own global routes in one session to find an estimate that the tree
stage can tune on:

======================================================  ===============
global-route estimate of run 29's routes (late, SS)     clk taps, ps
======================================================  ===============
as built, 0.16 um rule                                  278.5 to 279.4
rule removed, platform RC (M6 0.176, M7 0.147 fF/um)    353.3 to 355.8
rule removed, M6 and M7 at 0.08 fF/um                   268.3 to 270.3
rule removed, M6 and M7 at 0.10 fF/um                   287.3 to 289.1
rule removed, M6 and M7 at 0.12 fF/um                   305.9 to 307.8
extracted (routed)                                      303.1 to 310.9
======================================================  ===============

With the platform's resistance and 0.12 fF/um on M6 and M7, the estimate lands on the
extraction. The tree stage now tunes on that figure and puts the platform's values back before
timing repair (``flow/dabola_lu/cts.tcl``, H-TREE WIRES AND TUNING ESTIMATE).

H-tree trials
-------------

Each trial rebuilt the tree stage on run 28's placement. Without any rule the global router took
the H-tree nets off their straight paths, and one half of the taps came 15 ps after the other.
A spacing rule alone (0.096 um on M6 and M7, no width) kept them straight, and it needs no M5
rule, so the tap nets' second route of run 29 is gone. With the extraction's resistance the
BUFx16f repeaters are faster at longer spacing, and 165 um takes one repeater off the trunk.

=========================================  =====================  =====================
trial (tree-stage estimate, late / 1.05)   clk taps, ps           ring_clk taps, ps
=========================================  =====================  =====================
no rule, repeaters every 130 um            291.9 to 307.6         317.5 to 332.8
no rule, 165 um (200 um gives the same)    289.4 to 304.9         281.9 to 300.8
spacing rule, 165 um (run 30)              279.2 to 282.5         282.2 to 283.9
spacing rule, 165 um, trunks 24 um off     288.3 to 291.4         287.2 to 291.5
=========================================  =====================  =====================

Run 30
------

The tree stage of run 30 put the clk taps at 279.2 to 282.5 ps and the ring_clk taps at 282.2 to
283.9 ps (late / 1.05), with one cell less on each clock's path. The tree stage added 6,045 hold
buffers (run 29: 6,465). Detailed routing converged as in run 29 (20,843 violations after the
first pass, 0 after the last). The ECO stage's route stopped twice on scan-enable pins without an
access point and routed on its third attempt, with the two nets taken up again:

.. code-block:: text

   ECO route: attempt 1 stopped on u_ingress/u_buffer/head_data\[17\]$_DFFE_PP_/SE
   ECO route: attempt 2 stopped on u_xbar/g_response_ingress\[3\].u_station/g_slot\[13\].value\[11\]$_DFF_P_/SE
   done after round 1 of 3: hold WNS 8.0 ps, margin 8 ps

========================================  ==================  ==================
state (setup at SS / hold at FF)          run 29              run 30
========================================  ==================  ==================
tree stage, after repair                  +3.0 / -0.9 ps      +9.0 / -4.3 ps
global route, after repair                -36.3 / +9.5 ps     +7.1 / +10.0 ps
detailed route, extracted                 +6.5 / -21.6 ps     +25.1 / +1.3 ps
ECO round 1, routed                       +6.5 / -2.9 ps      +25.1 / +8.0 ps
                                          (127 buffers)       (55 buffers)
ECO round 2, routed                       +6.5 / +8.0 ps      not needed
                                          (16 buffers)
final                                     +11.0 / +8.0 ps     +25.1 / +7.5 ps
stage times on eight threads              CTS 5, GRT 8,       CTS 6, GRT 7,
(minutes)                                 DRT 30, ECO 2 x 15, DRT 30, ECO 40,
                                          taps 13, final 6    final 4
========================================  ==================  ==================

The routed taps (late, SS, the flow's extraction) are 296.4 to 305.5 ps on clk and 298.7 to
308.5 ps on ring_clk. Columns 0, 3, 4 and 7 came within 1 ps of the tree stage's estimate;
columns 2 and 6 came 8 ps later, and 1 and 5 about 4 ps, which was not traced further.

Clock budget on the routed design
---------------------------------

``make check-clock-budget`` (flat, extracted, SS late with the 5% derate, from the block's clock
pin):

======================================  ===============  ===============  ==========
figure (clk, SS)                        run 29           run 30           limit
======================================  ===============  ===============  ==========
insertion, latest flop or SRAM pin      557.0 ps         551.9 ps         600 ps
skew among the top's registers          57.8 ps          44.2 ps          80 ps
skew within a partition                 44.3 ps          44.3 ps          80 ps
skew across levels                      65.8 ps          54.2 ps          100 ps
taps                                    303.1 to 310.9   296.6 to 305.7   290 ps (plan)
tap spread                              7.8 ps           9.1 ps           20 ps (plan)
partition tree from its tap             245.2 to 246.0   245.3 to 246.2   255 ps (plan)
top's registers against the partitions  37.9 ps          29.1 ps          20 ps (plan)
ring_clk insertion                      401.5 ps         394.9 ps         600 ps
ring_clk taps                           308.1 to 315.5   298.9 to 308.7   290 ps (plan)
ring_clk top window                     55.9 ps          26.5 ps          20 ps (plan)
======================================  ===============  ===============  ==========

Every target of the requirements is met with more room than in run 29. The two plan items still
miss and stay in ``signoff/pending``:

- The taps. This is the third build that misses 290 ps (run 28 at minimum width, run 29 with
  wide wires, run 30 with the spacing rule and two trunk repeaters). The plan figure was set
  for about 650 um of wire to the far taps. On the frozen 831 um die the H-tree path is about
  770 um, through a BUFx24 and six BUFx16f of 24 to 30 ps each.
- The top window. The top's clk registers now span 44.2 ps, more than the window's 40 ps, so no
  shift of their mean can meet it. Their mean lies 9.7 ps after the partitions' mean and the
  latest is an ingress bus register (``u_ingress/g_bus[2].data[56]``, 551.3 ps). The 61 ring_clk
  registers span 8.6 ps, but they hang on the trunk ahead of the H-tree and lie 21 ps early,
  because the routed ring taps came 5 to 13 ps after the calibrated estimate. The delay lines
  step by one BUFx2 (about 20 ps), and no stage retunes them on the routed design.

Sign-off
--------

The run 30 database replaced run 29's in the build folder, and ``make signoff JOBS=14`` ran on a
clean clone of commit 77e766c whose build folder was a link to it. The stage hashes now name
build files relative to the build folder, so the clone rewrote only the top's Liberty views and
ran no layout stage. The partition's run started at 07:51 and the top's ended at 08:55 UTC, on a
machine shared with two drc runs for most of that time. A first sign-off run of the top, started
from the working tree, was lost with the session's processes before its verdict.

.. code-block:: text

   SIGNOFF PASS lu_column: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dabola_lu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had no ``../shared/lock`` beside the clone and was not applicable; it passes in the
working tree (``runs/release.rst``).

===============================  ==================  ==================  ==========
top sign-off figure              run 29              run 30              limit
===============================  ==================  ==================  ==========
setup at SS                      +11.0 ps            +25.1 ps            0
hold at FF / TT / SS             +8.0 / +15.9 /      +7.7 / +13.0 /      0
                                 +23.9 ps            +19.3 ps
port skew, func at SS            31.4 ps             20.7 ps             55.6 ps
clock slew at TT                 47.0 ps             47.9 ps             60 ps
IR drop                          0.48%               0.47%               2%
mutants, all / control           90% / 80%           90% / 80%
drc, default draw                0 on 420 windows    0 on 420 windows
power, workload run              360.0 mW            359.9 mW
cells / area                     45,128 / 7,780 um2  44,356 / 7,723 um2
===============================  ==================  ==================  ==========

The mutant run left the same seven survivors as run 29 (``runs/top_survivors.rst``). Three of
them are now killed by checkers bound inside the top bench (``make check-top-checks``), which
the sign-off bench may not hold, so they still count as survivors there.

Own checks on run 30: flat timing passes (func setup +9.2 ps and hold +18.8 ps at SS, hold +7.9
ps at FF, shift setup +941.4 ps), scan flushes 5 and 17 chains, hold buffers are 4.83% of cell
area (top 5.81%) and SLVT cells 19.56%. The clock budget fails on the two plan items above.

Not done
--------

- The ring_clk registers' line and the late groups of the clk strip were not retuned on the
  routed design. A clock ECO stage that moves a line by one BUFx2 would bring ring_clk inside
  the window, but not clk, whose registers span 44.2 ps.
- Why taps u_column2 and u_column6 came 8 ps after the estimate was not read.
- The tap transition was not measured (review C5).
