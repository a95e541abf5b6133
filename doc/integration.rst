Dabola-LU integration
=====================

Dabola-LU is delivered as one hard macro, ``dabola_lu``, which holds the eight ``lu_column``
partitions and the top strip. This note gives what the chip needs to place, clock, power,
constrain and test it. Ports and word formats are in the interface note, behaviour in the
specification.

Views
-----

``make handoff`` gathers the views in ``build/handoff`` from the routed top and partition. The
top is not routed yet, so they have not been built.

===============================  =============================================================
file                             content
===============================  =============================================================
dabola_lu.gds                    layout, with the partitions and the SRAM abstracts merged
dabola_lu.lef                    abstract: pins on M4 at the west and east edges, M9 supply
dabola_lu_slow.lib               timing view at SS (one session per corner, no driving cell)
dabola_lu_fast.lib               timing view at FF
dabola_lu_typical.lib            timing view at TT
dabola_lu.v, lu_column.v         netlists without fill and taps
dabola_lu.spef, lu_column.spef   extracted parasitics of the top and of one partition copy
dabola_lu_func.sdc               functional constraints (scan enable held low)
dabola_lu_shift.sdc              scan shift constraints (both clocks at 100 MHz)
SHA256SUMS                       checksums of the above
===============================  =============================================================

The SRAMs are the kit's fakeram abstracts, with typical views only. Every figure that rests on
them carries a 10% derate and is an estimate.

Clocks
------

``clk`` (900 MHz) and ``ring_clk`` (100 MHz, asynchronous to ``clk``) enter at the west edge on
the strip's centre line. Inside, an H-tree of our own carries each clock from its pin to the
eight partitions' clock pins, and the top's own registers hang on a register tree that is
delayed by the partition's insertion, so that both sides of every strip port see one clock.

The chip tree must deliver each clock to the pin. The block's insertion from the pin is the
tap delay plus the partition's tree:

=========================================  ===========  ===========  ===================
segment, at SS                             budget       clk          source
=========================================  ===========  ===========  ===================
clock pin to each partition pin (taps)     290 ps       373-375 ps   top tree stage
partition pin to its flops, mean           230 ps       213 ps       routed partition
partition pin to its latest flop           230 ps       253 ps       check-clock-budget
block pin to any flop or SRAM              600 ps       628 ps       sum of the two above
=========================================  ===========  ===========  ===================

The tap figures are from the top's tree stage with estimated wires; the top has not been
routed yet, and its flat clock budget (``make check-clock-budget``) has not been run on a
routed top. Both budgets that the block misses are listed as open items.

Power
-----

VDD and VSS come in on M9 straps (1.6 um wide, 21.6 um pitch). The IR run of the top takes
one bump per rail every 50 um, VSS offset from VDD by half a pitch, as listed in
``signoff/dabola_lu.bumps.toml``. The 3% static drop per rail is shared, 2% at the top and 1%
inside each partition. The partition's own run reads 1.33% on VDD, over its share.

Constraints
-----------

The SDCs are in ps and fF. Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), so they follow the built tree:

===================  ======================================  ==========  =====
port group           ports                                   outside     min
===================  ======================================  ==========  =====
input stream         in_valid, in_data, in_ready             445 ps      0
output stream        out_valid, out_data, out_ready          555 ps      0
core reset and scan  rst_n, scan_en, scan_in, scan_out       445 ps      0
ring                 ring_rst_n, ring_in_*, ring_out_*,      5 ns        0
                     ring_scan_in, ring_scan_out
shift mode           every port                              4 ns        0
===================  ======================================  ==========  =====

Inputs are driven by BUFx4 and outputs loaded with 10 fF. ``clk`` and ``ring_clk`` are
asynchronous: every crossing goes through a two-flop synchronizer or carries held data
qualified by one, and keeps a bound of one core period.

Test
----

Full scan with the kit's mux-D flop, whose only output is QN, so every stage inverts. There
are sixteen core chains, ``scan_in[k]`` to ``scan_out[k]``, and one ring chain,
``ring_scan_in`` to ``ring_scan_out``. Core chain 2u+h runs through a slab of the strip's flops
and then partition u's chains 2h and 2h+1, about 652 top flops and 3,713 partition flops. The
ring chain runs through the top's ring flops and the eight partitions' ring chains in order.
Each segment is stitched by location after global placement, and its flops are put in order
leaf by leaf once the clock tree is built, so that neighbours in a chain share a clock leaf.
``scan_en`` high shifts and also opens every clock gate. ``make check-scan`` flushes every
chain of the final netlists.
