Seventeenth pass: the partition of RTL 72b4627 to GDS and sign-off (run 38), and its top (run 40)
=================================================================================================

Run 38 is the partition of RTL 72b4627 (``runs/sixteenth_pass.rst``). The build machine was
replaced after the sixteenth pass and its build folder was lost, so run 38 was built again from
synthesis, on eight threads, from the same inputs. Every stage that the sixteenth pass reached
gave the same figures, so the layout is the same one. Run 40 is the top of the same RTL against
run 38's final views. Between the two passes only comments of the RTL changed (review T10), and
the synthesized netlists of both levels are byte-identical, so neither layout is affected.

Partition stages
----------------

Figures are the flow's own, setup at SS and hold at FF:

==========================================  ====================  ====================
stage                                       run 38, first build   run 38, this build
==========================================  ====================  ====================
clock tree, after repair                    +10.9 / +12.6         +10.9 / +12.6
global route, after repair                  +6.2 / +15.0          +6.2 / +15.0
detailed route                              0 violations          0 violations
ECO threshold swaps (13 cells)              +5.0 / +8.3           +5.0 / +8.3
ECO hold round 1 (one BUFx2), routed        --                    +5.0 / +10.4
final                                       --                    +5.0 / +10.5
==========================================  ====================  ====================

On this build the machine was free of other layouts, and the detailed route took 4,646 s
(20.9 GB peak) against 11,037 s when it shared the cores. Hold after the swaps was 8.3 ps, short
of the ECO stage's 10 ps margin, so the stage placed one hold buffer and routed its two nets.
That route took 7,418 s in three attempts. Each attempt reloads the routed database in a process
of its own and starts with about 690 spacing violations on M1 and M2, which the router's first
four iterations do not clear:

.. code-block:: text

   ECO route: attempt 1 stopped on u_writeback/g_slot\[2\].fields\[7\]$_DFF_P_/SI
   ECO route: attempt 2 stopped on u_walker/bodies\[3\]$_DFF_P_/SE
   ECO route: attempt 3 routed, 2 pins taken up again
   ECO route: 0 violations left
   done after round 1 of 1: hold WNS 10.4 ps, margin 10 ps

The first two attempts stopped on scan pins without an access point (DRT-1231) in their fourth
iteration, after about 37 minutes each. The third passed that iteration, the next one brought
the violations from 686 to 10 and the one after to 2, and the route ended clean. The placed
database holds access points for 94% of the signal pins of its first 3,000 instances and none
for the new buffer, so routing with ``-no_pin_access`` would leave the new cell without access.
Routing every signal net again from its guides when an attempt stops would take about as long
as the detailed route stage and could move slack by several picoseconds. Neither was tried.

The clock insertion that the top's tree reads from the final GDS is 207.4 ps (clk) and 79.4 ps
(ring_clk). Stage times: synthesis 106 s, global place 504 s, detailed place 109 s, clock
tree 181 s, global route 658 s, ECO swaps 120 s, final 133 s.

.. image:: lu_column_routed_run38.png

Partition sign-off
------------------

The sign-off run on a clean clone of commit 93cfa55, with the build folder of run 38, passed every
check but ``record``, whose figures in ``runs/signoff.csv`` were still release 1.1's:

.. code-block:: text

   fail bench_refactor_cycles: 6354, recorded as 6925 (within 138)
   fail bench_solve_cycles: 1734, recorded as 1799 (within 36)
   fail cell_area_um2: 8137.3, recorded as 7970.4 (within 159)
   fail timed_endpoints: 44811, recorded as 43645 (within 873)
   SIGNOFF FAIL lu_column (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

These are the new RTL's figures, so the run was made again with ``--record``, which renews the
partition's rows of ``runs/signoff.csv``, and gave the same figures:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lu_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ====================  ====================
figure                                      run 35 (release 1.1)  run 38
==========================================  ====================  ====================
setup at SS                                 +8.8 ps               +5.0 ps
hold at FF, TT, SS                          +12.0, +19.9, +30.3   +10.5, +15.2, +25.0
port skew at the boundary, clk at SS        16.0 ps               22.7 ps
clock slew at TT                            --                    30.3 ps
static IR drop, worst rail                  0.58%                 0.58%
power, workload run at TT                   43.8 mW               44.1 mW
cell area without the SRAMs                 7,970.4 um2           8,137.3 um2
mutants, all and control                    93.3%, 95%            93.3%, 95%
DRC                                         0 on 40 windows       0 on 40 windows
==========================================  ====================  ====================

The worst setup path runs from ``u_update_receiver/read_ptr[1]`` to the write data of factor
bank 0, and the worst hold path at FF from the reciprocal unit into a write-back slot's scan
input. The mutant run's survivors are 12, 19 and 102, as on this RTL's bench before.

Top (run 40)
------------

The top was built on eight threads against run 38's final views, from the flow of runs 36 and
39 with no change. The flow's own figures, setup at SS and hold at FF:

==========================================  ==============  ==============
stage                                       run 39 (trial)  run 40
==========================================  ==============  ==============
cells after placement                       35,136          35,176
detailed place                              +1.4 / --       +0.2 / --
clock tree, after repair                    --              +2.8 / +5.1
global route, after repair (no overflow)    --              +8.0 / +10.1
detailed route                              --              0 violations
ECO threshold swaps (96 cells)              --              +23.5 / -6.3
==========================================  ==============  ==============

Placement has 16.7% SLVT cells. Stage times: global place 411 s, detailed place 278 s, clock
tree 293 s, global route 343 s, detailed route 1,836 s. The ECO stage swapped 96 cells, 13 of
them for setup and 69 to RVT for hold, which left hold 6.3 ps short at FF, so its first hold
round placed 69 buffers. Their route was running when this record was written.

Not run
-------

- The end of the top's ECO stage, ``make partition-mean`` on it and the clock ECO aimed at run 38's mean,
  the final stage and the top's sign-off run.
- ``make signoff`` on a clean clone, the own checks on the two layouts and the hand-off views.
- Flat timing of the two levels, which judges the partition's hold of +10.5 ps at FF inside the
  block.
