Hand-off views of run 29
========================

We wrote the hand-off and ran the view checks on a copy of the build folder of run 29, which
holds the top of run 29 and the partition of run 27 (``runs/ninth_pass.rst``). No layout stage
was run again: every stage hash of the copy matched, and only the view stages, the hand-off and
the checks ran, on three threads. The hand-off holds 23 files of 882.7 MB with their manifest.
Its last writing, with ``HANDOFF_RUN="29 (top), 27 (partition); build copy"`` on a clean
checkout of the committed scripts, gave the same bytes as the files that were checked.

The top's TT view
-----------------

The top's TT Liberty view of run 29 had 258 timing arcs where the SS and FF views have 284, and
gave the cell an area of 7,777.3 um2 against 98,535.0 um2. The top's ``config.mk`` names the
partition's SS and FF views only, since the layout stages read no other, so the TT session of
``write_views.tcl`` loaded no partition view and timed every partition as a black box. Every arc
through a partition was missing: the 26 arcs of ``scan_out``, ``ring_out_data``,
``ring_out_valid`` and ``ring_scan_out``.

Editing ``config.mk`` would rebuild every stage of the top, so ``flow/flow.mk`` now gives the
partition's TT view to that session alone, and the top's view hash includes the partition's
views.

==============================  ===============  ===============
top's TT view                   before           after
==============================  ===============  ===============
timing arcs                     258              284
cell area                       7,777.3 um2      98,535.0 um2
SS and FF views                 --               byte for byte as before
==============================  ===============  ===============

The SRAM abstracts in the GDS
-----------------------------

The integration note said that the top's GDS holds the SRAM abstracts. Read with KLayout, run
29's ``6_final.gds`` holds the eight partitions as one ``lu_column`` cell with 595,016 shapes
of its own and 220 child cells, but its three fakeram cells are empty: the kit has no layout of
them and the stream allows empty ``fake.*`` cells. ``flow/handoff_gds.py`` now fills each from
its LEF (640, 529 and 809 shapes for ``fakeram_256x64``, ``fakeram7_128x64`` and
``fakeregfile_128x64``: outline, pins on M4 drawing and pin layers, labels) and fails if any cell
stays empty.

The script also compares the top's ``lu_column`` cell with the partition's own stream. KLayout's
``LayoutDiff`` found them different. 212 of the 220 cells below ``lu_column`` in the top's stream
hold every shape twice, once from the kit's library and once from the partition's stream, and
the partition's own stream has 37 cells with some shape twice. Compared as sets of shapes, every
cell is equal, so the script compares sets.

The abstracts
-------------

``signoff help drawn`` limits the lef check to the kinds cells and analog on sky130 and IHP. A
configuration of kind analog with the partition as its cell, run with ``--only lef`` into its
own folder, gave::

    ERROR lef          0 of 1 items passed, 0 s
            error run: asap7 has no deck for drawn layouts

Kind cells gave the same. The own check ``check-views-lef`` stands in, and both abstracts pass it:

===================  ====================================  ====================================
item                 lu_column                             dabola_lu
===================  ====================================  ====================================
size                 195.48 x 97.74 um in LEF, DEF, GDS    831.06 x 249.48 um in LEF, DEF, GDS
pins                 351 (349 signal, M4 and M5; M6        191 (189 signal on M4; M9 supply)
                     supply)
pin shapes, labels   all agree with DEF and GDS            all agree with DEF and GDS
layers               M1 to M6 drawn and covered            M1 to M9 drawn and covered
===================  ====================================  ====================================

The Liberty views
-----------------

``check-views-liberty`` passes every arc, 16 at each corner. The largest differences against the
tolerance of the note (0.01 ps, and R x 10 fF for an output):

