First full pass: scan, clock trees and routing
==============================================

The RTL is the one placed in runs 5 and 6 (last RTL commit c42936c). Both levels now go on
from placement through scan stitching, the clock tree, global and detailed routing, fill and
GDS (``make final-LEVEL``). Figures are OpenROAD's at SS with 5% OCV derates (10% on the
SRAMs), estimated wires up to global route and extracted ones after it.

Partition clock tree and the SRAM clocks
----------------------------------------

The scan chains were stitched by location after global placement, four core chains of 1,856
or 1,857 flops and a ring chain of 65, with no chain ending on a synchronizer's first stage.
The stitching left placed timing unchanged (WNS -1.1 ps).

The tree is the stock builder's on SLVT buffers, with the SRAM clock pins taken off before it
is built, since the builder otherwise gives the macros a tree of their own. Where they are
hung afterwards decided the partition's setup:

- On the nearest register leaf, a factor SRAM was clocked at 290 ps, 55 ps after the mean of
  the flops. Its leaf drove ten loads and 67 fF, and the SRAM pin takes 26 fF. The SRAM read
  to ``xbar_rsp_out_data``, which keeps 45% of the period inside the partition, then missed by
  42 ps at global route::

       83.2   29.5  289.8 ^ u_factor_store/g_bank[2].u_sram/u_ram/clk (fakeram_256x64)
       13.1  239.8  529.6 v u_factor_store/g_bank[2].u_sram/u_ram/rd_out[41] (fakeram_256x64)
      103.9   34.0  742.0 v xbar_rsp_out_data[10] (out)

- On the net one level above the leaf, without a buffer, the SRAM clock had a 204 ps slew and
  arrived at 296 ps. This was stopped after the tree stage.
- With a BUFx12f of its own beside each SRAM clock pin, fed one level above the leaf, the SRAM
  clock arrived at 272 ps and the same paths missed by 29 ps at global route.
- With a BUFx24 fed two levels above the leaf, the SRAMs are clocked close to the flops'
  mean, and the partition came within 7 ps at global route.

=========================  ============  ============  ============
SRAM clock                 leaf          BUFx12f, +1   BUFx24, +2
=========================  ============  ============  ============
tree stage WNS (ps)        -13.7         -8.2          -4.3
global route WNS (ps)      -41.7         -28.9         -6.4
global route TNS (ps)      -411          -138          -11
global route hold (ps)     10.0          10.0          10.0
=========================  ============  ============  ============

The first global-route repair did not finish in 30 minutes. The scan enable is a constant in
the func SDC, so placement left its 7,500 loads unbuffered, and the flow frees it from the tree
stage on so that the shift paths get hold repair. Buffering it on placement estimates before
global routing (355 buffers, seconds) cured that.

Partition routing and sign-off
------------------------------

Detailed routing of the BUFx24 run (commit 16dfd9e) took 63 minutes on 14 threads and ended
with no violation (18,740 after the first pass, 3,091, 2,136, then 6 in the stubborn tiles).
With extracted parasitics the final stage read -48.4 ps of setup and -2.2 ps of hold, worse than
the -6.4 ps at global route. The worst paths are strip inputs with chains of up to ten hold
buffers::

    611.0  840.4 v input external delay
      ...  hold9710, hold8028, hold9711, hold3406, hold9712, hold8029, hold9713 (BUFx2_ASAP7_75t_R)
      ...  input74, hold8030, hold3407, hold8031
          1288.7 v upd_data[36]$_DFF_P_/D

The flow session holds both corners, and the partition SDC's minimum input delay is the SS
boundary figure (75 ps) in it, so hold was repaired at FF against 75 ps where sign-off allows
40. The flow now reads the FF figure. Run again from the tree stage with it, the partition
reached +2.2 ps and TNS 0 at global route, against -6.4 ps; that run was not routed.

``signoff run signoff/lu_column.toml`` on the routed partition took 46 minutes. It passed
placement, grid, size, design, lvs, equiv, parasitics, corners, coverage, constrained, clocks,
exceptions, sdc, routing, bench, power (42.6 mW), macros, drc, gatesim and mutants, and failed
these:

