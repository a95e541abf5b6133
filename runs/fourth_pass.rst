Fourth pass: the top's register tree, an ECO stage and long strip wires
=======================================================================

Both levels were built again from synthesis of RTL ae89df3, from the repository alone. Figures
are OpenROAD's at SS with 5% OCV, estimated wires up to global route and extracted ones after
it, unless a line names the sign-off run or the flat checks.

Partition
---------

The partition flow is the third pass's, with one change: its ring inputs are repaired to the TT
boundary figure (60 ps) in the flow as well, where the third pass took the FF figure and missed
TT hold by 0.8 ps on one ring input. The ring's 5 ns budget has room for the buffers.

========================================  ==============
stage                                     setup / hold
========================================  ==============
tree, after repair                        +10.4 / +7.2 ps
global route, after repair                +5.1 / +9.2 ps
detailed route, extracted                 -16.5 / +3.1 ps
ECO stage (13 SLVT swaps)                 +6.2 / +3.1 ps
========================================  ==============

Detailed routing ended with no violation after 104 minutes on 8 threads (19.5 GB peak).

Routed and extracted, setup fell 21 ps below its global-route figure, on the walker's stream
state through a BUFx10 of fanout 60 to the enable of a factor SRAM. The new ECO stage
(``flow/eco.tcl``) extracts the routed database, swaps the drivers of nets over the slew limit
and the cells of every path short of the flow's setup margin to their SLVT twins, and writes the
list of swaps. ``flow/eco_apply.tcl`` then makes the swaps on the routed database. An SLVT cell
shares its twin's layout but for the implant layers, so no wire changes.

Two tries did not stand:

- An ECO that inserts buffers and routes only the changed nets. After the incremental global
  route, the detailed router took up every net again (651,593 violations in its first pass on
  four changed nets) and would have taken a full route's time. We stopped it.
- The first ECO stage wrote the database after extraction. Extraction drops the router's
  patches, and sign-off's routing check then found 15,556 M2 minimum-area faults and 6,927 more
  on M2 to M5; KLayout's DEF reader joined eight M2 paths whose ends had lost their patches, so
  lvs missed their shapes in the GDS. The stage now keeps extraction out of the database that it
  writes, and both checks pass.

The partition's sign-off run in full (RTL ae89df3, SLVT swaps included):

=====================================  ==============  ==============
figure                                 third pass      fourth pass
=====================================  ==============  ==============
setup at SS                            +6.2 ps         +6.6 ps
hold at FF / TT                        +1.7 / -0.8 ps  +7.1 / +12.2 ps
slew over 320 ps                       27 pins (SS)    13 pins (FF)
clock latency (mean, SS)               195.3 ps        195.1 ps
clock skew                             33.2 ps         33.0 ps
cells placed                           48,254          48,268
IR drop, VDD                           0.74%           0.75%
power (TT, workload)                   42.7 mW         42.7 mW
=====================================  ==============  ==============

26 checks pass, among them drc, lvs, routing, equiv, rtl, gatesim, mutants, coverage, ir,
clocks and sdc. slack failed only on the two pending TT hold rows, which no longer fail and are
removed; electrical is open on one net of the multiply-subtract pipeline (326.3 ps at FF on 13
pins, SS and TT pass). Its BUFx10 driver crosses the pipeline and the wire dominates, so the
SLVT swap gained 2.5 ps. The next partition layout needs that net split before routing.

Top clock
---------

The third pass hung all of a clock's registers on one tree. The builder balanced the clock
gates' subtrees against the registers with chains of up to 15 delay buffers, and the top's
registers spread from 474 to 793 ps. The clock gates do not drive registers far apart: none of
the 204 gates has its registers more than 44 um apart in x, so cloning them would not help.

Each clock now has two roots at the centre of its taps, one for the registers and one for the
clock gates, and the builder makes a tree from each without insertion-delay balance. Each root
hangs on the H-tree through its own line of BUFx2, whose length sets the group's mean arrival
to the taps' mean plus the partition's insertion. On a trial with the partition's global-route
views, the top's registers then spread from 508 to 600 ps (late, SS) at the tree stage, against
600 to 915 ps with one tree. In the run itself, global routing took the gates' tree, whose
wires run the strip's length, about 35 ps slower against the registers' tree than the placement
estimate did, and setup at global route was -60.8 ps (TNS -2.9 ns). The tree stage now routes
globally, measures both groups on global routes and sets the lines again (the gates' line went
from 4 buffers to 3). Setup at global route is +5.8 ps.

