Fourteenth pass: the partition of RTL 2735c9b built again, and signed off on the new vectors (run 35)
======================================================================================================

Run 35 is the partition built again from synthesis on eight threads, from the inputs of run 33
(``runs/thirteenth_pass.rst``): RTL 2735c9b, the same constraints and the same flow. The build
folder of run 33 was not kept. Since run 33's sign-off the host's unit mapping has changed (run
B8 in ``runs/throughput.rst``), and with it the bench's workload vectors, which every sign-off
run reads. No input of the layout changed.

Stages
------

Run 35 gave run 33's figures at every stage (the flow's own, setup at SS and hold at FF):

==========================================  ==============  ==============
stage                                       run 33          run 35
==========================================  ==============  ==============
global route, after repair                  +4.6 / +15.0    +4.6 / +15.0
detailed route                              0 violations    0 violations
ECO threshold swaps (24 cells)              -0.6 / +10.2    -0.6 / +10.2
ECO setup repair, before its route          +0.3 / +10.2    +0.3 / +10.2
ECO, routed and extracted                   +4.2 / +10.3    +4.2 / +10.3
final                                       +8.8 / +12.0    +8.8 / +12.0
==========================================  ==============  ==============

The ECO's setup repair sized the same AND2 up (``u_factor_store/_3420_``, to AND2x4 in SLVT),
and the partition's insertion file gives run 33's midway means, 203.8 ps (clk) and 82.8 ps
(ring_clk). The views of the three corners were written, each in a session of its own.

ECO route
---------

The stage's route of the three nets of the resized AND2 runs in a process of its own from the
placed database. Its first two attempts stopped on the pins that run 33's first two attempts
stopped on, the second after the same violation counts (724 and 675 after its first two
iterations):

=======  ===============================================================  ==========
attempt  stopped on                                                       wall time
=======  ===============================================================  ==========
1        ``u_update_receiver/g_slot[2].addr[7]$_DFF_P_/SE``               23 min
2        ``u_walker/g_entry_slot[3].word[48]$_DFF_P_/SE``                 73 min
=======  ===============================================================  ==========

The stage was then stopped, and ``flow/eco_route.tcl`` now takes ``ECO_ROUTE_PINS``: pins that
an earlier run's failed attempts on the same placed database named, whose nets lose their
wires before the first attempt. The stage ran again (its ECO placement gave the same swaps and
the same AND2) with the three pins of run 33's first three attempts, which is the start of run
33's fourth and last attempt:

.. code-block:: text

   ECO_ROUTE_PINS='u_update_receiver/g_slot\[2\].addr\[7\]$_DFF_P_/SE
     u_walker/g_entry_slot\[3\].word\[48\]$_DFF_P_/SE
     u_walker/g_entry_slot\[14\].word\[21\]$_DFF_P_/SE' make views-lu_column FLOW_THREADS=8

It routed on its first attempt in 108 minutes, with run 33's last attempt's violations after
each iteration (740, 679, 671, 11, 4, 4, 0). A clean build without ``ECO_ROUTE_PINS`` reaches
the same attempt after the three that stop.

Every attempt's log shows why the route takes so long: the fresh session's ``detailed_route``
runs pin access over the whole partition (624 unique instance patterns) and track assignment
over every net (271,972 vertical wires, as in the first detailed route), and its first
iteration visits the whole die, where it leaves about 700 violations on a database that the
detailed route had left with none. The option ``-no_pin_access`` of ``detailed_route`` (pin
access from the database) was not tried.

The routed picture (``make routed_image-lu_column``) is byte for byte ``lu_column_routed_run33.png``.

Sign-off
--------

``signoff run signoff/lu_column.toml -j 6`` (its own ``--out``, beside the top's stages) passed
every check but one, in 40 minutes:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail bench_refactor_cycles: 6925, recorded as 6753 (within 135)
   SIGNOFF FAIL lu_column (not signed off): 28 passed; failed: record; not applicable: frozen,
     antenna, rebuilt, levels, faults

The record held the bench figures of the host before run B8. The run was repeated with
``--record``, which renews the partition's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS lu_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_solve_cycles=1799 bench_refactor_cycles=6925 synth_cells=51804 die_area_um2=19106
     core_area_um2=18791 cell_area_um2=7970.4 wire_length_um=3.557e+05 power_mw=43.833
     period_ns=1.111 setup_slack_ns=0.008839 hold_slack_ns=0.012022 timed_endpoints=43645
     exceptions=10 excepted_endpoints=326 max_delays_ns=11.111

Its reports give run 33's figures: setup +8.8 ps at SS (the column table's SRAM to a write-back
clock gate), +16.2 ps at an output (bank 2's SRAM to ``xbar_rsp_out_data[1]``); hold +12.0 ps at
FF, +19.9 ps at TT (``ring_out_data[3]``) and +30.3 ps at SS; port skew 16.0 ps (clk, func, SS),
clock slew 31.9 ps at TT; static drop 0.58% on each rail; mutants 28 of 30 (control 19 of 20);
coverage 99.4% of lines and 98.3% of branches. The top's rows of ``runs/signoff.csv`` are still
run 31's, whose bench figures the B8 vectors move past the record's bound, so the top's next
sign-off run needs ``--record`` too, as ``make signoff`` gives it.

The top against run 35's views
------------------------------

Run 36 is the top (``make eco-dabola_lu FLOW_THREADS=8``) against run 35's views. It gave run
34's figures where both reached (the flow's own, setup at SS and hold at FF):

==========================================  ==============
stage                                       run 36
==========================================  ==============
detailed placement (setup only)             +4.8
tree, after repair                          +2.7 / +7.7
global route, before repair                 -42.5 / +3.1
global route, after repair                  +6.2 / +10.0
==========================================  ==============

Its detailed route ended with no violation. The rest of the run, from the ECO stage to
sign-off, is in ``runs/fifteenth_pass.rst``.
