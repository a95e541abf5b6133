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
the reference model, at both levels, and the solve meets its cycle target in the bench (1,797
against 1,800, run B7, RTL 3741184). RTL freeze is not declared, because the top has not been
laid out against that RTL's partition:

- The partition of RTL 3741184, built from synthesis in the sixth pass, gives **SIGNOFF PASS**
  in a full `signoff run --record` (run 23 in `runs/runs.rst`): 27 checks pass, among them drc,
  lvs, routing, equiv, rtl, gatesim, mutants, coverage, slack, electrical, clocks and ir.
- The partition was built again from the repository on eight threads and repeated run 23
  exactly (run 25, SIGNOFF PASS). The top of RTL 3741184 was laid out against it to its final
  stage (run 26, `runs/seventh_pass.rst`): setup +15.5 ps at SS and hold +1.1 ps at FF in the
  sign-off command's slack group, which passes. Its clocks group fails on port skew (70.0 ps
  against 55.6 ps) and clock slew at TT (175.0 ps against 60 ps); the full sign-off run of the
  top has not been made on this layout.
- The clock budget was last measured on the fourth pass's layout, where the taps took 360 to 399
  ps and the latest flops 624 and 628 ps against the 600 ps cap. The sixth pass's builds of the
  top place the taps at 344 to 347 ps on the tree stage's estimate, with a partition insertion
  of 209 ps.

## Targets and measured results

Partition figures are from its sign-off run on RTL 3741184 (run 23, `runs/sixth_pass.rst`); the
top's figures and those of the own checks are from the layouts of RTL ae89df3 (runs 16 and 17,
`runs/fourth_pass.rst`), which were not rebuilt; cycle figures are from the bench at HEAD.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz at SS | partition: setup +2.2 ps at SS, hold +10.0 ps at FF, +16.8 ps at TT. Top: setup +29.4 ps at SS, hold -13.5 ps at FF (input stream), +6.7 ps at TT. Flat: setup +9.1 ps, hold +19.1 ps at SS and -4.8 ps at FF | sign-off runs of both levels; `make check-flat-timing` |
| solve, first injection word to last voltage word | 1,800 cycles | 1,797 | bench workload run, HEAD |
| refactorization after a switching event | 7,200 cycles | 6,753 | bench workload run, HEAD |
| remote factor read without contention | 9 cycles | 8 | `make check-remote-latency` |
| insertion delay, clock pin to any flop or SRAM | 600 ps | 627.5 ps (missed) at the top's latest register, 623.9 ps at the partitions' latest flop (taps 360.0 to 398.8 ps, partition tree 225.1 ps), SS late with derate; a top trial with the H-tree spacing rule routed the taps at 300.8 to 317.5 ps | `make check-clock-budget`; `runs/fifth_pass.rst` |
| partition tree (plan) | 230 ps, spread 60 ps | 225.1 ps to the latest flop, spread 38.6 ps (fourth pass); mean 209.1 ps, skew 43.6 ps, port registers within 23.4 ps of the mean in run 23 | `make check-clock-budget`; partition sign-off run |
| skew within a partition / across levels | 80 / 100 ps | 38.6 ps in a partition; 101.0 ps among the top's registers and across (missed) | `make check-clock-budget` |
| hold buffers | 10% of cell area | 2.32% | `make check-physical-shares` |
| SLVT cells | 32% | 20.44% | `make check-physical-shares` |
| static IR drop per rail | 3% (1% partition, 2% top) | partition 0.61%; top 0.42% | sign-off runs |
| flat setup and hold with parasitics | both levels | func setup +9.1 ps and shift setup +887.1 ps at SS; hold +19.1 ps at SS, -4.8 ps at FF | `make check-flat-timing` |
| scan | every chain shifts | 5 partition chains flushed on run 23's final netlist; 17 top chains on the fourth pass's | `make check-scan` |
| sign-off | SIGNOFF PASS at both levels | partition: PASS (RTL 3741184); top (RTL ae89df3): hold, clock slew and levels open, drc not rerun | `signoff run`; `make ci` |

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
| `make final-LEVEL` | on from placement: clock tree with the scan chains put in order by clock leaf (`cts-`), global route (`grt-`), detailed route (`route-`), the ECO stage's threshold-voltage swaps and hold buffers on extracted parasitics, with a route of the new buffers' nets (`eco-`), fill, netlist, SPEF and GDS; each stage saves its database under `build/flow/` and reruns only when the content of its inputs changes |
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

- The top of run 26 has had only the slack, electrical and clocks groups of its sign-off run
  and the clock budget and shares checks; its full sign-off run, the flat timing and scan
  checks and `make handoff` have not been run on it.
- The partition's tree stage names its SRAM clock nets like their buffers, so the ECO stage
  reads no parasitics for them (166 STA-1652 warnings); left in, since the signed-off partition
  rebuilds from that flow.
- Throughput: 1,797 solve cycles against 1,800 (`runs/throughput.rst`, run B7), a margin of 3
  cycles; any change to the walker, the pipeline or the host numbering needs the workload run
  again. Review finding V10 (a term of the pair fill's skip that no run needs) is open: the
  partition run `late_pair` and a SymbiYosys cover (`make check-v10`) reach it, every
  partition run passes with the term removed, and whether it is redundant is undecided (the
  check holds for 23 cycles from reset, and k-induction has not closed it).
- The partition bench keeps its solve structures in associative arrays of queues. Verilator
  5.046 keeps only the last item pushed into an element of a fixed array of 40 queues
  (`make check-queue-array-fails`), so `back_sweep` and `pair_rows` had loaded at most one U
  and one L entry per column. With every entry loaded, the `pair_rows` budgets were measured
  again on the unchanged RTL, and the three review mutants of V4 and V8 that then survived
  are killed by the added patterns and the moved core reset (design review, rows V4 and V8).
- Partition setup at SS is +2.2 ps in sign-off (run 23), against +5.1 ps in the flow's own
  report on the same database.
- The ECO route. The router stops on pins without an access point (DRT-1231), always scan-enable
  pins so far, on nets the ECO did not touch. Each attempt now runs in a process of its own from
  the placed database; see `runs/sixth_pass.rst` for what that has shown. The partition avoids
  the ECO route by repairing hold to 15 ps before routing, at the cost of about 2,800 more hold
  buffers.
- The top's tree stage adds about 8,300 hold buffers, about 3,800 more than before the crossbar
  stations' head registers got 40 ps of hold uncertainty there, because the clock gates' tree is
  not balanced against the registers' tree.
- Hold at the top's input stream at FF (-13.5 ps in the fourth pass's top), for which the ECO
  stage now adds hold buffers.
- Mutant survivors: in the partition a bank enable and the section read enable (argued
  equivalent) and one control survivor (the planner's idle state); at the top the egress's
  arrival count, which never passes 512, and `read_seen` set in the walker, which only the
  partition's bench run `pair_rows` reaches.
- The partition has 51,782 cells after synthesis of RTL 3741184 (the size check passes against
  its 75,000), against the plan's estimate of 25,000. Both dies are larger than the plan: 195.5
  x 97.7 um and 809 x 245 um.
- CI: a dry run of `make ci` on a clean clone of commit 5abbd6f passed 4 of 4 jobs in 31
  minutes on a loaded machine (checks 5, function-lu_column 13, flow 23 and function-dabola_lu
  31 minutes side by side), over its 20-minute aim, because of the top's mutants job.
