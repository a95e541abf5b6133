# Dabola-LU

Dabola-LU is the sparse LU solver of a real-time electromagnetic-transient simulator chip. It
refactors the nodal conductance matrix of a power network of up to 1,024 nodes after a switching
event and solves it by forward and back substitution in every 2 us step, at 900 MHz in ASAP7.
The block is eight hardened column-unit partitions (`lu_column`, each with four factor SRAMs, a
two-port section buffer and a column table) around a top strip (`dabola_lu`) that holds the
8x8 remote-read crossbars, the level sequencer, the stream ingress and egress and the register
ring: 48 SRAMs in all.

![Top level after detailed placement](runs/dabola_lu_placed.png)

**Status: not signed off.** The RTL passes its self-checking testbenches bit for bit against
the reference model, at both levels. The partition has been routed a second time and its full
sign-off run fails only on hold at the TT corner (by 9.4 ps), which stands in `signoff/pending`.
The top is routed on a wider strip with no router violation. Its sign-off run, made with every
check but the RTL ones and drc (not yet run on the top), meets setup and fails on input hold, a
ring clock slew and IR drop. The flat clock budget misses the 600 ps insertion at 701 ps. The
solve misses its cycle target, so RTL freeze is not declared. The layouts and sign-off runs
below are of the RTL of commit c42936c; the RTL changed after them (infinity and NaN in the
arithmetic, faster sweeps), so both levels must be laid out again.

![Routed partition, M2 to M7](runs/lu_column_routed.png)

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition: setup +13.6 ps, hold +6.0 ps at SS, +5.0 ps at FF, -9.4 ps at TT. Top: setup +20.8 ps, hold -15.9 ps at FF (input ports). Flat: setup -12.3 ps, hold -65.8 ps at FF | sign-off runs of both levels; `make check-flat-timing`; runs/second_pass.rst |
| solve, first injection word to last voltage word | 1,800 cycles | 2,435 (missed) | bench workload run, commit ae89df3 |
| refactorization after a switching event | 7,200 cycles | 6,933 | bench workload run, commit ae89df3 |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | 701.4 ps (missed): taps 406 to 433 ps, partition tree 245.6 ps, SS late with derate | `make check-clock-budget`, routed |
| partition tree (plan) | 230 ps, spread 60 ps | 245.6 ps to the latest flop, skew 52.4 ps (mean 212.4 ps in the partition's run) | `make check-clock-budget`; partition sign-off run |
| skew within a partition / across levels | 80 / 100 ps | 52.4 ps in a partition, 92.7 ps among the top's registers; 102.5 ps across | `make check-clock-budget` |
| hold buffers | 10% of cell area | 2.62% (partition 2.37%, top 4.58%) | `make check-physical-shares` |
| SLVT cells | 32% | 21.50% (partition 21.86%, top 18.04%) | `make check-physical-shares` |
| static IR drop per rail | 3% (1% partition, 2% top) | partition VDD 0.73%; top VDD 8.57% and VSS 10.67% (missed) | sign-off runs |
| flat setup and hold with parasitics | both levels | func SS setup -12.3 ps, hold -65.8 ps at FF, shift SS setup -557.5 ps on scan_en | `make check-flat-timing` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, 26 checks pass, slack (TT hold) and record open; top: 20 checks pass, slack, electrical, ir and record fail, levels open; drc not run yet (405 windows) | `signoff run`; `make ci` |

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
| `make final-LEVEL` | on from placement: clock tree with the scan chains put in order by clock leaf (`cts-`), global route (`grt-`), detailed route (`route-`), fill, netlist, SPEF and GDS; each stage saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views-lu_column` | the routed partition's abstract LEF and one Liberty view per corner, for the top (`VIEW_SOURCE=6_detail_place` for early views from placement) |
| `make handoff` (also `make`) | the top's GDS, LEF, Liberty per corner, netlist, SPEF and SDCs, with the partition's GDS, LEF, Liberty, netlist and SPEF, in `build/handoff` |
| `make signoff` | `make handoff`, then `signoff run` on both levels and the project's own checks |
| `make check-scan`, `check-flat-timing`, `check-clock-budget`, `check-physical-shares` | the own checks on the final netlists and databases; each has a `-fails` target that shows it failing on a broken input |
| `make check-lu_column`, `make check-dabola_lu` | floorplan and scan targets on the placed database |
| `make model` | the Murphi models of the remote-read protocol and the pipeline (outside CI) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the repository.

## Open items

Every miss that the sign-off command can see stands in `signoff/pending` with its figure, and
each miss of an own check under a key without a colon. The larger open work:

- Both levels must be laid out again for the RTL of commit ae89df3. Its new logic (the
  arithmetic's special values, the walker's new paths) has not been timed.
- The clock: 701 ps of insertion against 600 ps, with taps of 406 to 433 ps against the plan's
  290 ps. The trunk from the west pin to the strip's middle and the tree's nodes need lower
  resistance or fewer stages.
- The top's IR drop (8.6% and 10.7% against 2%), its input-port hold misses, the ring register
  tree's slew, and the flat misses (input hold at FF, scan_en in shift mode). The top's drc has
  not run: its 405 windows take hours at two jobs.
- Hold at TT in the partition: the SDC takes the SS boundary figure at TT, and the flow repairs
  hold at FF only.
- Throughput: 2,435 solve cycles against 1,800 (`runs/throughput.rst`). Multiplier reads that
  take no issue slot, a deeper look-ahead and a read-out that starts per unit are the next
  steps, so RTL freeze is not declared.
- Mutant survivors: three in the partition (skid flags, a bank enable and the section read
  enable, argued equivalent) and one control survivor (the walker's look-ahead); eight at the
  top, with the control bar passed at 15 of 20.
- The partition has 47,363 cells after synthesis and 48,350 after routing against the plan's
  estimate of 25,000; the size check (50,000 after synthesis) passes. Both dies are larger
  than the plan: 190 x 95 um and 809 x 245 um.
- CI took about 25 minutes in a dry run on a clean clone of commit f9fb9c7 (jobs of 3, 9, 21
  and 23 minutes side by side), over its 20-minute aim, because of the top's bench and mutants
  job.
