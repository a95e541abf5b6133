# Dabola-LU

Dabola-LU is the sparse LU solver of a real-time electromagnetic-transient simulator chip. It
refactors the nodal conductance matrix of a power network of up to 1,024 nodes after a switching
event and solves it by forward and back substitution in every 2 us step, at 900 MHz in ASAP7.
The block is eight hardened column-unit partitions (`lu_column`, each with four factor SRAMs, a
two-port section buffer and a column table) around a top strip (`dabola_lu`) that holds the
8x8 remote-read crossbars, the level sequencer, the stream ingress and egress and the register
ring: 48 SRAMs in all.

![Routed top, M2 to M7](runs/dabola_lu_routed.png)

**Status: SIGNOFF PASS at both levels, with one own check open.** The RTL passes its self-checking testbenches bit for bit against
the reference model, at both levels, and the solve meets its cycle target in the bench (1,797
against 1,800, run B7). **RTL freeze is declared at commit 3741184**: the full sign-off runs of
both levels on its layouts call for no RTL change. From here on an RTL change names the report
line, review finding or failing test that calls for it.

- The partition of run 27, whose stages repeat exactly from the frozen outline, gives **SIGNOFF
  PASS** in a full `signoff run --record` with the bench of HEAD: 28 checks pass, among them
  drc, lvs, routing, equiv, rtl, gatesim, mutants, coverage, slack, clocks, ir and the outline
  goal.
- The top was rebuilt from its tree stage as run 29 (`runs/ninth_pass.rst`): clock trees per
  column of taps, the clock gates beside their registers, leaves of 40 um at most, the H-tree's
  wide wires set before its delay lines, and two ECO hold rounds judged on their own routed
  extraction. Its full `signoff run --record` gives **SIGNOFF PASS**: 29 checks pass, among
  them drc, lvs, routing, clocks (port skew 31.4 ps in func mode against 55.6 ps, clock slew
  47.0 ps at TT against 60 ps), levels, mutants and the outline goal. Setup is +11.0 ps at SS
  and hold +8.0 ps at FF.
