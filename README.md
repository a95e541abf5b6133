# Dabola-LU

Dabola-LU is the sparse LU solver of a real-time electromagnetic-transient simulator chip. It
refactors the nodal conductance matrix of a power network of up to 1,024 nodes after a switching
event and solves it by forward and back substitution in every 2 us step, at 900 MHz in ASAP7.
The block is eight hardened column-unit partitions (`lu_column`, each with four factor SRAMs, a
two-port section buffer and a column table) around a top strip (`dabola_lu`) that holds the
8x8 remote-read crossbars, the level sequencer, the stream ingress and egress and the register
ring: 48 SRAMs in all.

![Top level after detailed placement](runs/dabola_lu_placed.png)

**Status: not signed off.** The RTL is complete at full size and passes its self-checking
testbench bit for bit against the reference model. The partition is routed to GDS with stitched
scan chains and its own clock tree, and its full sign-off run has been made: it fails on setup,
slew, IR drop on VDD and the RTL-to-netlist proof, each listed with its figure in
`signoff/pending`. The top has its H-tree and register trees but is not routed yet, so the top's
sign-off run, flat timing and hand-off views are still to come. Both throughput targets are
missed, so RTL freeze is not declared.

![Routed partition, M2 to M7](runs/lu_column_routed.png)

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition routed: func setup -52.0 ps, hold +6.0 ps. Top: -19.7 ps after its clock tree (estimated wires), not routed | partition sign-off run on the layout of commit 16dfd9e; runs/first_full_pass.rst |
| solve, first injection word to last voltage word | 1,800 cycles | 2,499 (missed) | bench workload run, commit c42936c |
| refactorization after a switching event | 7,200 cycles | 7,529 (missed) | bench workload run, commit c42936c |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | about 628 ps: taps 373 to 375 ps (top tree stage, estimated) plus 253 ps in the partition | top tree stage; `make check-clock-budget` on the routed partition |
| partition tree (plan) | 230 ps, spread 60 ps | 253.2 ps to the latest flop (232.0 ps midway), spread 54.7 ps | `make check-clock-budget`, routed partition |
| skew within a partition / across levels | 80 / 100 ps | 54.7 ps within a partition; across levels not measured (top not routed) | `make check-clock-budget` |
| hold buffers | 10% of cell area | partition 6.98%; the top's tree stage added 11,188 hold buffers, share not measured | `make check-physical-shares`; runs/first_full_pass.rst |
| SLVT cells | 32% | partition 19.9% (routed), top 16.9% (placed) | `make check-physical-shares`; runs/runs.rst |
| static IR drop per rail | 3% (1% partition, 2% top) | partition VDD 1.33% (missed), VSS within 1%; top not run | partition sign-off run |
| flat setup and hold with parasitics | both levels | not run: the top is not routed | |
| sign-off | SIGNOFF PASS at both levels | partition: full run FAIL (rtl, slack, electrical, ir, record open; structure and crossings since mended); top: lock, design, bench, mutants and coverage pass, the full run is not made | `signoff run`; `make ci` |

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
| `make final-LEVEL` | on from placement: clock tree (`cts-`), global route (`grt-`), detailed route (`route-`), fill, netlist, SPEF and GDS; each stage saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views-lu_column` | the routed partition's abstract LEF and one Liberty view per corner, for the top (`VIEW_SOURCE=6_detail_place` for early views from placement) |
| `make handoff` (also `make`) | the top's GDS, LEF, Liberty per corner, netlists, SPEF and SDCs in `build/handoff` |
| `make signoff` | `make handoff`, then `signoff run` on both levels and the project's own checks |
| `make check-scan`, `check-flat-timing`, `check-clock-budget`, `check-physical-shares` | the own checks on the final netlists and databases; each has a `-fails` target that shows it failing on a broken input |
| `make check-lu_column`, `make check-dabola_lu` | floorplan and scan targets on the placed database |
| `make model` | the Murphi models of the remote-read protocol and the pipeline (outside CI) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the repository.

## Open items

Every miss that the sign-off command can see stands in `signoff/pending` with its figure, and
each miss of an own check under a key without a colon. The larger open work:

- The top is not routed. Its register trees spread about 100 ps between gated and free branches
  and between scan neighbours, so the tree stage added 11,188 hold buffers, and its global route
  had not finished after 70 minutes (`runs/first_full_pass.rst`). Scan chains stitched after the
  tree, by leaf, and a better balanced register tree are the next steps. The top's sign-off run,
  flat timing, the flat clock budget and the hand-off views wait for it.
- The partition must be routed again with the flow's FF hold figure (commit 578760f), then
  repaired on its routed parasitics for slew, and its power grid strengthened for the 1% VDD
  share. Its scan_en port also needs a port buffer.
- The partition's tree is 253 ps to its latest flop against the plan's 230 ps, and the top's taps
  are 373 to 375 ps against 290 ps, so the 600 ps total is missed by about 28 ps.
- The RTL-to-netlist proof leaves 2,501 register next states open, since synthesis renamed or
  merged 100 registers; they need [[retimed]] entries or kept names.
- Throughput: 2,499 solve cycles and 7,529 refactorization cycles against 1,800 and 7,200
  (`runs/throughput.rst`). These call for RTL change, so RTL freeze is not declared.
- Six mutants survive in the partition's run (pipeline skid flags, the pivot-zero reset, two
  SRAM enables, the update receiver's push and the walker's look-ahead); they need sharper tests.
- The partition has 47,133 cells after synthesis and 53,300 after routing against the plan's
  estimate of 25,000; the size check (50,000 after synthesis) passes. Both dies are larger than
  the plan: 190 x 95 um and 797 x 232 um.
- The top's ingress and egress are not yet held to the west and east ends of the strip.
- CI took about 23 minutes in a dry run on a clean clone, over its 20-minute aim, because the
  top's bench and mutants job takes 21 minutes even with the jobs side by side.
