# Dabola-LU

Dabola-LU is the sparse LU solver of a real-time electromagnetic-transient simulator chip. It
refactors the nodal conductance matrix of a power network of up to 1,024 nodes after a switching
event and solves it by forward and back substitution in every 2 us step, at 900 MHz in ASAP7.
The block is eight hardened column-unit partitions (`lu_column`, each with four factor SRAMs, a
two-port section buffer and a column table) around a top strip (`dabola_lu`) that holds the
8x8 remote-read crossbars, the level sequencer, the stream ingress and egress and the register
ring: 48 SRAMs in all.

![Routed top, M2 to M7](runs/dabola_lu_routed.png)

**Status: release 1.0.1 (RTL 3741184) is signed off at both levels. This branch carries RTL
2735c9b, which fixes review finding V11. Its partition (run 35) is signed off; its top is not
built to the end yet, so `make signoff` here has not been run.** The walker now raises
`seq_done` only once its stream reader has passed every job. RTL 3741184 could raise it while a
column with partial sums was still held, which the model's cases `two_islands` and `held_sums`
reach at both levels, with every output value still right (`make check-walker-done-v11`). The
first build of the new RTL (run 32, `runs/twelfth_pass.rst`) also carried larger boundary hold
budgets, missed setup and hold at strip inputs because of them, and was not signed off. The
budgets are back at run 27's figures. The partition's next build (run 33,
`runs/thirteenth_pass.rst`) missed setup by 20.9 ps after routing on bank 2's SRAM reads to the
strip, on a detoured net and a net on M3; with the partition's global route now resistance-aware
for its worst nets, the same reads meet setup at global route (+4.6 ps). Since then the host's
unit mapping has changed (run B8 in `runs/throughput.rst`), and with it the bench's workload
vectors, which every sign-off run reads; the RTL, and so the layouts, are unchanged. The
partition built again from the same inputs (run 35, `runs/fourteenth_pass.rst`) gives run 33's
figures at every stage and the same routed picture: +8.8 ps of setup at SS and +12.0 ps of hold
at FF. `signoff run signoff/lu_column.toml --record` on it gives SIGNOFF PASS (28 checks) with
the new vectors' 1,799 solve and 6,925 refactorization cycles, which `runs/signoff.csv` now
records for the partition. The top against run 35's views (run 36) gives +6.2 ps of setup and
+10.0 ps of hold at global route, routed with no violation, and was in its ECO stage when this commit was made. The
top's rows of `runs/signoff.csv` are still run 31's, so its next sign-off run needs `--record`,
as `make signoff` gives it.

Release 1.0.1 describes the layouts of RTL 3741184: the partition of run 27 and the top of run
31, which is run 30 with a clock ECO on the routed database (`runs/eleventh_pass.rst`). `make
signoff` on a clean clone of commit d2d2af1 gave:

- `lu_column`: **SIGNOFF PASS**, 28 checks passed, among them lock, drc, lvs, routing, equiv,
  rtl, gatesim, mutants, coverage, slack, clocks, ir and the outline goal.
- `dabola_lu`: **SIGNOFF PASS**, 29 checks passed, among them lock, drc, lvs, routing, clocks,
  levels, mutants and the outline goal.
- The own checks pass (scan flush, four-state reset, remote-read latency, flat timing at SS and
  FF in func and shift, hold and SLVT shares, the top bench's survivor checkers, the hand-off
  views), except the tap budget of our own clock plan in `make check-clock-budget`: the taps
  arrive up to 305.7 ps after the clock pin against 290 ps. Every clock target of the
  requirements is met, and so is the plan's window for the top's registers (19.6 ps against
  20 ps).