============  ===================================================================================
check         cause
============  ===================================================================================
structure     unused request fields; passes with [[allow]] entries (``--only`` run)
crossings     ring node crossings unlisted; passes with [[crossing]] entries (``--only`` run)
slack         func setup -52.0 ps (the hold buffers above); shift setup -3.8 ns and -3.3 ns from
              scan_en and unit_id into ring flops, which the shift SDC timed as core-period
              crossings; shift hold -96.9 ps from scan_en into one ring flop after a first mend
electrical    95 pins over the 320 ps slew limit; scan_en has no port buffer
ir            VDD 1.33% against the partition's 1% share; VSS passes
rtl           2,501 register next states unproved, with 100 registers unpartnered
record        nothing recorded yet
============  ===================================================================================

The shift SDC now bounds scan_en and unit_id into the ring flops by one shift period from the
pin, as a crossing with no hold check. A first mend timed them against ring_clk as well, with
false paths between the clocks, which removed the crossing bounds (the constrained check) and
matched no path at the top before scan insertion (the exceptions check). With the present
SDCs, ``--only slack`` on the same layout leaves only the func setup miss, which needs the
partition routed again.

Top clock tree
--------------

The top was placed again against the routed partition's views, and its scan chains stitched:
sixteen slabs of 652 or 653 strip flops, each ahead of two partition chains (about 4,365 flops
a chain), and 61 ring flops ahead of the partitions' ring chains.

The tree is our own H-tree for each clock (``flow/dabola_lu/cts.tcl``). A trunk of four
BUFx16f repeaters runs along the strip's centre line from the west clock pin to the centre of
the eight partition clock pins, and the nodes below it stand at the centres of their taps. The
stock builder makes the trees of the strip's registers and clock gates, and their roots hang on
the H-tree root through a line of buffers sized until the registers' mean arrival equals the
taps' mean plus the partition's insertion (213.1 ps). Clock nets route on M6 and M7.

========  =============  ==================  ==========  ===========
clock     taps (ps)      registers (ps)      line        offset (ps)
========  =============  ==================  ==========  ===========
clk       373.0 - 374.8  585.9               3 buffers   -1.1
ring_clk  365.4 - 366.9  473.5               none        +50.6
========  =============  ==================  ==========  ===========

The taps agree within 1.8 ps, against 20, but lie 83 ps over the 290 ps budget. At SS the
clock reaches the H-tree root at 225.5 ps, of which 43.2 ps is the port's BUFx4 driving cell
and about 37 ps each of the four trunk repeaters; the three levels below add about 150 ps. The ring registers' own tree is
deeper than the taps plus the partition, so their line is empty and they sit 50.6 ps late, which
the ring's 10 ns period absorbs.

The first attempt moved only the register trees' roots beside the H-tree root. One root started
the builder's chain of delay buffers, whose other members stayed near the clock pin, and the
450 um wire back to them put the ingress registers 170 ps off their neighbours (hold -171 ps
before repair). The chain now moves with its root. Even so the register tree spreads about
100 ps between its gated and free branches, and the scan stitching, which is done before the
tree, joins neighbours on different branches. Hold repair stopped at its limit of 20% of the
instances (RSZ-0060) with -33 ps left, and with the limit raised it added 11,188 hold buffers:

=============================  ===========  ===========
figure, top after the tree     before       after
=============================  ===========  ===========
setup WNS at SS (ps)           -84.4        -19.7
setup TNS (ps)                 -1,689       -38.1
hold WNS at FF (ps)            -83.3        +7.6
=============================  ===========  ===========

Global routing of that database ran for over 70 minutes in its congestion iterations without
a result and was stopped when the session ended. The congestion map was not read, so its cause
is not known; the strip carries the 11,188 hold buffers besides the crossbars.

Not checked
-----------

- The top's routing, GDS, sign-off run and flat timing, and the flat clock budget.
- The partition run with the FF hold figure (run 10) was taken to global route only.
- The partition's slew misses were not repaired on its routed parasitics.