- The own checks on the routed design pass (scan flush, four-state reset, remote-read latency,
  flat timing at SS and FF in func and shift, hold and SLVT shares) but for two items of our own
  clock plan in `make check-clock-budget`: the taps (up to 310.9 ps against the plan's 290 ps)
  and the window of the top's registers against the partitions' mean (37.9 ps against 20 ps).
  Every clock target of the requirements is met: insertion 557.0 ps against 600 ps, skew 44.3
  ps within a partition, 57.8 ps among the top's registers and 65.8 ps across levels.

## Targets and measured results

Figures are from the layouts of RTL 3741184 built from this repository, the partition of run
27 and the top of run 29 (`runs/ninth_pass.rst`), and their sign-off runs on the files of commit 4ddaa81 and
own checks; cycle figures are from the bench at HEAD.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition: setup +7.6 ps at SS (an output port budget; +9.2 ps between registers), hold +10.0 ps at FF, +16.8 ps at TT (a ring output port; +18.7 ps between registers). Top: setup +11.0 ps at SS, hold +8.0 ps at FF, +15.9 ps at TT, +23.9 ps at SS. Flat: func setup +9.2 ps at SS, hold +23.7 ps at SS and +8.0 ps at FF | sign-off runs of both levels; `make check-flat-timing` |
| solve, first injection word to last voltage word | 1,800 cycles | 1,797 | bench workload run, HEAD |
| refactorization after a switching event | 7,200 cycles | 6,753 | bench workload run, HEAD |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | 557.0 ps (clk, a partition flop), 401.5 ps (ring_clk); the top's registers 491.2 to 549.0 ps; SS late with derate | `make check-clock-budget` |
| skew within a partition / across levels | 80 / 100 ps | 44.3 ps in a partition, 57.8 ps among the top's registers, 65.8 ps across levels (ring_clk 60.9 ps) | `make check-clock-budget` |
| clock plan: taps, partition tree, top window | 290 ps within 20 ps; 255 ps, spread 60 ps; 20 ps | taps 303.1 to 310.9 ps (missed), spread 7.8 ps; tree 245.2 to 246.0 ps, spread 44.3 ps; top window 37.9 ps (missed) | `make check-clock-budget` |
| clock slew | 60 ps at TT | no clock pin over the limit (run 28: 175.0 ps) | top sign-off run, clocks group |
| hold buffers | 10% of cell area | 4.91% (partition 4.71%, top 6.49%) | `make check-physical-shares` |
| SLVT cells | 32% | 19.53% | `make check-physical-shares` |
| static IR drop per rail | 3% (1% partition, 2% top) | partition 0.61%; top 0.48% | sign-off runs |
| flat setup and hold with parasitics | both levels | func setup +9.2 ps and shift setup +939.9 ps at SS; hold +23.7 ps at SS, +8.0 ps at FF | `make check-flat-timing` |
| scan | every chain shifts | 5 partition chains and 17 top chains flushed on the final netlists | `make check-scan` |
| outline | 19,110 / 207,340 um2 | 195.48 x 97.74 um (19,106 um2), 831.06 x 249.48 um (207,333 um2) | goals group of the sign-off runs |
| sign-off | SIGNOFF PASS at both levels | partition: PASS. Top: PASS | `signoff run --record` |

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
| `make ci` | the test command of CI: vectors, bench, mutants and coverage at both levels, the remote-read and four-state checks, the partition flow through placement with its floorplan and scan shift checks, and the early constraint checks of both levels |
| `make vectors` | regenerates `tb/vectors/` from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-LEVEL` | synthesis, floorplan, scan flop swap, power grid, global placement, scan stitching and detailed placement of `lu_column` or `dabola_lu` |
| `make final-LEVEL` | on from placement: clock tree with the scan chains put in order by clock leaf (`cts-`), global route (`grt-`), detailed route (`route-`), the ECO stage's threshold-voltage swaps and hold buffers on extracted parasitics, with a route of the new buffers' nets and further hold rounds on the routed extraction (`eco-`), fill, netlist, SPEF and GDS; each stage saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views-lu_column` | the routed partition's abstract LEF and one Liberty view per corner, for the top (`VIEW_SOURCE=6_detail_place` for early views from placement, `8_grt` for trials with the partition's tree) |
| `make handoff HANDOFF_RUN=label` (also `make`) | GDS with the SRAM abstracts, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDCs of both levels, the flat netlist and `MANIFEST.csv`, in `build/handoff`; `HANDOFF_RUN` names the run that built the layouts (`doc/integration.rst`, Views) |
| `make check-views` | the hand-off's abstracts against their GDS and DEF, its Liberty views against the routed netlist and SPEF of each corner, and its flat netlist against the flat timing of the two netlists; `check-views-fails` and `handoff-fails` show the checks and the hand-off failing on broken inputs |
| `make signoff HANDOFF_RUN=label` | `make handoff`, then `signoff run` on both levels and the project's own checks, `check-views` among them |
| `make check-scan`, `check-flat-timing`, `check-clock-budget`, `check-physical-shares` | the own checks on the final netlists and databases (the flat timing on the flat netlist); each has a `-fails` target that shows it failing on a broken input |
| `make check-lu_column`, `make check-dabola_lu` | floorplan and scan targets on the placed database |
| `make check-random-start`, `check-pair-ready`, `check-survivors`, `check-top-survivors` | the partition runs from random and all-ones starts, the pipeline's pair row rules by k-induction, and equivalence proofs of mutant survivors of the partition and of the top; each has a `-fails` target on a broken input |
| `make strip-image-dabola_lu` | the top's placed strip coloured by unit in `build/flow/dabola_lu/dabola_lu_strip.png`, with each unit's cell count and spread along the strip (`STRIP_FLOW` names another flow build folder, `STRIP_IMAGE` the picture) |
| `make model` | the Murphi models of the remote-read protocol and the pipeline (outside CI) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the repository.

## Open items

Every miss that the sign-off command can see stands in `signoff/pending` with its figure, and
each miss of an own check under a key without a colon. The larger open work:

- The clock plan. The H-tree's taps come out at 303.1 to 310.9 ps (clk) and 308.1 to 315.5 ps
  (ring_clk) against the plan's 290 ps, within 1 ps of run 28's although the tree stage's
  estimate with the wide rule put them near 270 ps; whether the router kept the rule's width
  and how the extraction counts it was not read. The top's registers span 57.8 ps and lie up to
  37.9 ps from the partitions' mean against the plan's window of 20 ps, because the tree stage
  aims them at the partition's midmean insertion and the check takes late arrivals. Both are
  our own budgets; every clock target of the requirements is met.
- The strip's placement. Held by regions at the east end (egress) and beside their partitions
  (crossbar stations), placement missed setup by 48.2 ps on the request arbitration loop, so the
  placer keeps the stations near the arbiters in the middle (`runs/ninth_pass.rst`, trial switch
  `STRIP_REGIONS=1`).
