# Dabola-LU

Dabola-LU is the sparse LU solver of a real-time electromagnetic-transient simulator chip. It
refactors the nodal conductance matrix of a power network of up to 1,024 nodes after a switching
event and solves it by forward and back substitution in every 2 us step, at 900 MHz in ASAP7.
The block is eight hardened column-unit partitions (`lu_column`, each with four factor SRAMs, a
two-port section buffer and a column table) around a top strip (`dabola_lu`) that holds the
8x8 remote-read crossbars, the level sequencer, the stream ingress and egress and the register
ring: 48 SRAMs in all.

![Routed top, M2 to M7](runs/dabola_lu_routed.png)

**Status: release 1.1 (tag `v1.1`, signed off from commit 12ba0fb, RTL 2735c9b) is the last
layout signed off at both levels, and its RTL misses both throughput targets (up to 1,987 solve
and 8,511 refactorization cycles in `make check-throughput`). The RTL of this commit meets
them. Its partition (run 38) is laid out to GDS, and its sign-off run on a clean clone of
commit 93cfa55 gives SIGNOFF PASS. Its top (run 40) stopped in its ECO stage, routed with no
violation, so the block of this RTL is not signed off yet.** Until it is, the layout figures
below are those of release 1.1, whose own checks passed except for the throughput targets and the tap budget and top
window of our own clock plan (`clock_budget_taps`, `clock_budget_window` in `signoff/pending`).

The RTL passes its self-checking testbenches bit for bit against the reference model at both
levels. On the reference network the bench's workload run gives 1,734 solve cycles against
1,800 and 6,354 refactorization cycles against 7,200. `make check-throughput` plays sixteen more
networks of the same kind (seeds 1025 to 1040 of `model/network.py`) and ten substation
networks of `model/substation_network.py`, whose feeders hold more loops and whose separator is
a ring of 14 buses. Seven of them have the hv buses of substations of 129 nodes in the
separator, and four of those have their nodes numbered at random. Every network meets both
targets: the worst solve takes 1,769 cycles (seed 1029) and the worst refactorization 7,079
(B14-numbered). A survey of 104 substation networks, as the host lays them out and as numbered
by the specification's ownership rules, and of the 28 wide ones numbered at random in six ways
each, meets both as well (run B13 in `runs/throughput.rst`).

The throughput mend is in the RTL and in the host. Injection frames are ordered across the
units, and a unit starts a forward column once the pairs of buffer words that it reads are in.
Conductance frames leave fill out with skip slots, and a factor entry flag lets a multiplier
read pass remote jobs that do not write its row. The host numbers the nodes that tie a part to
the separators last, peels lightly tied nodes into the separator, and keeps a network's own
numbering or its core dissection where that gives fewer refactorization updates. The core
dissection takes off every part of up to one unit that hangs by a single node and makes the
rest the separator, which on a substation network is the ring and hv buses, however the nodes
are numbered.

RTL freeze was declared at commit 3741184. An RTL change from here on names the report line,
review finding or failing test that calls for it. The changes since are commit 2735c9b (review
finding V11), the throughput commits b8f8067 to 72b4627 (the misses of `make check-throughput`)
and commit 8678f20 (review finding T10), which changes comments only and leaves the synthesized
netlists of both levels byte-identical.

## Layout of this RTL