====================================  ======  ==========  ==========  ==========
arc                                   corner  diff (ps)   bound (ps)  flat (ps)
====================================  ======  ==========  ==========  ==========
lu_column setup and hold, 8 figures   SS, FF  0.001       0.01        --
lu_column clk to xbar_req_out_data    SS      -0.351      0.81        --
lu_column clk to xbar_rsp_out_data    SS      -1.670      4.44        --
dabola_lu setup and hold, 8 figures   SS, FF  0.001       0.01        -0.563
dabola_lu clk to out_data[0]          FF      -0.543      0.70        -0.517
dabola_lu clk to scan_out[2]          FF      -1.220      1.54        -5.687
dabola_lu clk to scan_out[2]          SS      -1.118      1.54        -7.265
====================================  ======  ==========  ==========  ==========

The 'flat' column is the view against the top timed flat. It is reported, not judged. The
top's view gives ``clk`` to ``scan_out[2]`` 6.9 to 7.3 ps earlier than the flat design at SS
(5.6 to 5.7 ps at FF), and the setup of ``in_data[0]`` 0.56 ps smaller. On ``scan_out[2]`` the
partition's view drives the top's net from ``u_column1`` (17.9 fF, 1,747 ohm in the SPEF) from its
pin, where the flat design drives it from a BUFx2 behind the partition's 85 ohm port wire. We did
not take the difference further apart. The figures with the SDC's derates differ from the
others by 5% of each path's delay (outputs 5% later, the partition's setup at SS 22.8 ps larger),
which shows that the views carry no derate.

The flat netlist
----------------

``check-views-flat`` ran the flat timing check on the two netlists and on ``dabola_lu_flat.v``.
All eight rows are equal, as are the 112 lines of the worst endpoint lists:

=====  ======  =====  ========  ========
mode   corner  check  two       one
=====  ======  =====  ========  ========
func   slow    setup  9.2       9.2
func   slow    hold   23.7      23.7
func   fast    setup  211.4     211.4
func   fast    hold   8.0       8.0
shift  slow    setup  939.9     939.9
shift  slow    hold   23.7      23.7
shift  fast    setup  1,022.4   1,022.4
shift  fast    hold   8.0       8.0
=====  ======  =====  ========  ========

Failing cases
-------------

``handoff-fails``, ``check-views-lef-fails``, ``check-views-liberty-fails`` and
``check-views-flat-fails`` each passed: an empty FF Liberty view and a missing run label stop the
hand-off before it writes a file, and each view check fails on a missing input, a garbled line
and a wrong figure (a moved pin and a short obstruction, the SS view given as FF, and a flat
netlist whose LVT scan flops are all RVT).

Not checked
-----------

- The TT views are not compared with the timer, only written.
- The hand-off GDS went through no DRC or LVS run. The sign-off runs judged ``6_final.gds``,
  which differs only in the empty fakeram cells, and the abstracts in them have no obstructions.
- The SPEF files of each corner are copies of one extraction.
- The SDCs need ``at_mean_arrival`` from the sign-off command's SDC helpers.
- The per-tap clock budget is not part of the hand-off folder. It stays the report of
  ``make check-clock-budget``.

Release layouts (run 30)
------------------------

``make handoff HANDOFF_RUN="run 30 (top), run 27 (partition)"`` and ``make check-views`` ran again
on the release layouts, the top of run 30 and the partition of run 27, with every view written
again from them:

.. code-block:: text

   PASS lef_views: size, pins and layers of every abstract agree with its GDS and DEF, see build/checks/lef_views.rpt
   PASS liberty_views: every arc within its tolerance, see build/checks/liberty_views.rpt
   PASS flat_netlist_views: the flat netlist gives the figures of the two netlists, see build/checks/flat_netlist_views.rpt

The partition's arcs read as before. At the top, clk to ``scan_out[2]`` at SS is 1,025.8 ps in
the view against 1,026.6 ps from the timer (bound 1.43 ps) and 1,032.4 ps flat, and clk to
``out_data[0]`` 748.7 ps against 749.0 ps (bound 0.70 ps). The flat netlist gives func setup
+9.2 ps and hold +18.8 ps at SS, shift setup +941.4 ps, as the two netlists do, with the 112
lines of the worst endpoint lists equal. That manifest was written from a working tree with
uncommitted changes, so its commit is marked ``-modified``.
