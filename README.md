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
testbench bit for bit against the reference model, and both levels are placed on the designed
floorplan. Clock trees, routing, GDS and the full sign-off run have not been done yet, and both
throughput targets are missed.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | placed WNS -1.1 ps partition, +6.5 ps top (no clock tree, estimated wires) | runs/runs.rst, runs 5 and 6 |
| solve, first injection word to last voltage word | 1,800 cycles | 2,499 (missed) | bench workload run, commit c42936c |
| refactorization after a switching event | 7,200 cycles | 7,529 (missed) | bench workload run, commit c42936c |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | not measured (no clock tree yet) | |
| skew within a partition / across levels | 80 / 100 ps | not measured | |
| hold buffers | 10% of cell area | not measured | |
| SLVT cells | 32% | 21.1% partition, 16.9% top (placed) | runs/runs.rst, runs 5 and 6 |
| static IR drop per rail | 3% (1% partition, 2% top) | not measured | |
| flat setup and hold with parasitics | both levels | not run | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels, coverage at the top; early constraint runs pass; the full run is not done | `make ci` |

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
| `make ci` | the test command of CI: vectors, bench and mutants at both levels, the remote-read and four-state checks, the partition flow through placement with its floorplan check, and the early constraint checks of both levels |
| `make vectors` | regenerates `tb/vectors/` from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-lu_column`, `make place-dabola_lu` | synthesis, floorplan, scan flop swap, power grid and placement of a level; each stage saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views-lu_column` | the partition's abstract LEF and one Liberty view per corner for the top |
| `make check-lu_column`, `make check-dabola_lu` | floorplan and scan targets on the placed database |
| `make model` | the Murphi models of the remote-read protocol and the pipeline (outside CI) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the repository.

## Open items

Every miss that the sign-off command can see stands in `signoff/pending` with its figure. The
larger open work:

- Clock tree synthesis, scan stitching, routing, GDS and the full `signoff run` of both levels,
  with the clock budget report, flat timing, scan shift simulation and hold and SLVT shares.
  Until then the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built.
- Throughput: 2,499 solve cycles and 7,529 refactorization cycles against 1,800 and 7,200
  (`runs/throughput.rst`).
- The partition has 44,647 placed cells against the plan's estimate of 25,000, and the top's
  own logic 31,608 after synthesis against 15,000, both within the sign-off size limit (1.5 times
  the planned 50,000 and 30,000). Both dies are larger than the plan: 190 x 95 um for the
  partition and 797 x 232 um for the top.
- Scan flops are swapped in but the chains are not stitched yet, so the top's placement runs with
  `FLOW_SETUP_WARN=1` for its unconstrained scan outputs.
- The top's ingress and egress are not yet held to the west and east ends of the strip; the
  placer keeps the strip logic near the middle.
- `doc/integration.rst` (integration notes) is not written yet.
- CI takes about 21 minutes, just over its 20-minute aim, because the top's mutant run takes about
  20 minutes even with the jobs side by side.
