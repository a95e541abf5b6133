# Dabola-LU

Dabola-LU is the sparse LU solver of a real-time electromagnetic-transient simulator chip. It
refactors the nodal conductance matrix of a power network of up to 1,024 nodes after a switching
event and solves it by forward and back substitution in every 2 us step, at 900 MHz in ASAP7.
The block is eight hardened column-unit partitions (`lu_column`, each with four factor SRAMs, a
two-port section buffer and a column table) around a top strip (`dabola_lu`) that holds the
8x8 remote-read crossbars, the level sequencer, the stream ingress and egress and the register
ring: 48 SRAMs in all.

![Routed top, M2 to M7](runs/dabola_lu_routed.png)

**Status: not signed off.** The RTL passes its self-checking testbenches bit for bit against
the reference model, at both levels. The layouts of this README are of RTL ae89df3, rebuilt from
synthesis in this pass; the RTL at HEAD adds the solve read-out change (runs B4 and B5 in
`runs/runs.rst`) and has not been laid out. Both levels are routed with no router violation:

- The partition's run is open on one net over the slew limit at FF (326.3 ps against 320 ps).
  26 checks pass in full, among them drc, lvs, routing, equiv, rtl and gatesim, and slack
  passes in a rerun with the pending list updated.
- The top's run, with every check but drc, bench, coverage and mutants, meets setup (+29.4 ps
  at SS), slew, port skew and IR drop, and is open on hold at FF at the input stream (-13.5 ps)
  and on nine clock leaves at TT (68.8 ps against 60 ps).
- The clock budget is missed: the routed taps take 360 to 399 ps, so the latest flops of both
  levels sit at 624 and 628 ps against the 600 ps cap, and the top's registers spread 101 ps.

The solve misses its cycle target (1,909 against 1,800), so RTL freeze is not declared.

## Targets and measured results

Layout figures are from the layouts of RTL ae89df3 in this pass (runs 16 and 17 in
`runs/runs.rst`, recorded in `runs/fourth_pass.rst`); cycle figures are from the bench at HEAD.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition: setup +6.6 ps at SS, hold +7.1 ps at FF, +12.2 ps at TT. Top: setup +29.4 ps at SS, hold -13.5 ps at FF (input stream), +6.7 ps at TT. Flat: setup +9.1 ps, hold +19.1 ps at SS and -4.8 ps at FF | sign-off runs of both levels; `make check-flat-timing` |
| solve, first injection word to last voltage word | 1,800 cycles | 1,909 (missed) | bench workload run, HEAD |
| refactorization after a switching event | 7,200 cycles | 6,933 | bench workload run, HEAD |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | 627.5 ps (missed) at the top's latest register, 623.9 ps at the partitions' latest flop (taps 360.0 to 398.8 ps, partition tree 225.1 ps), SS late with derate | `make check-clock-budget` |
| partition tree (plan) | 230 ps, spread 60 ps | 225.1 ps to the latest flop, spread 38.6 ps (mean 195.1 ps in the partition's run) | `make check-clock-budget`; partition sign-off run |
| skew within a partition / across levels | 80 / 100 ps | 38.6 ps in a partition; 101.0 ps among the top's registers and across (missed) | `make check-clock-budget` |
| hold buffers | 10% of cell area | 2.32% | `make check-physical-shares` |
| SLVT cells | 32% | 20.44% | `make check-physical-shares` |
| static IR drop per rail | 3% (1% partition, 2% top) | partition VDD 0.75%; top 0.42% | sign-off runs |
| flat setup and hold with parasitics | both levels | func setup +9.1 ps and shift setup +887.1 ps at SS; hold +19.1 ps at SS, -4.8 ps at FF | `make check-flat-timing` |
| scan | every chain shifts | 5 partition and 17 top chains flushed on the final netlists | `make check-scan` |
| sign-off | SIGNOFF PASS at both levels | partition: slew open; top: hold, clock slew, levels and goals open, drc not rerun | `signoff run`; `make ci` |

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
| `make final-LEVEL` | on from placement: clock tree with the scan chains put in order by clock leaf (`cts-`), global route (`grt-`), detailed route (`route-`), the ECO stage's SLVT swaps on extracted parasitics (`eco-`), fill, netlist, SPEF and GDS; each stage saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views-lu_column` | the routed partition's abstract LEF and one Liberty view per corner, for the top (`VIEW_SOURCE=6_detail_place` for early views from placement, `8_grt` for trials with the partition's tree) |
| `make handoff` (also `make`) | the top's GDS, LEF, Liberty per corner, netlist, SPEF and SDCs, with the partition's GDS, LEF, Liberty, netlist and SPEF, in `build/handoff` |
| `make signoff` | `make handoff`, then `signoff run` on both levels and the project's own checks |
| `make check-scan`, `check-flat-timing`, `check-clock-budget`, `check-physical-shares` | the own checks on the final netlists and databases; each has a `-fails` target that shows it failing on a broken input |
| `make check-lu_column`, `make check-dabola_lu` | floorplan and scan targets on the placed database |
| `make model` | the Murphi models of the remote-read protocol and the pipeline (outside CI) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the repository.

## Open items

Every miss that the sign-off command can see stands in `signoff/pending` with its figure, and
each miss of an own check under a key without a colon. The larger open work:

- Throughput: 1,909 solve cycles against 1,800 (`runs/throughput.rst`), so RTL freeze is not
  declared. The next step is to take the walker's multiplier reads off its single operation and
  store-read paths. The RTL at HEAD has not been placed or routed.
- The clock budget. The H-tree's routes came out 21 to 54 ps slower than the tree stage's
  estimate and 39 ps apart between the strip's halves, so both levels' latest flops pass 600 ps
  (`runs/fourth_pass.rst`). The top's own registers now spread 101 ps, from 318.7 ps.
- Hold at the input stream at FF (-13.5 ps): the input buffer's first clock gate hangs on a long
  leaf of the gates' tree. The flow's ECO stage swaps threshold voltages only; an ECO route, which
  hold buffers need, rerouted every net when tried.
- One partition net at FF slew (326.3 ps), which the SLVT swap of its driver did not cure; the
  next partition layout needs it split before routing.
- The top's drc was not rerun on this layout (it passed on the third pass's, in a run of its own).
- Mutant survivors: three in the partition (skid flags, a bank enable and the section read
  enable, argued equivalent) and one control survivor (the planner's idle state); at the top,
  one more than before in the egress, whose arrival count never passes 512.
- The partition has 50,215 cells after synthesis at HEAD (47,357 at ae89df3, whose size check
  passes) against the plan's estimate of 25,000; the size check has not run on HEAD's
  synthesis. Both dies are larger than the plan: 190 x 95 um and 809 x 245 um.
- CI: a dry run of `make ci` on a clean clone of commit 42ffeaf passed 4 of 4 jobs in 26
  minutes (checks 3, function-lu_column 10, flow 23 and function-dabola_lu 26 minutes side by
  side), over its 20-minute aim, because of the top's mutants job.
