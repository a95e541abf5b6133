Dabola-LU integration
=====================

Dabola-LU is delivered as one hard macro, ``dabola_lu``, which holds the eight ``lu_column``
partitions and the top strip. This note gives what the chip needs to place, clock, power,
constrain and test it. Ports and word formats are in the interface note, behaviour in the
specification.

Views
-----

``make handoff HANDOFF_RUN=label`` writes the views in ``build/handoff`` from the routed top and
partition. ``HANDOFF_RUN`` names the run that built the layouts, since the build folder keeps no
record of it, and the hand-off stops without it. It also stops, before it writes anything, when a
view is missing or empty.

====================================  ==========================================================
file                                  content
====================================  ==========================================================
dabola_lu.gds                         layout, with the eight partitions and the SRAM abstracts
dabola_lu.lef                         abstract: pins on M4 at the west and east edges, M9 supply
dabola_lu_slow.lib, _typical, _fast   timing views at SS, TT and FF
dabola_lu_slow.spef, _typical, _fast  parasitics of the top at SS, TT and FF
dabola_lu.v                           netlist of the top, each partition an ``lu_column`` instance
dabola_lu_flat.v                      netlist of the whole block, ``lu_column`` once, then the top
dabola_lu_func.sdc                    functional constraints (scan enable held low)
dabola_lu_shift.sdc                   scan shift constraints (both clocks at 100 MHz)
lu_column.gds                         layout of the partition, with the SRAM abstracts
lu_column.lef                         abstract: crossbar pins on M5 at the long edge that faces
                                      the strip, ring pins on M4 at the short edges, M6 supply
lu_column_slow.lib, _typical, _fast   timing views at SS, TT and FF
lu_column_slow.spef, _typical, _fast  parasitics of one partition copy at SS, TT and FF
lu_column.v                           netlist of the partition
lu_column_func.sdc, _shift            the partition's modes, whose port budgets are the ones the
                                      top gives each partition
MANIFEST.csv                          size, SHA-256, run, commit, source, command and a note for
                                      every file
SHA256SUMS                            the same checksums, and the manifest's, for ``sha256sum -c``
====================================  ==========================================================

The netlists leave out fill and taps. The commit in the manifest is that of the checkout that
wrote the hand-off, marked ``-modified`` when the checkout had changes.

Notes on the views:

- The kit has no layout of its fakeram macros, so the flow's stream leaves their cells empty.
  ``flow/handoff_gds.py`` fills each with the outline, the pin shapes (on the drawing and pin
  layers of M4) and the pin labels of its LEF, and leaves the obstructions out. For the top it
  first checks that its ``lu_column`` cell holds the shapes of the partition's own stream. The
  top's stream holds the shapes of most kit cells twice, once from the kit and once from the
  partition's stream, which changes no geometry.
- The kit has one set of extraction rules, so the three SPEF files of a level are copies of its
  one extraction.
- Each Liberty view is written by ``write_timing_model`` in a session of its own corner, without
  the driving cell. The writer sets every derate aside, so the views carry neither the 5% OCV
  derate nor the SRAMs' 10%, and the chip's timing must apply its own. Setup and hold are
  scalars at a zero input slew. The top's views take the partitions as their views of the same
  corner.
- The flat netlist is timed with the top's SPEF read first and the partition's SPEF read on each
  ``u_columnN`` with ``read_spef -path``. Reading the top's SPEF later drops the partition side of
  every net that leaves a copy.
- The SDCs take their port budgets from ``at_mean_arrival`` in the sign-off command's
  ``sdc.tcl``, which a reader must source, or restate the budgets against the latencies.

The SRAMs are the kit's fakeram abstracts, with typical views only. Every figure of ours that
rests on them carries a 10% derate and is an estimate, and the Liberty views carry none.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs three checks on ``build/handoff``. Each fails on a missing input, an
unread line or a figure out of tolerance, and ``make check-views-fails`` shows each failing on
broken inputs (``make handoff-fails`` does the same for the hand-off itself).

- ``check-views-lef`` holds each abstract to its GDS and to the routed DEF: the size and outline,
  the pin names, each signal pin's shapes against the DEF's, the GDS's pin layer and the die
  edge, each supply strap within the DEF's and the GDS's, each label within its pin, and every
  metal shape of the whole layout under an obstruction or pin of its layer, with no layer blocked
  that the layout leaves free. It is our own check, because the sign-off command's lef check has
  no ASAP7 deck for drawn layouts and cannot judge a block abstract.
- ``check-views-liberty`` times the arcs below at SS and FF on the hand-off's netlist and SPEF
  of the same corner, each level as its view was written, and compares each figure with its view.
- ``check-views-flat`` runs the flat timing check on the top's and the partition's netlists and
  on ``dabola_lu_flat.v``, and requires every figure and every listed worst endpoint to be equal.

======================================  =====================================================
level                                   arcs, each for a rising and a falling edge
======================================  =====================================================
lu_column                               setup and hold of ``xbar_rsp_in_data[0]`` to ``clk``,
                                        ``clk`` to ``xbar_req_out_data[0]``, ``clk`` to
                                        ``xbar_rsp_out_data[0]`` (a long port wire)
