Runs
====

Every run that decided something, newest last. Placement figures are OpenROAD's at the end of
detailed placement, at SS with 5% OCV derates, 10% on the SRAMs (typical view only) and 35 ps
of setup uncertainty, with estimated wire parasitics and ideal clocks. Cell counts leave out
taps and macros. Hold, overflow and DRC are not reached before clock tree and routing. From run
7 on the clock trees are built: runs 7, 8 and 10 give global-route figures, run 9 the partition's
sign-off figures on its routed layout (func mode), and run 11 the top after its clock tree. Runs
7 to 9 differ in where the SRAM clocks hang, and run 10 repeats run 9 from the tree stage with
the FF hold figure; the flow commit of each is in the record. Run 12 is the partition's second
sign-off run, whose hold figure is the TT miss (SS +6.0 ps, FF +5.0 ps), and run 13 the top on
its wider floorplan, whose sign-off run left out bench, coverage, mutants and drc. Runs 14 and
15 are the third pass, the first layout of RTL ae89df3: the partition's full sign-off run
(hold at TT, +1.7 ps at FF) and the top's run with every check but drc (hold at FF). Runs 16
and 17 are the same RTL built again from synthesis with the ECO stage and the top's split
register tree: the partition's full run (hold at FF) and the top's run without drc, bench,
coverage and mutants (hold at FF). Run 18 is the fifth pass's partition, RTL 3654763 with the fanout limit and
the ECO stage's routed hold buffers, whose full run gives SIGNOFF PASS (hold is the TT figure at
an output port). Run 19 is a trial of the top on the same RTL against the partition's
global-route views, extracted after detailed routing; its ECO route failed and it was not
signed off. Runs 20 to 23 are the sixth pass: run 20 is HEAD's partition of run B6 through its
final stage (the flow's own figures at FF, not signed off), run 21 a trial of the top with the
new egress against that partition's global-route views, through the ECO stage, run 22 the same
top against its final views through its final stage (the flow's figures at FF, not signed off),
and run 23 the partition of run
B7 (RTL 3741184), whose full sign-off run gives SIGNOFF PASS (hold is the FF figure). Runs 24 to 26 are the seventh
pass: run 24 the top against B7's final views, read only to global route, run 25 the partition
built again from the repository (SIGNOFF PASS, the figures of run 23), and run 26 the top against
it through its final stage (the flow's figures at FF, not signed off in full). Runs 27 and 28
are the eighth pass: the partition with its SRAM clock nets named apart from their buffers
(SIGNOFF PASS; setup is the output port budget's figure) and the top against it, whose full
sign-off run passes every group but clocks (hold is the FF figure). Run 29 is the ninth pass's
top, rebuilt from its tree stage on run 28's placement with trees per column of taps, and
signed off in full (hold is the FF figure); the partition of run 27 was signed off again with
the bench of HEAD and gave the same figures. Run 30 is the tenth pass's top, rebuilt from its
tree stage on the same placement with the H-tree tuned on an extraction-calibrated estimate;
``make signoff`` on a clean clone gave SIGNOFF PASS at both levels (hold is the FF figure), and
it is the layout of release 1.0 with the partition of run 27. Run 31 is run 30's top with the
eleventh pass's clock ECO on its routed database; ``make signoff`` on a clean clone gave
SIGNOFF PASS at both levels (hold is the FF figure, at a stream input), and it is the layout of
release 1.0.1. Run 32 is the twelfth pass's partition, RTL 2735c9b with
the boundary hold budgets of review R11, through its final stage (the flow's figures: setup at
SS, hold at FF); it was not signed off. Run 33 is the thirteenth pass's partition, RTL 2735c9b
with run 27's boundary budgets and resistance-aware global routing, through its final stage (the
sign-off's figures: setup at SS, hold at FF), whose full sign-off run gives SIGNOFF PASS. Run 34
is the top against run 33's views, read to global route and not finished. Run 35 is the
fourteenth pass's partition, run 33's inputs built again from synthesis, with run 33's figures
at every stage (the sign-off's figures: setup at SS, hold at FF), signed off again on the bench
vectors of run B8. Run 36 is the fifteenth pass's top against run 35's views, with the clock
ECO aimed at the new partition's mean (the sign-off's figures: setup at SS, hold at FF), whose
full sign-off run gives SIGNOFF PASS; it and run 35 are the layouts of release 1.1. Runs 38 and
39 are the sixteenth pass, on RTL 72b4627 of run B12: run 38 the partition, whose figures are the
flow's at its ECO stage's threshold swaps (setup at SS, hold at FF), and run 39 a trial of the
top through detailed placement against run 38's global-route views. In the seventeenth pass run
38 was built again from synthesis with the same figures at every stage, taken to GDS and signed
off (the sign-off's figures: setup at SS, hold at FF), and run 40 is the top against its final
views, whose figures are the flow's after its ECO stage's threshold swaps, before its hold
buffers (setup at SS, hold at FF).

===  ==========  ========  ==============  ========  ===========  =====  ========  ===  ==========  =======  =====  ========================
run  level       RTL       stage reached   WNS (ps)  TNS (ns)     hold   overflow  DRC  area (um2)  cells    SLVT   record
===  ==========  ========  ==============  ========  ===========  =====  ========  ===  ==========  =======  =====  ========================
1    lu_column   c4a8713   detailed place  -196.8    -165.8       --     --        --   6,449       46,767   0%     trial_placement.rst
2    dabola_lu   c4a8713   detailed place  -384.7    -607.8       --     --        --   6,165       32,763   17.3%  trial_placement.rst
3    lu_column   e0bf028   detailed place  -1.0      -0.003       --     --        --   6,073       43,825   20.7%  trial_placement.rst
4    lu_column   c42936c   detailed place  -1.4      -0.005       --     --        --   6,441       44,853   21.0%  throughput.rst
5    lu_column   9c01227   detailed place  -1.1      -0.006       --     --        --   6,416       44,647   21.1%  final_placement.rst
6    dabola_lu   9c01227   detailed place  6.5       0.0          --     --        --   6,152       32,734   16.9%  final_placement.rst
7    lu_column   c42936c   global route    -41.7     -0.411       10.0   0         --   --          --       --     first_full_pass.rst
8    lu_column   c42936c   global route    -28.9     -0.138       10.0   0         --   --          --       --     first_full_pass.rst
9    lu_column   c42936c   sign-off        -52.0     -0.419       6.0    0         0    7,325       53,300   19.9%  first_full_pass.rst
10   lu_column   c42936c   global route    2.2       0.0          10.0   0         --   --          --       --     first_full_pass.rst
11   dabola_lu   c42936c   clock tree      -19.7     -0.038       7.6    --        --   --          --       --     first_full_pass.rst
12   lu_column   c42936c   sign-off        13.6      0.0          -9.4   0         0    6,920       48,350   21.9%  second_pass.rst
13   dabola_lu   c42936c   sign-off        20.8      0.0          -15.9  0         --   7,048       39,588   18.0%  second_pass.rst
14   lu_column   ae89df3   sign-off        6.2       0.0          -0.8   0         0    6,907       48,254   20.7%  third_pass.rst
15   dabola_lu   ae89df3   sign-off        12.3      0.0          -8.5   0         --   7,165       39,920   18.6%  third_pass.rst
16   lu_column   ae89df3   sign-off        6.6       0.0          7.1    0         0    6,908       48,268   20.7%  fourth_pass.rst
17   dabola_lu   ae89df3   sign-off        29.4      0.0          -13.5  0         --   7,324       40,354   17.8%  fourth_pass.rst
18   lu_column   3654763   sign-off        8.1       0.0          5.2    0         0    7,482       51,777   22.2%  fifth_pass.rst
19   dabola_lu   3654763   detailed route  -6.7      -0.007       -12.6  0         0    --          --       --     fifth_pass.rst
20   lu_column   ec407cf   final           6.7       0.0          9.5    0         0    --          --       --     sixth_pass.rst
21   dabola_lu   c0dc2dc   ECO stage       5.8       0.0          3.4    0         0    --          --       --     sixth_pass.rst
22   dabola_lu   c0dc2dc   final           14.6      0.0          -7.4   0         0    --          --       --     sixth_pass.rst
23   lu_column   3741184   sign-off        2.2       0.0          10.0   0         0    7,970       56,574   20.0%  sixth_pass.rst
24   dabola_lu   3741184   global route    3.2       0.0          -2.1   0         --   --          --       --     seventh_pass.rst
25   lu_column   3741184   sign-off        2.2       0.0          10.0   0         0    7,970       56,574   20.0%  seventh_pass.rst
26   dabola_lu   3741184   final           15.5      0.0          1.1    0         0    8,080       49,297   14.0%  seventh_pass.rst
27   lu_column   3741184   sign-off        7.6       0.0          10.0   0         0    7,970       56,574   20.0%  eighth_pass.rst
28   dabola_lu   3741184   sign-off        15.5      0.0          1.1    0         0    8,080       49,297   14.0%  eighth_pass.rst
29   dabola_lu   3741184   sign-off        11.0      0.0          8.0    0         0    7,780       45,128   15.2%  ninth_pass.rst
30   dabola_lu   3741184   sign-off        25.1      0.0          7.7    0         0    7,723       44,356   15.5%  tenth_pass.rst
31   dabola_lu   3741184   sign-off        33.6      0.0          4.2    0         0    7,722       44,354   15.6%  eleventh_pass.rst
32   lu_column   2735c9b   final           -5.0      -0.008       -2.2   0         0    --          --       --     twelfth_pass.rst
33   lu_column   2735c9b   sign-off        8.8       0.0          12.0   0         0    7,970       --       --     thirteenth_pass.rst
34   dabola_lu   2735c9b   global route    6.2       0.0          10.0   --        --   --          --       --     thirteenth_pass.rst
35   lu_column   2735c9b   sign-off        8.8       0.0          12.0   0         0    7,970       --       --     fourteenth_pass.rst
36   dabola_lu   2735c9b   sign-off        7.2       0.0          7.0    0         0    7,677       43,850   15.8%  fifteenth_pass.rst
38   lu_column   72b4627   sign-off        5.0       0.0          10.5   0         0    8,137       --       --     seventeenth_pass.rst
39   dabola_lu   72b4627   detailed place  1.4       0.0          --     --        --   6,441       35,136   16.7%  sixteenth_pass.rst
40   dabola_lu   72b4627   ECO             23.5      0.0          -6.3   0         0    --          35,176   16.7%  seventeenth_pass.rst
===  ==========  ========  ==============  ========  ===========  =====  ========  ===  ==========  =======  =====  ========================

Bench figures (``signoff run --only bench``, workload run):

===  ========  ============  ===============  =========================
run  RTL       solve cycles  refactor cycles  record
===  ========  ============  ===============  =========================
B1   c4a8713   4,107         9,298            throughput.rst
B2   c42936c   2,499         7,529            throughput.rst
B3   ae89df3   2,435         6,933            throughput.rst
B4   0749acc   1,945         6,933            throughput.rst
B5   0749acc   1,909         6,933            throughput.rst
B6   ec407cf   1,877         6,753            throughput.rst
B7   3741184   1,797         6,753            throughput.rst
B8   2735c9b   1,799         6,925            throughput.rst
B10  3267c1b   1,728         6,624            throughput.rst
B12  72b4627   1,734         6,354            throughput.rst
===  ========  ============  ===============  =========================
