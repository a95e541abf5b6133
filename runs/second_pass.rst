Second pass: scan order by leaf, both levels routed, a wider strip
==================================================================

The RTL is unchanged from the first pass (last RTL commit c42936c). The partition was built
again from synthesis, because the shift SDC had changed, with the flow changes below, routed and
run through ``signoff run`` in full. The top was placed again against the new partition views
on a wider floorplan. Figures are OpenROAD's at SS with 5% OCV, estimated wires up to global
route and extracted ones after it, unless a line names the sign-off run.

Scan order by clock leaf
------------------------

On the first pass the chains were stitched by location before the clock tree existed, so most
neighbours in a chain sat on different leaves, and the shift paths between them needed hold
buffers wherever two branches differed. Of the hold buffers that the tree stage added, 4,642 of
5,896 in the partition and 10,397 of 11,191 at the top drove scan inputs.

The chains are still stitched by location after global placement, which keeps every segment's
flops and ends. Once the tree is built, ``flow/scan_restitch.tcl`` walks each segment back from
its sink and puts its flops in order leaf by leaf (leaves in nearest-neighbour order from the
segment's source, flops in each leaf the same way), and removes repair buffers left with no
load. No segment ends on a synchronizer's first stage.

==================================  ==============  ==============  ==============
                                    leaf changes    hold buffers    hold buffers
                                    in a chain      before          after
==================================  ==============  ==============  ==============
partition, core chains              705 to 1,431    5,896           1,996
partition, ring chain               36              (with above)    (with above)
top, 16 core segments               390 to 638      11,188          2,251 (trial)
==================================  ==============  ==============  ==============

After reordering, a core chain changes leaf 145 to 226 times in the partition and 67 to 137
times at the top.

Partition
---------

Changes, each from a miss of the first pass:

- Clock port buffers. Each clock port now drives one BUFx16f beside its pin. The clk pin took
  17 fF before, with the wire to the tree's root on the port net, and its port driver took 50 ps
  at SS. The partition's Liberty view now gives the pin 2.4 fF.
- SRAM clock buffers on the grid. Each SRAM's BUFx24 is centred on a VDD strap on M5 outside
  the macro's halo, and a second buffer on a strap goes two rows further on. The scatter
  buffer's two buffers, side by side between straps, had dropped 1.33% of VDD.
- The scan enable gets its port buffer (``insert_buffer``) ahead of its tree, since
  ``buffer_ports`` skips it while it is a constant.
- Electrical repair keeps 20% of the slew and capacitance limits in hand. The 95 slew misses of
  the first pass were all on one walker net of 98 loads.
- Hold is repaired with the FF boundary figure (40 ps), as set after the first pass.

===========================  ==============  ==============
stage                        setup WNS (ps)  hold WNS (ps)
===========================  ==============  ==============
tree                         +10.5           +7.7
global route                 -3.6            +7.0
final, extracted             +13.6           --
===========================  ==============  ==============

Detailed routing took 100 minutes on 8 threads (other runs shared the machine) and ended with
no violation. The final stage's hold figure reads the SS boundary figure at FF and is not a
sign-off figure.

``signoff run signoff/lu_column.toml`` in full (46 minutes), run again once the pending list
had lost the rows that now pass, gives SIGNOFF OPEN: 26 checks pass, among them drc, lvs,
equiv, rtl, gatesim, mutants, coverage, power, ir, clocks, sdc and electrical, and slack and
record are open. The rtl check passes with ``[[retimed]]`` entries for the registers that
synthesis recodes, merges or ties off, and 1,819 of its 23,016 compare points rest on random
cycles. Its figures:

===========================  ==========  =========
figure                       value       limit
===========================  ==========  =========
setup, func, SS              +13.6 ps    0
setup, func, TT              +60.8 ps    0
setup, func, FF              +79.9 ps    0
hold, func, SS               +6.0 ps     0
hold, func, TT               -9.4 ps     0
hold, func, FF               +5.0 ps     0
clock arrival, mean at SS    212.4 ps    230 ps
clock skew                   48.3 ps     80 ps
IR drop, VDD                 0.73%       1%
power                        42.6 mW     --
placed cells                 48,350      --
utilization                  58.8%       --
===========================  ==========  =========

On the final database, 2,268 hold buffers take 2.49% of the cell area (6.98% on the first pass)
and 21.9% of the cells are SLVT.

The only miss is hold at TT: 39 output ports by up to 9.4 ps and five ring inputs by up to
5.0 ps, in both modes. The SDC takes the SS boundary figure (75 ps) at TT as well, while the
flow repairs hold at FF only, with 40 ps. A TT figure derived like the other two, or hold repair
at TT too, is the next step. ``make check-scan LEVEL=lu_column`` flushes all five chains of the
final netlist.

Top
---

The first global route of the top had not finished in 70 minutes. Two causes were found from
its congestion report, with the NDR taken off the clock nets and three iterations:

- Capacity 0 at the east end. The east partitions stood 0.9 um from the die edge, and every
  ring net (``ring_data``, ``ring_valid``, ``ring_scan``) that leaves their east short edges
  overflowed there: 1,919 in total. The end partitions now keep 6 um to both edges.
- The strip's middle. With the ends free, 707 overflow remained, all in the middle 50 um of the
  strip, on M4 and M6 (horizontal), where the crossbar, the update buses from the west end and
  the voltage buses to the east end all cross. A placement density of 0.40 instead of 0.68
  spread the cells but raised the overflow to 1,034, and was dropped. The strip is now 52 um
  instead of 40 um, which gives the middle 30% more horizontal tracks. The die is 809 x 245 um.

H-tree trials. With the old partition views, a node driving four partition pins directly
instead of two levels of nodes made the taps 55 ps later (428 ps), because each clk pin took
17 fF. With the new views (2.4 fF a pin) both topologies gave taps of 364 to 366 ps, so the
binary tree stays. The taps are now 366.2 to 368.2 ps for clk and 368.2 to 369.7 ps for
ring_clk, at the tree stage.

Global routing then met a third cause. The builder gives the root nets of the register trees a
double-spacing rule, and at the top there are 1,431 clock nets, 128 of them behind the response
slots' clock gates in the strip's middle. Global routing dropped the rule net by net, five
iterations each: 17 nets in its first pass, and then again after repair, where it had not
finished after 30 minutes. With the top's trees built without the rule (``-apply_ndr none``),
global routing and its repair took 8.6 minutes on 10 threads, with no overflow and no antenna
violation.

===========================  ==============  ==============
top stage                    setup WNS (ps)  hold WNS (ps)
===========================  ==============  ==============
tree (4,167 hold buffers)    -12.2           +7.7
global route, before repair  -46.4           -15.4
global route                 -13.8           +10.0
===========================  ==============  ==============

The one failing endpoint at global route is ``scan_out[8]``, which the func mode gives 40% of
the period: the last flop of unit 4's chain 1 is at the west end, and the port on the east edge.

Top routing and sign-off
------------------------

Detailed routing took 24 minutes on 10 threads and ended with no violation. The final stage
read +20.8 ps of setup. ``make handoff`` then wrote the top's abstract and one Liberty view for each corner, each in a
session of its own, and gathered them with both levels' GDS, netlists, SPEF, partition views
and both modes' SDCs in ``build/handoff``.

``signoff run signoff/dabola_lu.toml`` was run on the routed top with every check but bench,
coverage and mutants (which the RTL of the next commit passes, and which passed on this RTL in
the first pass) and drc. A drc run of its own, at two jobs, had judged 16 of its 405 windows
after 20 minutes and was stopped, so the top's GDS has no DRC result yet. The run passed 20 checks, among them equiv, rtl, gatesim,
lvs, crossings, structure, routing, grid, clocks, sdc and power (349.6 mW), and failed:

- slack: setup passes at every corner (+20.8 ps at SS); hold misses by 7.7 ps at SS, 11.1 ps at
  TT and 15.9 ps at FF (18 endpoints) on paths from input ports (``scan_in[0]``, ``in_data``,
  ``ring_in_data``) to their first registers.
- electrical: the ring register tree's root stands at the H-tree's root and drives its branches
  at the strip's west end over about 320 um without a repeater (615 ps slew at SS).
- ir: 8.57% on VDD and 10.67% on VSS against 2%, with the partitions' full power at their M6
  pins. The grid between the M9 bumps and the partitions is not sized for it.
- levels is open while the partition's run is, and record has no row for the top.

The project's own checks on both routed netlists:

===============================  =================================================================
check                            result
===============================  =================================================================
scan shift simulation            17 top chains and 5 partition chains flushed
hold buffers, SLVT               2.62% of cell area, 21.50% of cells (partition 2.37% and 21.86%,
                                 top 4.58% and 18.04%)
flat timing                      func SS setup -12.3 ps (2 endpoints), hold -16.8 ps at SS and
                                 -65.8 ps at FF at input ports; shift SS setup -557.5 ps on
                                 ``scan_en`` to the partitions' scan enables
clock budget, flat, SS late      insertion 701.4 ps against 600 ps; taps 406.4 to 432.7 ps against
                                 290 ps; partition tree 245.6 ps against 230 ps; skew 52.4 ps in
                                 a partition, 92.7 ps among the top's registers, 102.5 ps across
===============================  =================================================================

The clock is the largest miss. The routed taps are 20 to 45 ps later than the tree stage's
estimate with its 5% derate, and the trunk of about 400 um from the west pin to the strip's
middle took 225 ps of the taps' 366 ps at the tree stage (port driver and four repeaters). The
flat hold misses at FF come from the top's ring registers, which sit 26 to 47 ps after the mean
of all ring registers that the flat run times the ring ports from, and the shift miss from the
scan enable's buffer tree across both levels.
