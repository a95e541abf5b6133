Eighth pass: both levels of RTL 3741184 rebuilt, the top's full sign-off run
=============================================================================

Every database was rebuilt from the repository on eight threads: the partition as run 27 and
the top against it as run 28. The partition's tree stage now names its SRAM clock nets apart
from their buffers, and the top got its first full sign-off run. Figures are OpenROAD's at SS
with 5% OCV, estimated wires up to global route and extracted ones after it, with hold at FF,
unless a line names the sign-off run or an own check.

SRAM clock nets in the partition
--------------------------------

The partition's tree stage hangs each SRAM clock pin on a buffer named
``sram_clock_<id>_<pin>`` and gave the buffer's output net the same name. As with the top's tree
roots in the seventh pass, SPEF reads ``NAME:N`` as pin N of instance NAME, so the ECO stage
read no parasitics for these 166 nets (166 STA-1652 warnings in its log). Commit 1c790e4 names
them ``sram_clock_<id>_<pin>_net``. Stages up to detailed routing repeat run 25 exactly, since
no stage before the ECO reads a SPEF:

========================================  ==================  ==================
stage                                     run 25              run 27
========================================  ==================  ==================
placement                                 -1.1 ps             -1.1 ps
tree, after repair                        +5.5 / +12.2 ps     +5.5 / +12.2 ps
global route, after repair                +5.0 / +13.4 ps     +5.0 / +13.4 ps
detailed route, extracted (ECO stage)     -2.2 / +10.0 ps     -7.1 / +10.0 ps
ECO stage                                 +5.0 / +10.0 ps     +6.9 / +10.0 ps
final                                     +5.1 / +10.0 ps     +9.2 / +10.0 ps
sign-off run                              +2.2 / +10.0 ps     +7.6 / +10.0 ps
========================================  ==================  ==================

With the SRAM clock wires timed, the routed database reads 4.9 ps worse in the ECO stage, whose
setup swaps (19 cells to SLVT, against 28 in run 25) then aim at the paths that sign-off sees.
Sign-off's setup figure is now the output port budget of ``xbar_rsp_out_data[4]`` (+7.6 ps,
from an SRAM's read data), and its register-to-register setup at SS (+9.2 ps, a walker register
into an SRAM's chip enable) equals the flow's final figure. Run 25's sign-off report was not
kept, so which of its paths gave +2.2 ps is not known. The ECO log has no STA-1652 warning. The partition has 56,574 cells, 7,970.1 um2 of cell area, 4.71% hold
buffers and 19.96% SLVT cells (``make check-physical-shares``). Detailed routing took 70
minutes.

``signoff run signoff/lu_column.toml --record`` in full gives **SIGNOFF PASS**, 27 checks, and
again after the partition bench's changes below. runs/signoff.csv records the new setup figure
(0.007581 ns). ``make check-scan LEVEL=lu_column`` flushes the five chains (2,084 to 2,085
cycles in the core chains).

Partition bench structures
--------------------------

Under Verilator 5.046 an element of a fixed array of queues indexed by a variable keeps only its
last push when the array's size is not a power of two (``make check-queue-array-fails``). The
partition bench kept its solve structures so, and the runs ``back_sweep`` and ``pair_rows`` had
loaded at most one U and one L entry per column. The bench now keeps them in associative arrays
and counts the entries loaded against those added. ``back_sweep`` loads 33 U and 27 L entries.

The budgets of ``pair_rows`` are the cycle counts as built, measured again on the unchanged RTL
(both solves of each pattern give the same count):

=========  ================  ================
pattern    forward sweep     back sweep
=========  ================  ================
22         174 -> 218        241 -> 247
491        179 -> 205        227 -> 228
1226       186 -> 229        302 -> 304
1744       194 -> 224        246 -> 247
10 (new)   184               232
476 (new)  208               234
=========  ================  ================

