Sixth pass: run B7 meets the solve target, the egress's port paths, and the ECO route
=======================================================================================

This pass routed HEAD's partition of run B6 (RTL ec407cf), laid out a trial and a full build of
the top, changed the egress for its port paths, and brought the solve to 1,797 cycles (run B7,
RTL 3741184). The partition of run B7 was then built from synthesis. Figures are OpenROAD's at
SS with 5% OCV, estimated wires up to global route and extracted ones after it, unless a line
names the sign-off run.

Egress port paths
-----------------

A top trial of HEAD (against the global-route views of B6's partition) missed setup at placement
by 99.9 ps from the core reset register to ``out_valid``: the register stands beside the west
reset pin and gated the output port on the east edge. At global route ``out_ready`` into the
egress's frame control (``send_index``, ``sending``, ``out_data``) missed by 132 ps before
repair, because the port's half-cycle input budget ran on into ten levels of logic. Commit
c0dc2dc changed the egress:

- it registers the core reset once more and uses that register for its own state,
  ``out_valid`` and ``skip_ready``, so it enters and leaves reset in the same cycle as the
  units;
- a skid register behind the output register takes a word that the port does not accept, so
  ``out_ready`` drives one flag and the output register never waits on it.

Placed again, the top's worst path is +38.5 ps (a scan input into the egress), the reset
register's path to ``out_valid`` +98.5 ps, and no ``out_ready`` path is among the five worst.
A review of the change (V7) found that the top bench compared only the words taken; the bench
now checks the output port in every cycle, and run ``output_skid`` fills and drains the skid
register for a whole frame and resets the core with a word in it.

Solve
-----

Run B7 (``runs/throughput.rst``) takes the workload's solve from 1,877 to 1,797 cycles against
1,800, with the refactorization unchanged at 6,753. A review (V8 to V10) added the partition
bench run ``pair_rows``, which kills the two survivors in the new logic; one fault in the pair
fill's skip is seen by no run (V10, open). Mutants and coverage pass at both levels:

=============  ==============  ================  ==============  ==================
level          lines covered   branches covered  mutants caught  control mutants
=============  ==============  ================  ==============  ==================
``lu_column``  99.4%           98.3%             28 of 30        19 of 20
``dabola_lu``  99.3%           98.1%             26 of 30        15 of 20
=============  ==============  ================  ==============  ==================

The partition's figures are from its mutant and coverage run after ``pair_rows`` was added
(its own bench alone covers 99.2% of lines and 97.8% of branches, and catches 27 of 30 and 17
of 20 mutants),
the top's from runs on the RTL of c0dc2dc with the bench of V7; B7 does not change the top's
RTL, but the top's mutant draw and coverage were not rerun on it. The top's survivors are
those of the CI run of commit 5abbd6f.

Partition of run B6, routed
---------------------------

========================================  ==============
stage                                     setup / hold
========================================  ==============
placement                                 -2.2 ps
tree, after repair                        +6.8 / +4.6 ps
global route, after repair                +2.5 / +9.9 ps
detailed route, extracted                 +5.0 / +5.5 ps
ECO stage, 16 RVT swaps                   +5.0 / +7.9 ps
final (20 hold buffers, routed again)     +6.7 / +9.5 ps
========================================  ==============

This is run 20. Detailed routing took 69 minutes on 8 threads (19.8 GB). Routed hold again came
out 4.4 ps under the global-route figure, as in run 18 (4.9 ps), so the ECO stage added 20 hold
buffers. Its route stopped on DRT-1231 at two scan-enable pins of the walker
(``entry_value[15]`` and ``ask_addr[4]`` SE), 61 and 38 um from the nearest new buffer, and the
retry in the same session routed every net again: the stage took 90 minutes and 28.3 GB. The
clock insertion of this partition is 209.2 ps (197.7 ps in run 18). It was not signed off, since
run B7 replaces its RTL.

Flow changes
------------

- ECO hold by threshold voltage (33ef6be). On routed parasitics, cells on paths short of the
  hold margin are swapped to their RVT twins where their output keeps 30 ps of setup slack. It
  took B6's partition from +5.5 to +7.9 ps with 16 swaps; on the top's trials it gained 3 ps at
  most, since most cells on those paths were RVT already.
- The top buffers its remaining hold misses to 3 ps (``ECO_HOLD_MARGIN``), and its tree stage
  repairs the head registers of the crossbar stations and the input buffer with 40 ps of hold
  uncertainty (33ef6be). A top trial had 174 of its 196 routed hold misses there.
- The partition repairs hold to 15 ps before routing, and the ECO stage to 10 ps after it
  (9059003).
- The ECO route runs each attempt in a process of its own from the placed database (3e09058,
  1914e4c). On a copy of B6's partition the first attempt stopped on the same two pins, and the
  second had 300 violations at 30% of its first pass where the in-session retry had 4,268. That
  run was stopped to free memory. On the top of run 22 a second attempt took up only the ECO's
  nets and ended with no violation (below).

Top trial
---------

The top of HEAD (egress of c0dc2dc) against B6's partition views from global route, in a folder
of its own (run 21):

========================================  ==============
stage                                     setup / hold
========================================  ==============
placement                                 +38.5 ps
tree, after repair                        +13.3 / +7.8 ps
global route, after repair                +5.6 / +9.9 ps
detailed route, extracted                 -14.9 / -12.4 ps
ECO stage (45 SLVT, 105 RVT swaps)        +5.8 / -12.4 ps
27 hold buffers, routed again             +5.8 / +3.4 ps
========================================  ==============

The tree stage added 8,278 hold buffers, 3,765 more than the fifth pass's trial, which had no
extra hold uncertainty on the head registers. The routed hold misses are now few: 27 buffers
took them to +3.4 ps at FF, with no endpoint under 3 ps, and the ECO route (27 minutes, 11.1 GB)
ended with no violation and no DRT-1231. The setup miss after routing was scan_out[3] from
``u_column1``, which the SLVT swaps on its port buffers closed.

Partition of run B7
-------------------

The partition of RTL 3741184 was built from synthesis with the flow of 9059003 (the ECO stage
of 1914e4c ran on it, with nothing to route):

========================================  ==============
stage                                     setup / hold
========================================  ==============
placement                                 -1.1 ps
tree, after repair                        +5.5 / +12.2 ps
global route, after repair                +5.0 / +13.4 ps
detailed route, extracted                 -2.2 / +10.0 ps
ECO stage (28 SLVT swaps, no buffer)      +5.0 / +10.0 ps
final                                     +5.1 / +10.0 ps
========================================  ==============

With the 15 ps margin the tree stage added 4,913 hold buffers (2,119 in B6's partition at 10 ps)
and global route 241, and routed hold came out at the ECO stage's 10 ps, so the ECO stage added
no buffer and routed nothing. Before repair at global route, a select of the walker's ``op_b``
multiplexer, split into nets of 59 and 64 loads, read -343 ps (slew 254 ps); repair took it to
+5.0 ps. Detailed routing took 76 minutes on 8 threads (20.8 GB). The worst path into the
remote-read queue (review finding V6) keeps +18.9 ps on the final database.

``signoff run signoff/lu_column.toml`` in full: 27 checks pass, and ``record`` failed, since
runs/signoff.csv still held run 18's figures (the solve, refactorization, areas, power, cell and
endpoint counts and wire length all moved with the RTL). The run was repeated in full with
``--record``, which wrote those figures: **SIGNOFF PASS**, 27 checks pass, with the same figures
as the first run (run 23). ``make check-scan LEVEL=lu_column`` flushes all five chains of the
final netlist.

=====================================  ==============  ==============
figure                                 run 18          run 23
=====================================  ==============  ==============
setup at SS                            +8.1 ps         +2.2 ps
hold at FF / TT                        +5.7 / +5.2 ps  +10.0 / +16.8 ps
clock mean insertion                   197.7 ps        209.1 ps
clock skew / port registers            -- / 14.2 ps    43.6 / 23.4 ps
clock slew at TT                       36.8 ps         32.7 ps
IR drop                                0.62%           0.61%
power                                  43.0 mW         43.9 mW
cells placed / cell area               51,777 / 7,482  56,574 / 7,970 um2
die                                    193.3 x 96.7    195.5 x 97.7 um
mutants (all / control)                27/30, 19/20    28/30, 19/20
coverage (lines / branches)            99.4 / 98.2%    99.4 / 98.3%
=====================================  ==============  ==============

Setup at SS is +2.2 ps in sign-off where the flow read +5.1 ps on its own extraction. The die
grew with the cells, since the floorplan is sized from the synthesized area: 61.2% of the core
is taken. The partition has 5,154 hold buffers from the tree stage and global route, against
2,329 in B6's partition (with its 20 from the ECO stage). The census of the own check's script
(``tests/physical/shares.tcl``) on the final database gives 375.7 um2 of hold buffers, 4.7% of
the cell area against 10%, and 11,300 SLVT cells, 20.0% against 32%. The own checks as a whole
need the top's final database of the same RTL and were not run.

Top against the final views of B6's partition
---------------------------------------------

The same top was then built from synthesis against the final views of B6's partition (run 22,
clock insertion 209.2 ps):