- The H-tree's wide rule ends on the partitions' M5 clock pins, where it shorted; the tap nets
  are routed again without it on M5 by a scripted stage ahead of the final one
  (`flow/dabola_lu/tap_wires.tcl`). The tree stage itself still sets the rule on M5.
- Throughput: 1,797 solve cycles against 1,800 (`runs/throughput.rst`, run B7), a margin of 3
  cycles; any change to the walker, the pipeline or the host numbering needs the workload run
  again. Review finding V10 (a term of the pair fill's skip that no run needs) is open: the
  partition run `late_pair` and a SymbiYosys cover (`make check-v10`) reach it, every
  partition run passes with the term removed, and whether it is redundant is undecided. The
  k-induction proof now carries invariants that tie the pre FIFO pointers to the reads in the
  pipeline, and two assumptions that nothing proves yet (the tail stays within eight entries
  of the fill pointer, and no two pair entries that wait for their fill are next to each
  other); it still fails on unreachable states of the write-back's scaling multiplier. A
  cover shows that the op issuer can pop an entry whose read has not returned, so the first
  assumption is not obvious. The top's bench, run once with the term removed, gives the same
  outputs and cycle counts in all its runs.
- Verilator 5.046 loses pushes into a fixed array of queues whose size is not a power of two
  (`make check-queue-array-fails`), so the partition bench uses associative arrays.
- Mutant 102 of the partition's run (`ahead_col` with its idle term stuck at 1) survives. It
  reads the column table ahead while the walker waits for its first sweep after a core reset,
  which the next `seq_start` discards; it was argued equivalent but not proved. Survivors 12
  and 19 (a factor bank and the scatter buffer read enabled in every cycle) are proved
  equivalent under the interface's data qualifiers (`make check-survivors`), which the
  sign-off command's own proof does not finish on this design.
- The ECO route. The router stops on pins without an access point (DRT-1231), always scan-enable
  pins so far, on nets the ECO did not touch. Each attempt runs in a process of its own from the
  placed database; see `runs/sixth_pass.rst`. The partition avoids the ECO route by repairing
  hold to 15 ps before routing, at the cost of about 2,800 more hold buffers. Both ECO routes of
  run 29 finished on their first attempt.
- Mutant survivors. At the top, run 29's mutant run catches 27 of 30 mutants and 16 of 20
  control mutants; of its seven survivors three are proved to change nothing the neighbours see
  (`make check-top-survivors`: a station's `read_select`, the egress's arrival compare, a value
  gate's reset), one is argued equivalent without a proof (`head_injection`), and three change
  only the order or timing of responses (an arbiter's `after_last`, the walker's
  `diagonal_asked` and the planner compare in `ahead_col`). These three break rules that the
  specification now states, and each fails checkers bound inside the design when applied by
  hand (`make check-top-checks` and `check-top-checks-fails`). They still survive the sign-off
  run, because its bench may not look inside the design and its mutants group simulates a
  flat netlist; see `runs/top_survivors.rst`. In the partition, survivor 102 is argued only.
- The partition has 51,782 cells after synthesis of RTL 3741184 against the plan's estimate of
  25,000 (`make cell-table` gives the count per unit, in the specification's floorplan
  section). The outline is fixed at RTL freeze in `flow/outline.tcl`: 195.48 x 97.74 um for the
  partition and 831.06 x 249.48 um for the top.
- CI: a dry run of `make ci` on a clean clone of commit 4fabb40 passed 4 of 4 jobs in 29
  minutes beside a full sign-off run of the top (checks 3, function-lu_column 10, flow 22 and
  function-dabola_lu 29 minutes side by side), over its 20-minute aim, because of the top's
  mutants job. The jobs now share the 15 cores by their length, with the top's mutants on ten,
  for a projected 14 minutes from pieces timed on three threads (`runs/ci_time.rst`). The new
  schedule passed 9 of 9 jobs in 22 min 39 s on a clean clone beside a full sign-off run of the
  top (`runs/ci_time.rst`); it was not timed on a free machine.
- The hand-off views. The Liberty views carry no derate, because `write_timing_model` sets the
  SDC's derates aside. The top's views are written with each partition as its Liberty view, and
  on paths that leave a partition they differ from the flat design (`runs/handoff_views.rst`). The TT views
  are written but not compared with the timer, the hand-off GDS has had no DRC or LVS run of its
  own, and the SRAM cells in it hold their LEF pins and outline only.