dabola_lu                               setup and hold of ``in_data[0]`` to ``clk``, ``clk`` to
                                        ``out_data[0]``, ``clk`` to ``scan_out[2]`` (through
                                        ``u_column1``)
======================================  =====================================================

The timer takes each figure as ``write_timing_model`` does: a zero arrival and a zero slew at the
input, an output timed from the clock pin, and no port budget, uncertainty or derate. Setup and
hold are then the same calculation on the same netlist, SPEF and libraries as the view's, so
they must agree within 0.01 ps, the rounding of the printed figures. An output's table adds the
external load at the driver, while the timer sees it at the far end of the port wire, whose
resistance R adds at most R times the load (Elmore). At the SDC's 10 fF an output may therefore
differ by 0.01 ps plus R x 10 fF, with R the total resistance of the port's net in the SPEF. The
report also gives, without judging them, each figure with the SDC's derates and the top's
figures timed flat, with every partition copy linked as its netlist.

Clocks
------

``clk`` (900 MHz) and ``ring_clk`` (100 MHz, asynchronous to ``clk``) enter at the west edge on
the strip's centre line. A BUFx24 beside each pin starts an H-tree of our own, which carries the
clock along the strip's centre line to the eight partitions' clock pins, with repeaters every
130 um. The clk H-tree's nets keep one free track from other wires (a spacing rule of 0.096 um
on M6 and M7), since the trunk and the ring clock's tree otherwise run on the next tracks of the
west half and load it with their coupling. The top's own registers hang on two trees per clock, one for the registers and one for
the clock gates, and each tree joins the H-tree through a line of buffers set on global routes
so that its registers' mean arrival is the taps' mean plus the partition's insertion. Both sides
of every strip port then see one clock.

The chip tree must deliver each clock to the pin. The block's insertion from the pin, from the
flat clock budget of run 28's routed layouts (``make check-clock-budget``, SS, late arrival with
the 5% derate):

=========================================  ===========  ===================  =============
segment, at SS                             budget       clk                  ring_clk
=========================================  ===========  ===================  =============
clock pin to each partition pin (taps)     290 ps       304.5 to 311.6 ps    340.0 to 363.9 ps
partition pin to its latest flop           230 ps       244.9 to 245.8 ps    85.7 to 86.9 ps
block pin to a partition's latest flop     600 ps       557.4 ps             450.9 ps
block pin to an SRAM clock pin             600 ps       511.2 to 527.8 ps    --
block pin to the top's latest register     600 ps       621.2 ps             430.6 ps
skew within a partition                    80 ps        44.3 ps              2.9 ps
skew among the top's registers             80 ps        128.3 ps             10.2 ps
=========================================  ===========  ===================  =============

The check's report is the per-tap clock budget: for each partition instance and clock, at SS and
FF, it gives the tap's arrival and the earliest, mean and latest arrival at the instance's flops
and, apart, at its seven SRAM clock pins, and the same for the top's own registers. In run 28
each partition's flops span 200.5 to 245.8 ps after its ``clk`` tap and its SRAM clock pins
206.7 to 216.2 ps, in every instance alike within 1 ps.

The partition's mean insertion is 195.1 ps for ``clk`` and 83.5 ps for ``ring_clk`` (its own
sign-off run). Each tap takes the partition's clock pin, which the partition's abstract and
Liberty views describe. In run 28 the block misses the 600 ps cap by 21.2 ps, at an ingress bus
register of unit 7 behind its bus's clock gate, and the partitions' latest flops stay 42.6 ps
under it. This is an open item.

Power
-----

The supply comes from flip-chip bumps, one per rail every 50 um, VSS offset from VDD by half a
pitch, each taken as a 16 um pad over the M9 straps (``signoff/dabola_lu.bumps.toml``). M9 and
M8 carry a mesh of 2 um straps 1 um apart, a VDD and VSS pair every 6 um. M7 straps (0.544 um, a
pair every 10.8 um) join the partitions' M6 pins. The 3% static drop per rail is shared, 2% at
the top and 1% inside each partition. The top's sign-off run reads 0.50% with every partition
at its full power, and the partition's own run 0.74% on VDD.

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

Full scan with the kit's mux-D flop, whose only output is QN, so every stage inverts. There are
sixteen core chains, ``scan_in[k]`` to ``scan_out[k]``, and one ring chain, ``ring_scan_in`` to
``ring_scan_out``. The scan inputs are on the west edge; ``scan_out[0]`` to ``scan_out[3]`` and
``scan_out[8]`` to ``scan_out[11]`` leave on the west edge and the others on the east edge,
beside the partitions that end their chains. Core chain 2u+h runs through a slab of the strip's
flops and then partition u's chains 2h and 2h+1, about 652 top flops and 3,713 partition flops.
The ring chain runs through the top's ring flops and the eight partitions' ring chains in
order. Each segment is stitched by location after global placement, and its flops are put in
order leaf by leaf once the clock tree is built, so that neighbours in a chain share a clock
leaf. ``scan_en`` high shifts and also opens every clock gate. At the top it reaches its 10,708
loads through a buffer tree, 925 ps inside the shift period's setup bound in flat timing.
``make check-scan`` flushes every chain of the final netlists.
