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
the reference model, at both levels. The solve meets its cycle target in the bench (1,797 against
1,800 at HEAD), but that RTL has only been placed, so RTL freeze is not declared, and the layouts
are of earlier RTL:

- The partition, rebuilt in the fifth pass from RTL 3654763 (the read-out of runs B4 and B5,
  before run B6), gives **SIGNOFF PASS** in a full `signoff run` (run 18 in `runs/runs.rst`):
  27 checks pass, among them drc, lvs, routing, equiv, rtl, gatesim, mutants, coverage, slack,
  electrical, clocks and ir.
- The top's layout is the fourth pass's, of RTL ae89df3 against that pass's partition. Its run,
  with every check but drc, bench, coverage and mutants, meets setup (+29.4 ps at SS), slew,
  port skew and IR drop, and is open on hold at FF at the input stream (-13.5 ps) and on nine
  clock leaves at TT (68.8 ps against 60 ps).
- The clock budget is missed on the fourth pass's layout: its routed taps take 360 to 399 ps,
  and the latest flops of both levels sit at 624 and 628 ps against the 600 ps cap. A spacing
  rule on the H-tree's nets took a trial of the top to taps of 301 to 318 ps (run 19, not
  signed off), which leaves the cap about 55 ps in hand.

## Targets and measured results

Partition figures are from its sign-off run on RTL 3654763 (run 18, `runs/fifth_pass.rst`); the
top's figures and those of the own checks are from the layouts of RTL ae89df3 (runs 16 and 17,
`runs/fourth_pass.rst`), which were not rebuilt; cycle figures are from the bench at HEAD.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition: setup +8.1 ps at SS, hold +5.7 ps at FF, +5.2 ps at TT. Top: setup +29.4 ps at SS, hold -13.5 ps at FF (input stream), +6.7 ps at TT. Flat: setup +9.1 ps, hold +19.1 ps at SS and -4.8 ps at FF | sign-off runs of both levels; `make check-flat-timing` |
| solve, first injection word to last voltage word | 1,800 cycles | 1,797 | bench workload run, HEAD |
| refactorization after a switching event | 7,200 cycles | 6,753 | bench workload run, HEAD |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | 627.5 ps (missed) at the top's latest register, 623.9 ps at the partitions' latest flop (taps 360.0 to 398.8 ps, partition tree 225.1 ps), SS late with derate; a top trial with the H-tree spacing rule routed the taps at 300.8 to 317.5 ps | `make check-clock-budget`; `runs/fifth_pass.rst` |
| partition tree (plan) | 230 ps, spread 60 ps | 225.1 ps to the latest flop, spread 38.6 ps (fourth pass); mean 197.7 ps, port registers within 14.2 ps of it in the fifth pass's run | `make check-clock-budget`; partition sign-off run |
| skew within a partition / across levels | 80 / 100 ps | 38.6 ps in a partition; 101.0 ps among the top's registers and across (missed) | `make check-clock-budget` |
| hold buffers | 10% of cell area | 2.32% | `make check-physical-shares` |
| SLVT cells | 32% | 20.44% | `make check-physical-shares` |
| static IR drop per rail | 3% (1% partition, 2% top) | partition VDD 0.62%, VSS 0.57%; top 0.42% | sign-off runs |
| flat setup and hold with parasitics | both levels | func setup +9.1 ps and shift setup +887.1 ps at SS; hold +19.1 ps at SS, -4.8 ps at FF | `make check-flat-timing` |
| scan | every chain shifts | 5 partition and 17 top chains flushed on the final netlists | `make check-scan` |
| sign-off | SIGNOFF PASS at both levels | partition: PASS (RTL 3654763); top (RTL ae89df3): hold, clock slew, levels and goals open, drc not rerun | `signoff run`; `make ci` |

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

- Throughput: 1,797 solve cycles against 1,800 (`runs/throughput.rst`, run B7), a margin of 3
  cycles. HEAD's RTL (run B7) has been placed (WNS -1.1 ps on the factor SRAM's path to the
  port, +22.8 ps on the path into the remote-read queue of review finding V6) but not routed.
- The top has not been laid out against the fifth pass's partition. Its trial with the H-tree
  spacing rule routed the taps at 300.8 to 317.5 ps against the plan's 290 ps, and missed setup
  by 6.7 ps on scan_out[2], which is timed in func mode across the strip.
- The ECO route. The ECO stage repairs hold on routed parasitics and routes only the changed
  nets, but the router stops on a pin without an access point (DRT-1231) on a net it did not
  touch, and its retry reroutes every net: 74 minutes on the partition, which kept +5.0 ps of
  hold at FF where the repair had aimed at +10 ps.
- Hold at the top's input stream at FF (-13.5 ps in the fourth pass's top), for which the ECO
  stage now adds hold buffers.
- The top's drc was not rerun on its latest layout (it passed on the third pass's, in a run of
  its own), and the own checks and `make handoff` were not rerun on the fifth pass's partition.
- Mutant survivors: three in the partition (skid flags, a bank enable and the section read
  enable, argued equivalent) and one control survivor (the planner's idle state); at the top,
  one more than before in the egress, whose arrival count never passes 512.
- The partition has 50,209 cells after synthesis of RTL 3654763 (45,686 without buffers and
  ties, which the size check passes against its 75,000) and 50,127 at HEAD, against the plan's
  estimate of 25,000. Both dies are larger than the plan: 193.3 x 96.7 um and 809 x 245 um.
- CI: a dry run of `make ci` on a clean clone of commit 5abbd6f passed 4 of 4 jobs in 31
  minutes on a loaded machine (checks 5, function-lu_column 13, flow 23 and function-dabola_lu
  31 minutes side by side), over its 20-minute aim, because of the top's mutants job.