Run 38 is the partition of this RTL, built on eight threads (`runs/sixteenth_pass.rst`,
`runs/seventeenth_pass.rst`). Synthesis gives 52,614 cells and 10,221 um2 with the SRAMs,
54.4% of the core. The detailed route ends with no violation, and the ECO stage's swaps and one
hold buffer leave setup at +5.0 ps (SS) and hold at +10.5 ps (FF) in the flow's final figures.
`signoff run signoff/lu_column.toml --record` on it gives SIGNOFF PASS (28 checks, and the
partition's rows of `runs/signoff.csv`):

| figure | run 38 |
|---|---|
| setup at SS | +5.0 ps (`u_update_receiver/read_ptr[1]` to a factor SRAM's write data); +10.8 ps at an output port |
| hold | +10.5 ps at FF, +15.2 ps at TT (the output `seq_reached[1]`), +25.0 ps at SS |
| port skew at the boundary (clk, func) | 22.7 ps at SS against 55.6 ps |
| clock slew | 30.3 ps at TT |
| static IR drop | 0.58% per rail against 1% |
| power, workload run | 44.1 mW at TT |
| cell area | 8,137.3 um2 without the SRAMs |
| mutants | 93.3% (control 95%) |
| DRC | 0 violations on 40 of 200 windows |

Its clock insertion, which the top's tree reads from the final GDS, is 207.4 ps (clk) and
79.4 ps (ring_clk). Run 40 is the top against run 38's final views. After global route it
meets setup by +8.0 ps and hold by +10.1 ps, and its detailed route ends with no violation. Its
ECO stage's swaps leave hold 6.3 ps short at FF, and the stage's 69 hold buffers were being
routed when this was committed. The top's clock ECO stage
still aims at the partition's mean arrival after the taps as measured on run 36 (216.5 ps for
clk and 84.6 ps for ring_clk), and `make partition-mean` gives the figures of run 38 once the
top's ECO stage has run.

## Release 1.1

Release 1.1 is tagged `v1.1` and signed off from commit 12ba0fb. It is the partition of run 35 and the top of run 36, built by
this repository's flow from RTL 2735c9b. The release is made with the pending list as it
stands: the throughput misses, the clock plan's taps and top window, and the V10 proof. The
hand-off views come from `make` (`doc/integration.rst`, Views). The top's DRC ran on the
default draw of 420 of 2,100 windows only; the two further draws of release 1.0 were not
repeated.

Release 1.0.1 (tag `v1.0.1`) is the partition of run 27 and the top of run 31, from RTL
3741184 (`runs/eleventh_pass.rst`, `runs/release.rst`). Release 1.0 (tag `v1.0`) is the same
partition with the top of run 30.

## Targets and measured results

Figures are from the layouts of RTL 2735c9b built from this repository (the partition of run 35
and the top of run 36) and from `make signoff` on a clean clone of commit 12ba0fb, whose
sign-off runs read them, and from the own checks on the same layouts. Cycle and mutant figures
are from the bench of this commit and from `signoff run --only lock,design,bench,mutants` on
it.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition: setup +8.8 ps at SS (the column table's SRAM to a write-back clock gate; +16.2 ps at an output port), hold +12.0 ps at FF, +19.9 ps at TT (a ring output port), +30.3 ps at SS. Top: setup +7.2 ps at SS (`out_data[30]`, an output port budget; +16.8 ps between registers), hold +7.0 ps at FF (the reset input `rst_n`), +11.1 ps at TT, +13.0 ps at SS | sign-off runs of both levels |
| flat setup and hold with parasitics | both levels together | func setup +7.5 ps at SS (`out_data[30]`), shift setup +942.0 ps at SS; hold +12.5 ps at SS, +8.0 ps at FF | `make check-flat-timing` |
| solve, first injection word to last voltage word | 1,800 cycles | 1,734 on the reference network; worst of its class 1,769 (seed 1029); substation networks up to 1,699 in the check (B7-wide-shuffled4) and 1,727 in the survey of 272 (B7-wide-shuffled6) | bench workload run; `make check-throughput`; runs B12 and B13 |
| refactorization after a switching event | 7,200 cycles | 6,354 on the reference network; worst of its class 6,564 (seed 1029); substation networks up to 7,079 in the check and 7,082 in the survey (B14-numbered) | bench workload run; `make check-throughput`; runs B12 and B13 |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | 538.7 ps (clk, a partition flop), 396.9 ps (ring_clk); the top's registers 495.5 to 533.4 ps; SS late with derate | `make check-clock-budget` |
| skew within a partition / across levels | 80 / 100 ps | 40.3 ps in a partition, 37.9 ps among the top's registers, 50.9 ps across levels (ring_clk 10.2 ps) | `make check-clock-budget` |
| port skew at the partitions' boundary | 55.6 ps | 18.1 ps at SS (func); 16.0 ps inside the partition | sign-off runs, clocks group |
| clock slew | 60 ps at TT | 33.3 ps at the worst clock pin | top sign-off run, clocks group |
| clock plan (ours): taps, tap transition, partition tree, top window | 290 ps, spread 20 ps; 25 ps; 255 ps, spread 60 ps; 20 ps | taps 291.2 to 301.2 ps (**missed**), spread 10.0 ps; transition up to 23.3 ps; tree 236.8 to 237.6 ps, spread 40.3 ps; top window 20.8 ps (clk, **missed**, 3 of 10,831 registers), 4.3 ps (ring_clk) | `make check-clock-budget` |
| hold buffers | 10% of cell area | 4.73% (partition 4.65%, top 5.42%) | `make check-physical-shares` |
| SLVT cells | 32% | 20.16% | `make check-physical-shares` |
| static IR drop per rail | 3% (1% partition, 2% top) | partition 0.58%; top 0.44% | sign-off runs |
| power, workload run | | 359.4 mW for the block (43.8 mW a partition); the SRAMs' part rests on typical-only views and is an estimate | top sign-off run, power group |
| scan | every chain shifts | 5 partition chains and 17 top chains flushed on the final netlists | `make check-scan` |
| mutants | signoff's bars | partition 93.3% (control 95%), top 90% (control 80%) on this RTL; release 1.1: partition 93.3% (control 95%), top 90% (control 80%) | `signoff run --only ...,mutants`; sign-off runs |
| outline | 19,110 / 207,340 um2 | 195.48 x 97.74 um (19,106 um2), 831.06 x 249.48 um (207,333 um2) | goals group of the sign-off runs |
| DRC | no violation | 0 on 40 of 200 windows of the partition and on 420 of 2,100 at the top (default draws) | sign-off drc group |
| sign-off | SIGNOFF PASS at both levels | release 1.1: partition PASS, top PASS (`make signoff` on commit 12ba0fb). This RTL: partition PASS (run 38); top not yet signed off | `make signoff`; `signoff run` |

## Layout

- Repository: `rtl/` (SystemVerilog, one module per file), `tb/` (testbench, SRAM and clock
  gate models, unit benches, generated vectors), `model/` (reference model, host compiler, cycle
  model, Murphi models), `constraints/` (SDC by level and mode), `flow/` (ORFS synthesis
  settings and our own Tcl stages), `signoff/` (sign-off configuration and open items),
  `tests/` (the project's own checks and CI), `doc/` (specification, interface, design review),
  `runs/` (run table and records).
- `doc/spec.rst` is the specification, `doc/interface.rst` the ports, word formats and
  registers, `doc/design_review.rst` the review findings with their tests.

## Tools

The build needs the tools of this machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, Python 3 with numpy, and `signoff`, the project's sign-off command, which judges every
check that sign-off makes. `make model` also needs the Debian package rumur and installs it.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: vectors, bench, mutants and coverage at both levels, the remote-read and four-state checks, the walker's done checker, the crossbar run's second layout on the checker build, the plain and ordered frame runs and the vector mutants, the partition mean script's check, the throughput report's check, the partition flow through placement with its floorplan and scan shift checks, and the early constraint checks of both levels |
| `make vectors` | regenerates `tb/vectors/` from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-LEVEL` | synthesis, floorplan, scan flop swap, power grid, global placement, scan stitching and detailed placement of `lu_column` or `dabola_lu` |
| `make final-LEVEL` | on from placement: clock tree with the scan chains put in order by clock leaf (`cts-`), global route (`grt-`), detailed route (`route-`), the ECO stage's threshold-voltage swaps, then sizing and buffering of what setup they leave and hold buffers on extracted parasitics, with a route of the new and resized cells' nets and further hold rounds on the routed extraction (`eco-`; the route takes up the wires of each net whose pin stopped an attempt with DRT-1231 and tries again, and `ECO_ROUTE_PINS` may name the pins that an earlier run of the stage on the same database stopped on), fill, netlist, SPEF and GDS; each stage saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views-lu_column` | the routed partition's abstract LEF and one Liberty view per corner, for the top (`VIEW_SOURCE=6_detail_place` for early views from placement, `8_grt` for trials with the partition's tree) |
| `make handoff` (also `make`), `HANDOFF_RUN=label` | GDS with the SRAM abstracts, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDCs of both levels, the flat netlist and `MANIFEST.csv`, in `build/handoff`; `HANDOFF_RUN` names the run that built the layouts, and without it the manifest says that they come from this checkout's flow (`doc/integration.rst`, Views) |
| `make check-views` | the hand-off's abstracts against their GDS and DEF, its Liberty views against the routed netlist and SPEF of each corner, and its flat netlist against the flat timing of the two netlists; `check-views-fails` and `handoff-fails` show the checks and the hand-off failing on broken inputs |
| `make signoff` | `make handoff`, then `signoff run` on both levels and the project's own checks (`make own-checks`, `check-views` among them), each of which runs whatever the ones before it gave; the target fails at the end and names the checks that failed |
| `make check-scan`, `check-flat-timing`, `check-clock-budget`, `check-physical-shares` | the own checks on the final netlists and databases (the flat timing on the flat netlist); each has a `-fails` target that shows it failing on a broken input |
| `make check-top-checks` | the top bench built with checkers bound inside the design (round-robin order, the walker's diagonal count, the column read-ahead) and run on all twelve runs; `check-top-checks-fails` shows each failing on its mutant |
| `make check-slot-row` | the run `crossbar` of the same checker build; `check-slot-row-fails` applies the top's mutant of unit 4's write-back slot 0 (row bit 6), which must fail the run's second layout of the network |
| `make check-walker-done`, `check-walker-done-v11` | both benches' listed runs, and the cases `two_islands` and `held_sums`, with a checker bound to each walker: `seq_done` only once the stream reader holds no job, and no partial sum taken outside a sweep; `check-walker-done-fails` runs it on RTL 3741184's drained term |
| `make check-mixed-frames` | the case `mixed_frames`, six steps of the reference network with plain and ordered injection frames in turn, in the top bench and in the partition bench as the separator unit sees it (order entries loaded, update kinds 4 and 6 while the forward sweep runs); `check-mixed-frames-fails` runs the partition on a need cut by 2 |
| `make check-vector-mutants`, `check-need-fails`, `check-indep-fails`, `check-order-fails`, `check-indep-workload-fails` | the top bench on cases with one structure word changed by `tests/cases/vector_mutant.py`: unchanged copies pass, a need cut by 2, a forbidden `indep` flag and an injection order that names one pair of buffer words twice must fail on their voltages; the workload's `indep` mutant passes, a listed miss; `vector-mutant-sweep` runs every need and `indep` mutant on its own (outside CI) |
| `make check-throughput`, `check-throughput-report` | the top bench's run `network_class` on the reference network, sixteen more of its class (seeds 1025 to 1040 of `model/network.py`) and ten substation networks (`model/substation_network.py`), each network's figures and the worst held to the targets; its report's check runs on a written case and on three broken inputs |
| `make partition-mean`, `check-partition-mean` | the partitions' mean clock arrival after their taps, measured on the top after its ECO stage, for `partition_mean` in `flow/dabola_lu/clock_eco.tcl`; its check runs the script on a written report and on three broken ones |
| `make clock-table RUN=label` | the per-tap clock table of the integration note (`doc/clock_table.inc`) from the clock budget report; `clock-table-fails` shows it failing on broken reports |
| `make check-lu_column`, `make check-dabola_lu` | floorplan and scan targets on the placed database |
| `make check-random-start`, `check-pair-ready`, `check-held-catch`, `check-survivors`, `check-ahead-col`, `check-top-survivors` | the partition runs from random and all-ones starts, the pipeline's pair row rules by k-induction, the runs `pair_rows` and `late_pair` from those starts with each sweep at its cycle count as built, and equivalence proofs of mutant survivors of the partition and of the top; each has a `-fails` target on a broken input |
| `make strip-image-dabola_lu` | the top's placed strip coloured by unit in `build/flow/dabola_lu/dabola_lu_strip.png`, with each unit's cell count and spread along the strip (`STRIP_FLOW` names another flow build folder, `STRIP_IMAGE` the picture) |
| `make model` | the Murphi models of the remote-read protocol and the pipeline (outside CI) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the repository.

## Open items

Every miss that the sign-off command can see stands in `signoff/pending` with its figure, and
each miss of an own check under a key without a colon. The larger open work:

- The clock plan's tap budget (our own, `signoff/pending`). Three builds missed 290 ps: run
  28 at minimum width, run 29 with 0.16 um wires and run 30 with a spacing rule and two trunk
  repeaters, whose taps come out at 296.6 to 305.7 ps (clk) and 298.9 to 308.7 ps (ring_clk).
  Runs 31 and 36 keep run 30's H-tree, and run 36's taps come out at 291.2 to 301.2 ps (clk)
  and 303.9 to 310.5 ps (ring_clk). The kit's extraction rules hold one width a layer, so wide
  wires do not help, and the budget was set for about 650 um of wire where the frozen die
  needs about 770 um. Every clock target of the requirements is met.
- The clock plan's top window (our own, `signoff/pending`). In run 36, 3 of the top's 10,831
  clk registers lie 20.8 ps after the partitions' mean against 20 ps, the latest of the group
  `clk_registers_2`, whose registers span 37.8 ps on run 36's placement. The clock ECO stage
  tunes a group's line in steps of about 3.4 ps and 17 ps, and no step puts both ends of that
  group inside the window (`runs/fifteenth_pass.rst`). A trim below the group's line, on the
  leaf buffers of its late registers, was not tried.
- The top's input ports hold with the least margin at FF, because their budgets count from
  the mean clock arrival of the top's registers, which the clock ECO stage moves. Run 31's
  stream inputs held by +4.2 ps; run 36's worst is the reset input `rst_n` at +7.0 ps. Their
  hold buffers are already RVT, so a larger margin needs more hold buffers and another route.
- The strip's placement. Held by regions at the east end (egress) and beside their partitions
  (crossbar stations), placement missed setup by 48.2 ps on the request arbitration loop, so the
  placer keeps the stations near the arbiters in the middle (`runs/ninth_pass.rst`, trial switch
  `STRIP_REGIONS=1`).
- Throughput. This RTL meets both targets on every network of the check and of the survey,
  with 31 cycles of margin on the solve (seed 1029) and 121 on the refactorization
  (B14-numbered), so any change to the walker, the pipeline or the host needs
  `make check-throughput` again. The separator columns still run one after the other in the
  separator unit, so the host uses its core dissection only where the core holds at most 32
  nodes. A network whose core is larger and whose own numbering does not map gets the nested
  dissection alone.
- Layout and sign-off of this RTL. The partition of this RTL (run 38) is laid out and passes its
  sign-off run. The top (run 40), its sign-off run, the partitions' mean arrival for the top's
  clock ECO, the own checks on both layouts and the hand-off views are still to come, so
  release 1.1 stays the signed-off layout.
- Review finding V10 (a term of the pair fill's skip that no run needs) is open: the
  partition run `late_pair` and a SymbiYosys cover (`make check-v10`) reach it, every
  partition run passes with the term removed, and `make check-v10` now proves the term
  redundant by k-induction at depth 12 (yices, 38 s after a cover of 3.5 min, commit 21f46cd)
  under two assumptions of the forward sweep that nothing proves yet: the tail stays within
  eight entries of the fill pointer, and no two pair entries between them are next to each
  other. The harness's crossbar follows the interface's credit and response rules, and the
  invariants tie the pre FIFO to the pipeline's reads and to the jobs, and the write-back's
  scaling count to its multiplier. Commit 8737d8b adds `make check-v10-adjacent`, which
  asserts the adjacency rule with invariants on the rows of the jobs, the pipeline's reads and
  pair row, and the entry FIFO. Its basecase passes at depth 12, but its induction step did not
  finish in 40 minutes (yices, depth 12, and 25 minutes at depth 6), so the target fails on its
  time-out. `abc pdr` on a reduced harness (free SRAM words and arithmetic results) with both
  rules asserted gave no result in 75 minutes. Both assumptions stay open. The cover task
  `early_done` of the same harness shows a
  forward sweep that reports done while the stream reader still holds a column without L
  entries, whose partial sums then come after `seq_done` (review V11). The model's cases
  `two_islands` and `held_sums` reach it at both levels in RTL 3741184, with every output
  still right, and commit 2735c9b closes it (`make check-walker-done-v11`). The top's
  bench, run once with the term removed, gives the same outputs and cycle counts in all its
  runs.
- Verilator 5.046 loses pushes into a fixed array of queues whose size is not a power of two
  (`make check-queue-array-fails`), so the partition bench uses associative arrays.
- Mutant 102 of the partition's run (`ahead_col` with its idle term stuck at 1) survives. It
  reads the column table ahead while the walker waits for its first sweep after a core reset,
  which the next `seq_start` discards; `make check-ahead-col` proves it equal at the unit's
  ports (`runs/ahead_col_survivor.rst`). Survivors 12
  and 19 (a factor bank and the scatter buffer read enabled in every cycle) are proved
  equivalent under the interface's data qualifiers (`make check-survivors`), which the
  sign-off command's own proof does not finish on this design.
- The ECO route. A reloaded routed partition starts each ECO route attempt with about 690
  spacing violations on M1 and M2, and the router stops on scan pins without an access point
  (DRT-1231) on nets the ECO did not touch. Each attempt runs in a process of its own from the
  placed database, and the nets named by the failed attempts lose their wires before the next.
  Run 38's route of one hold buffer took three attempts and 7,418 s
  (`runs/seventeenth_pass.rst`). The partition keeps such routes rare by repairing hold to 15 ps
  before routing, at the cost of about 2,800 more hold buffers. Reading pin access from the
  database (`-no_pin_access`) would leave the new cells without access points, and a route of
  every signal net from its guides was not tried.
- Mutant survivors. At the top, run 36's mutant run catches 27 of 30 mutants and 16 of 20
  control mutants; of its seven survivors four are proved to change nothing the neighbours see
  (`make check-top-survivors`: a station's `read_select`, the egress's arrival compare, a value
  gate's reset and the update receiver's `head_injection`, the last under the update bus rules
  of the specification), and three change
  only the order or timing of responses (an arbiter's `after_last`, the walker's
  `diagonal_asked` and the planner compare in `ahead_col`). These three break rules that the
  specification now states, and each fails checkers bound inside the design when applied by
  hand (`make check-top-checks` and `check-top-checks-fails`). They still survive the sign-off
  run, because its bench may not look inside the design and its mutants group simulates a
  flat netlist; see `runs/top_survivors.rst`. The mutant run on RTL 72b4627 left one survivor
  that no check covered, bit 38 of unit 4's write-back slot 0 (row bit 6 of a stored entry). No
  run queued a write-back in unit 4. The crossbar run now plays its network a second time with
  the units rotated by two, which does, and the mutant applied by hand fails it (`make
  check-slot-row-fails`), and the sign-off command's mutant run on the new bench catches it, 27
  of 30 mutants and 16 of 20 control mutants, with run 36's seven survivors left. In the
  partition, survivor 106 (the pipeline's `held_catch` row compare, which only delays
  `pair_ready` by a cycle) is caught since the runs `pair_rows` and `late_pair` hold each sweep
  to its exact cycle count (`make check-held-catch-fails`), and survivor 102 is proved equal at
  the unit's ports by `make check-ahead-col` (`runs/ahead_col_survivor.rst`).
- The partition has 51,782 cells after synthesis of RTL 3741184 against the plan's estimate of
  25,000 (`make cell-table` gives the count per unit, in the specification's floorplan
  section). The outline is fixed at RTL freeze in `flow/outline.tcl`: 195.48 x 97.74 um for the
  partition and 831.06 x 249.48 um for the top.
- CI: CI's own runs passed in 880 s (commit 488e6ed) and 697 s (commit 0eb5074, with the top
  bench's survivor checkers), within the 20-minute aim (`runs/ci_time.rst`). The jobs share the
  15 cores by their length, with the top's mutants on ten. CI keeps no per-job times of a run
  that passed, and `make ci` was not timed on a free machine of our own.
- The hand-off views. The Liberty views carry no derate, because `write_timing_model` sets the
  SDC's derates aside. The top's views are written with each partition as its Liberty view, and
  on paths that leave a partition they differ from the flat design (`runs/handoff_views.rst`). The TT views
  are written but not compared with the timer, the hand-off GDS has had no DRC or LVS run of its
  own, and the SRAM cells in it hold their LEF pins and outline only.
- The partition's boundary hold budgets. Its SDCs carry 75, 60 and 40 ps at SS, TT and FF.
  The specification had raised them to 80, 75 and 72 ps (review R11), and run 32, built with
  those, missed setup at `upd_in_data[61]` (-5.0 ps behind eleven hold buffers) and hold at a
  ring input (-2.2 ps at FF). The specification now derives 26.0, 25.2 and 24.8 ps from what
  the partition's own run cannot see, with the top window at 20 ps. The window is judged only
  at SS, and at FF run 31's ring_clk window (53.6 ps) puts that clock's need over the SDC's
  40 ps (review B1), so flat timing judges the boundary at FF: it passes (+8.2 ps, run 31).