========================================  ==============
stage                                     setup / hold
========================================  ==============
placement                                 +39.0 ps
tree, after repair                        -4.6 / +0.9 ps
global route, after repair                +5.6 / +9.4 ps
detailed route, extracted                 +10.6 / -13.1 ps
ECO stage (6 slew and 21 RVT swaps)       +10.6 / -13.1 ps
final (38 hold buffers, routed again)     +14.6 / -7.4 ps
========================================  ==============

The tree stage added 8,521 hold buffers and global route 338. The H-tree's taps sit at 343.6 to
346.7 ps on the tree stage's estimate, and the registers' mean at 548.3 ps. Detailed routing
took 54 minutes on 4 threads (12.4 GB). The hold misses after routing are again in the
crossbar's response stations, now on the select registers and between slots, which the head
registers' uncertainty does not cover. The ECO stage added 38 hold buffers. Its first route
attempt stopped in its third pass on DRT-1231 at a scan-enable pin in a response station
(``g_response_ingress[5]`` slot 8, SE). The second attempt, from the placed database with that
net's wires taken up, ended its first pass with 93 violations, where a route of every net starts
near 20,000, and its fifth with none: the first finished retry of the new ECO route. The route
took 54 minutes on 4 threads in all (each pass over the top takes about 8 minutes). The stage's
own script then stopped on the top-level ``return`` fixed in 1914e4c, after the routed database
was written, and the final stage was run on that database. Its report reads +14.6 ps setup and
-7.4 ps hold at FF: after the ECO route three endpoints miss hold, a station's head register
into its first slot (-7.4 ps) and two of the egress's arrival registers into its word buffer
(-1.4 and -0.8 ps). The top of run 22 was not signed off.