The RTL passes its self-checking testbenches bit for bit against the reference model at both
levels. On the reference network the bench's workload run gives 1,728 solve cycles against
1,800 and 6,624 refactorization cycles against 7,200. On sixteen more networks of the same kind
(`make check-throughput`, run B10 in `runs/throughput.rst`) every network meets both targets,
the worst solve by 38 cycles (1,762 on seed 1036) and the worst refactorization by 75 (7,125 on
1036). On the heavier substation networks of `model/substation_network.py` (run B11) the host's
layout still **misses** the refactorization target on ten of seventeen networks and the solve on
one (B6: 1,827 and 8,164 cycles), and network A6 does not map. Laid out as numbered, all eighteen
meet both targets. The miss stands in `signoff/pending` (`throughput_class`). Run B10 changed
the RTL of both levels (ordered injection frames, skip slots in
conductance frames, the `indep` entry flag and `REMOTE_READS` 24), so the layouts and sign-off
runs described here are of RTL 2735c9b and have to be built again; the bench's recorded cycle
figures in `runs/signoff.csv` (1,799 and 6,925) change with it. The release's figures of 1,797
and 6,753 cycles were measured with an earlier host.
RTL freeze was declared at commit 3741184. An RTL change from here on names the report line,
review finding or failing test that calls for it. Commit 2735c9b is the one change since, for
review finding V11.

## Release 1.0.1

Release 1.0.1 is tagged `v1.0.1`. It is the partition of run 27 and the top of run 31, built by
this repository's flow from RTL 3741184. Run 31 differs from run 30 by the top's clock ECO
stage: threshold-voltage swaps of 15 delay-line buffers and 119 clock gates, two delay-line
buffers taken out with one net each routed again, and 26 swaps of flops and buffers for hold. It closes the plan's window for
the top's registers (29.1 ps in run 30). Its sign-off runs are in `runs/eleventh_pass.rst` and
`runs/release.rst`. The release is
made with the pending list as it stands: the clock plan's taps and the V10 proof, both rows of
our own. The hand-off views come from `make` (`doc/integration.rst`, Views), and the per-tap
clock budget of every instance is in `doc/integration.rst`, Clocks.

Release 1.0 (tag `v1.0`) is the same partition with the top of run 30. `make signoff` on a clean
clone of `v1.0` gave SIGNOFF PASS at both levels with the figures that release names.

## Targets and measured results