Two electrical fixes went into the same stage, from the trial's extracted report:

- Request data bit 6 is tied low inside each partition. The partition's view has no arc for it
  and repair leaves constant nets alone, so in the flat netlist the tie cell drove the strip's
  wire to the request station (441 ps of slew extracted, 487 ps in the third pass's sign-off). A
  chain of BUFx4, one every 100 um from the pin towards its loads, now drives it (1 to 4
  buffers per partition).
- A BUFx2 driving one load 210 to 225 um away came out of routing at 340 to 440 ps, where the
  global-route estimate had kept it inside its 20% margin. ``repair_design -max_wire_length 150``
  before global routing put 810 buffers on 395 nets.

========================================  ==============
stage                                     setup / hold
========================================  ==============
tree, after repair                        +5.7 / +7.8 ps
global route, after repair                +5.8 / +10.0 ps
detailed route, extracted                 +29.4 / -14.2 ps
ECO stage (15 SLVT swaps, slew only)      +29.4 / -14.2 ps
========================================  ==============

Detailed routing ended with no violation after 41 minutes on 8 threads (11.1 GB peak).

Top sign-off, every check but drc, bench, coverage and mutants (the RTL is that of the third
pass, whose runs passed those four; CI runs the last three on HEAD's RTL):

=====================================  ==============  ==============
figure                                 third pass      fourth pass
=====================================  ==============  ==============
setup at SS                            +12.3 ps        +29.4 ps
hold at FF / TT                        -8.5 / -0.5 ps  -13.5 / +6.7 ps
slew over 320 ps (pins)                77              0
port registers' skew at SS             88.8 ps         53.7 ps
clock slew at TT                       100.3 ps        68.8 ps
IR drop, worst rail                    0.50%           0.42%
power (TT, workload)                   351.3 mW        349.9 mW
cells placed                           39,920          40,354
=====================================  ==============  ==============

20 checks pass, among them equiv, rtl, gatesim, lvs, routing, crossings, ir, power and sdc.
electrical and port skew pass, and their pending rows are removed. slack is open on FF hold at
the input stream (in_data to the input buffer's first slot, 14 endpoints): that slot's clock
gate stands at the strip's west end, on a long leaf of the gates' tree, and its registers are
clocked 98 ps after the port budgets' reference register at FF in the flow's report. An ECO that
adds hold buffers needs an ECO route, which the flow does not have. clocks is open on the leaf
slew at TT (9 pins). levels is open because the partition's full run ended FAIL on its two stale
pending rows (slack passes in a rerun) and is open on its slew net. goals could not be judged
without the bench. record failed on the cell area (7,324 against 7,165 um2 recorded), and a
rerun with ``--record`` renews the figures.

Own checks on both routed levels:

============================  ======================  ======================
check                         third pass              fourth pass
============================  ======================  ======================
flat setup, func, SS          +6.2 ps                 +9.1 ps
flat setup, shift, SS         +925.3 ps               +887.1 ps
flat hold, SS / FF            -1.8 / -1.5 ps          +19.1 / -4.8 ps
taps                          344 to 365 ps           360 to 399 ps
tap spread                    21.5 ps                 38.8 ps
partition tree                224.1 ps                225.1 ps
partitions' latest flop       589.3 ps                623.9 ps
top's latest register         793.0 ps                627.5 ps
skew among the top's regs     318.7 ps                101.0 ps
hold buffers / SLVT           2.34% / 20.51%          2.32% / 20.44%
============================  ======================  ======================

The flat FF hold miss is a scan path inside the top. The taps came out 21 to 54 ps slower than
the tree stage's global-route estimate (322 to 326 ps, midpoint of early and late) and 39 ps apart between the strip's
halves, so the partitions' latest flops now miss 600 ps as well. The H-tree's routes are the
next work, together with a gates' tree whose leaves stay short at the strip's ends.