Three of the review's mutants then passed every run: ``pre_arriving`` on two entry bits and
``scale_count`` without its reset (finding V4), and ``held_catch``'s row compare stuck at 0
(V8). Pattern 10 kills the first, the back sweep's core reset moved from cycle 127 to 124 (127
now falls between two scalings) kills the second, and pattern 476 kills the third (210 cycles
against 208). The new run ``late_pair`` takes one pair row per forward sweep after every read
has returned, which is the case of the second term of ``fill_skip`` (V10). Every partition run
passes with that term removed, and the formal check of ``make check-v10`` that the walker without
the term takes the same path holds for 23 cycles from reset and did not close by k-induction in
an hour. V10 stays open as the own-check miss ``formal_v10``. The top's bench and mutants were
not run with the term removed.

Top against run 27's partition
------------------------------

The top (run 28) was built from synthesis against run 27's final views. It repeats run 26 at
every stage that was read:

========================================  ==============
stage                                     setup / hold
========================================  ==============
tree, before repair                       -18.2 / -79.5 ps
tree, after repair                        +3.7 / +7.8 ps
global route, after repair                +3.2 / -2.1 ps
ECO stage (149 swaps)                     +15.5 / -8.8 ps
final (219 hold buffers, routed again)    +15.5 / +1.1 ps
========================================  ==============

The ECO stage swapped 9 drivers for slew, 52 cells for setup and 88 to RVT for hold. Detailed
routing took 28 minutes and the ECO route 13.5 minutes, on its first attempt.

``signoff run signoff/dabola_lu.toml`` in full on run 28 (eight threads, three times the default
time-outs) is the top's first complete sign-off run. It took 48 minutes, most of it in drc:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2899 s
           note: the deck ran on 420 of the die's 2100 windows; --seed draws others
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row dabola_lu:levels: remove the row
   FAIL  record       8 of 17 items passed, 0 s
   SIGNOFF FAIL dabola_lu (not signed off): 27 passed; failed: levels, record; open: clocks

Every group but three passes: drc (for the first time at the top), lvs, routing, equiv, rtl,
gatesim, bench, coverage, mutants, slack (setup +15.5 ps at SS, hold +1.1 ps at FF),
electrical, ir and the rest. The three that do not:

- levels fails only on its own pending row, which asked for this run, and the row is removed;
- record fails because runs/signoff.csv still held the fourth pass's top figures (solve 2,435
  cycles, cell area 7,324.4 um2); a second full run with ``--record`` renews them;
- clocks stays open on the two items of signoff/pending, with the figures of run 26: port skew
  70.0 ps at SS against 55.6 ps (``u_ingress/g_bus[7].addr[4]`` at 576.7 ps, mean 506.7 ps, four
  of 291 port registers over; 60.8 ps at TT and 56.2 ps at FF, one register each), and clock
  slew of 175.0 ps at TT against 60 ps at ``u_egress/arrived_data[224]`` (15 of 10,892 pins).

With the levels row removed, a second full run with ``--record`` (66 minutes, drc 3,762 s)
wrote the top's 15 figures to runs/signoff.csv and ended:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dabola_lu (not signed off): 28 passed; open: clocks

The mutants group passes at the top with 26 of 30 mutants caught (one proved equivalent, one
set aside) and 15 of 20 control mutants caught, against bars of 85% and 70%. The survivors of
the second run, each still without a test that kills it:

=======  ==========================================================================================
draw     change
=======  ==========================================================================================
all      ``lu_recip.sv:160``: ``pivot_zero`` not set from ``x_zero``
all      ``lu_fifo.sv:91``: a request station's ``read_select`` stuck at 1
all      ``lu_round_robin.sv:23``: bit 7 of a response arbiter's ``after_last`` inverted
all      ``lu_egress.sv:184``: bit 4 of the egress's arrival count stuck at 0 in the frame compare
control  ``lu_writeback.sv:128``: a value gate's reset stuck at 0
control  ``lu_walker.sv:1566``: the condition that sets ``read_seen`` stuck at 1
control  ``lu_walker.sv:1158``: bit 1 of ``diagonal_asked``'s increment inverted
control  ``lu_walker.sv:441``: the planner compare in ``ahead_col`` inverted
control  ``lu_update_receiver.sv:153``: ``head_injection`` stuck at 1 in ``head_blocked``
=======  ==========================================================================================