Figures are from the layouts of RTL 3741184 built from this repository (the partition of run 27
and the top of run 31) and from `make signoff` on a clean clone of commit d2d2af1, whose sign-off
runs and own checks read them. Cycle figures are from the bench of that commit.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition: setup +7.6 ps at SS (an output port budget; +9.2 ps between registers), hold +10.0 ps at FF, +16.8 ps at TT (a ring output port). Top: setup +33.6 ps at SS, hold +4.2 ps at FF (a stream input), +14.0 ps at TT, +20.6 ps at SS | sign-off runs of both levels |
| flat setup and hold with parasitics | both levels together | func setup +9.2 ps at SS, shift setup +941.4 ps at SS; hold +20.6 ps at SS, +8.2 ps at FF | `make check-flat-timing` |
| solve, first injection word to last voltage word | 1,800 cycles | 1,728 on the reference network; worst of its class 1,762 (seed 1036); substation network B6 1,827 (**missed**) | bench workload run; `make check-throughput` (runs B10 and B11, RTL not yet laid out) |
| refactorization after a switching event | 7,200 cycles | 6,624 on the reference network; worst of its class 7,125 (seed 1036); substation network B6 8,161 (**missed**, 10 of 17 substation networks by the host's layout) | bench workload run; `make check-throughput` (runs B10 and B11, RTL not yet laid out) |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | 551.9 ps (clk, a partition flop), 394.8 ps (ring_clk); the top's registers 506.2 to 541.8 ps; SS late with derate | `make check-clock-budget` |
| skew within a partition / across levels | 80 / 100 ps | 44.3 ps in a partition, 35.6 ps among the top's registers, 54.2 ps across levels (ring_clk 13.0 ps) | `make check-clock-budget` |
| port skew at the partitions' boundary | 55.6 ps | 14.4 ps at SS (func) | top sign-off run, clocks group |
| clock slew | 60 ps at TT | 47.9 ps at the worst clock pin | top sign-off run, clocks group |
| clock plan (ours): taps, tap transition, partition tree, top window | 290 ps, spread 20 ps; 25 ps; 255 ps, spread 60 ps; 20 ps | taps 296.6 to 305.7 ps (**missed**), spread 9.1 ps; transition up to 24.3 ps; tree 245.3 to 246.2 ps, spread 44.3 ps; top window 19.6 ps (clk), 5.8 ps (ring_clk) | `make check-clock-budget` |
| hold buffers | 10% of cell area | 4.83% (partition 4.71%, top 5.81%) | `make check-physical-shares` |
| SLVT cells | 32% | 19.57% | `make check-physical-shares` |
| static IR drop per rail | 3% (1% partition, 2% top) | partition 0.61%; top 0.47% | sign-off runs |
| power, workload run | | 359.9 mW for the block (43.9 mW a partition); the SRAMs' part rests on typical-only views and is an estimate | top sign-off run, power group |
| scan | every chain shifts | 5 partition chains and 17 top chains flushed on the final netlists | `make check-scan` |
| mutants | signoff's bars | partition 93.3% (control 95%), top 90% (control 80%) | sign-off runs |
| outline | 19,110 / 207,340 um2 | 195.48 x 97.74 um (19,106 um2), 831.06 x 249.48 um (207,333 um2) | goals group of the sign-off runs |
| DRC | no violation | 0 on 420 of 2,100 windows at the top (default draw), and on two more draws (`runs/release.rst`) | sign-off drc group |
| sign-off | SIGNOFF PASS at both levels | partition: PASS. Top: PASS | `make signoff` |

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
| `make ci` | the test command of CI: vectors, bench, mutants and coverage at both levels, the remote-read and four-state checks, the walker's done checker, the partition mean script's check, the throughput report's check, the partition flow through placement with its floorplan and scan shift checks, and the early constraint checks of both levels |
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
| `make check-walker-done`, `check-walker-done-v11` | both benches' listed runs, and the cases `two_islands` and `held_sums`, with a checker bound to each walker: `seq_done` only once the stream reader holds no job, and no partial sum taken outside a sweep; `check-walker-done-fails` runs it on RTL 3741184's drained term |
| `make check-throughput`, `check-throughput-report` | the top bench's run `network_class` on the reference network, sixteen more of its class (seeds 1025 to 1040 of `model/network.py`) and three substation networks of `model/substation_network.py` (B6 and C3 as the host lays them out, B3 as numbered), each network's figures and the worst held to the targets; its report's check runs on a written case and on four broken inputs |
| `make partition-mean`, `check-partition-mean` | the partitions' mean clock arrival after their taps, measured on the top after its ECO stage, for `partition_mean` in `flow/dabola_lu/clock_eco.tcl`; its check runs the script on a written report and on three broken ones |
| `make clock-table RUN=label` | the per-tap clock table of the integration note (`doc/clock_table.inc`) from the clock budget report; `clock-table-fails` shows it failing on broken reports |
| `make check-lu_column`, `make check-dabola_lu` | floorplan and scan targets on the placed database |
| `make check-random-start`, `check-pair-ready`, `check-survivors`, `check-ahead-col`, `check-top-survivors` | the partition runs from random and all-ones starts, the pipeline's pair row rules by k-induction, and equivalence proofs of mutant survivors of the partition and of the top; each has a `-fails` target on a broken input |
| `make strip-image-dabola_lu` | the top's placed strip coloured by unit in `build/flow/dabola_lu/dabola_lu_strip.png`, with each unit's cell count and spread along the strip (`STRIP_FLOW` names another flow build folder, `STRIP_IMAGE` the picture) |
| `make model` | the Murphi models of the remote-read protocol and the pipeline (outside CI) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the repository.

## Open items

Every miss that the sign-off command can see stands in `signoff/pending` with its figure, and
each miss of an own check under a key without a colon. The larger open work:

- The clock plan's tap budget (our own, `signoff/pending`). Three builds missed 290 ps: run
  28 at minimum width, run 29 with 0.16 um wires and run 30 with a spacing rule and two trunk
  repeaters, whose taps come out at 296.6 to 305.7 ps (clk) and 298.9 to 308.7 ps (ring_clk);
  run 31 keeps run 30's H-tree. The kit's extraction rules hold one width a layer, so wide
  wires do not help, and the budget was set for about 650 um of wire where the frozen die
  needs about 770 um. Every clock target of the requirements is met.
- The clock ECO of run 31 moved the top's registers' mean arrival 4.2 ps earlier at FF, and
  the stream inputs, whose budgets count from that mean, now hold by +4.2 ps at FF in sign-off
  (run 30: +7.7 ps). Their hold buffers are already RVT; a larger margin needs hold buffers
  and another route.
- The strip's placement. Held by regions at the east end (egress) and beside their partitions
  (crossbar stations), placement missed setup by 48.2 ps on the request arbitration loop, so the
  placer keeps the stations near the arbiters in the middle (`runs/ninth_pass.rst`, trial switch
  `STRIP_REGIONS=1`).
- Throughput (`signoff/pending`, `throughput_class`). Every network of the class meets both
  targets with run B10's RTL, by 38 solve cycles and 75 refactorization cycles on seed 1036. On
  the substation networks the host takes only two to five of the 14 ring buses into its
  separator, whose columns then read up to 137 remote columns one after the other in the
  separator unit, and ten of the seventeen networks that map miss the refactorization target by
  up to 964 cycles (B6). As numbered, with the whole ring as separator, every network meets both
  targets (`runs/throughput.rst`, runs B9 to B11). A host ordering that finds the whole ring is
  the next step. The new RTL has not been placed or timed, and the design
  review has not seen its ordered frames, skip slots or `REMOTE_READS` 24. The partition now
  synthesizes to 55,387 cells (7,161.2 um2), which with its SRAMs fills 56.0% of its core, so its
  outline has to grow before the next placement. Review finding V10 (a term of the pair fill's skip that no run needs) is open: the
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
- The ECO route. The router stops on pins without an access point (DRT-1231), always scan-enable
  pins so far, on nets the ECO did not touch. Each attempt runs in a process of its own from the
  placed database; see `runs/sixth_pass.rst`. The partition avoids the ECO route by repairing
  hold to 15 ps before routing, at the cost of about 2,800 more hold buffers. Run 30's ECO route stopped
  twice on scan-enable pins and routed on its third attempt.
- Mutant survivors. At the top, run 31's mutant run catches 27 of 30 mutants and 16 of 20
  control mutants; of its seven survivors four are proved to change nothing the neighbours see
  (`make check-top-survivors`: a station's `read_select`, the egress's arrival compare, a value
  gate's reset and the update receiver's `head_injection`, the last under the update bus rules
  of the specification), and three change
  only the order or timing of responses (an arbiter's `after_last`, the walker's
  `diagonal_asked` and the planner compare in `ahead_col`). These three break rules that the
  specification now states, and each fails checkers bound inside the design when applied by
  hand (`make check-top-checks` and `check-top-checks-fails`). They still survive the sign-off
  run, because its bench may not look inside the design and its mutants group simulates a
  flat netlist; see `runs/top_survivors.rst`. In the partition, survivor 102 is proved equal at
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
- The layouts of RTL 2735c9b. Run 32's partition was not signed off (`runs/twelfth_pass.rst`),
  the partition of runs 33 and 35 passes sign-off, and its top (run 36) is not finished
  (`runs/fourteenth_pass.rst`). The top's clock ECO
  stage aims at the partition mean of run 27 (222.2 and 84.4 ps after the taps), which a new
  partition tree moves; `make partition-mean` measures it on the first routed top of the new
  partition.
- The ECO route's start. Each of the ECO route attempts of runs 33 and 35 left more than 700
  violations after its first iteration on a database whose detailed route had ended with none,
  and three of them stopped on scan enable pins without an access point (DRT-1231), for one
  resized AND2. A fresh session's detailed route runs pin access and track assignment over the
  whole partition and visits the whole die, so an attempt takes 25 to 110 minutes; reading pin
  access from the database (`-no_pin_access`) was not tried.