Own checks on run 28
--------------------

======================================  ======  ==========================================================
check                                   result  figures
======================================  ======  ==========================================================
``make check-flat-timing``              pass    func setup +9.2 ps at SS, hold +1.1 ps at FF (``u_egress/arrived_data[214]`` into ``g_slot[11].value[22]``), +12.7 ps at SS; shift setup +912.0 ps at SS
``make check-scan``                     pass    17 top chains flushed, 5 in the partition
``make check-physical-shares``          pass    hold buffers 5.30% of the block's cell area (9.91% of the top's own), SLVT 19.37%
``make check-clock-budget``             fail    8 items: insertion 621.2 ps, top skew 128.3 ps, clk taps up to 311.6 ps, ring_clk taps up to 363.9 ps (spread 24.0 ps), partition trees 244.9 to 245.8 ps
``make handoff``                        done    views of both levels in build/handoff
======================================  ======  ==========================================================

The flat timing miss of the fourth pass (-4.8 ps of hold at FF) is gone, and its pending row is
removed. The worst flat hold path equals the top's own report, so the partitions' hold margin
of 10 ps is not eaten by the flat read.

Clock slew and port skew, read on run 28
----------------------------------------

The two open items of the clocks group were read on run 28's final database:

- Slew. ``u_egress/arrived_data[224]`` and ``[218]`` (at x = 645.8 um) share a clock net of four
  pins with ``u_egress/held_data[56]`` (x = 786.3 um). The net is driven by ``wire12453``, a
  BUFx16f that the tree builder's clock net repair put beside its leaf buffer
  (``clkbuf_leaf_71_clk_registers_root_net``, x = 792.0 um), so the two registers sit at the
  end of 150 um of leaf wire. The fix is to hang them on a leaf net near them, in the tree stage
  or as a scripted ECO on the routed database. The other thirteen pins over the limit were not
  read.
- Port skew. The ingress bus registers of unit 7 are clocked through their bus's clock gate
  (``u_ingress/g_bus[7].bus_clk``), whose output gets a tree of two levels of its own
  (``clkbuf_0_...`` and eight ``clkbuf_3_..._bus_clk`` leaves at x = 720 to 748 um). The gates'
  group is tuned on its mean arrival, and this gated branch comes up to 70 ps after the port
  registers' mean. The top's latest register in the clock budget (``g_bus[7].data[62]``) is on
  the same branch.

H-tree wire width (trial 29)
----------------------------

The clk taps of run 28 arrive at 304.5 to 311.6 ps and the ring_clk taps at 340.0 to 363.9 ps
against the plan's 290 ps. The plan asks for a wide rule on the H-tree, while the tree script
gives its nets only extra spacing at minimum width. M6 and M7 take only the widths of their
width table (0.032, 0.16, 0.288 um and up), so a double-width rule does not exist on these
layers, and 0.16 um is the next step up. A trial from run 28's placed database, on four threads
in a build folder of its own, gave the H-tree nets of both clocks a rule of 0.16 um on M6 and M7
(0.12 um on M5) with the same spacing. The tree stage's report, on global-route estimates:

==========  ======================  ======================
clock       taps, run 28            taps, trial 29
==========  ======================  ======================
clk         356.4 to 361.0 ps       292.6 to 311.0 ps
ring_clk    329.2 to 334.2 ps       260.9 to 262.7 ps
==========  ======================  ======================

The rule is applied after the delay lines of the top's register trees are tuned, so the trial's
registers came 21 to 60 ps after their targets, and global route read -112.2 ps of setup and
-60.0 ps of hold before repair (+5.7 / -10.4 ps after it, against run 28's +3.2 / -2.1 ps). The
tree report's estimate of the clk taps ran about 50 ps over the extracted figure in run 28, so
the wide rule may bring the taps well inside 290 ps; the clk taps' spread of 18.4 ps is close
to the 20 ps limit. The trial was stopped during detailed routing, before any extracted figure,
to free the machine for the sign-off runs. The next build moves the rule ahead of the line
tuning.
