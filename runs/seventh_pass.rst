Seventh pass: the top against the partition of run B7
=====================================================

This pass lays out the top of RTL 3741184 against the final views of B7's partition. Figures
are OpenROAD's at SS with 5% OCV, estimated wires up to global route and extracted ones after
it, with hold at FF, unless a line names the sign-off run.

Tree root nets and their parasitics
-----------------------------------

Run 22's final report read -7.4 ps of hold on a crossbar station's head register into its
first slot (``u_xbar/g_response_ingress[7].u_station/g_slot[0].value[44]`` SI), a path that
the ECO stage had left at +4.8 ps. The ECO stage's log held the cause:

.. code-block:: text

   [WARNING STA-1652] ... pin clk_gates_root:28 not found

The top's tree script named the output nets of the register and gate roots like their buffers
(``clk_gates_root``, ``clk_registers_root``, ``ring_clk_registers_root``). SPEF writes a net's
name and reads ``NAME:N`` as pin N of instance NAME, so every stage that read the routed SPEF
before the final stage dropped those nets' parasitics. The ECO stage timed the gates' root net
at 2.8 fF against 15.8 fF (12.9 fF in the SPEF), so the gated branch arrived 13 ps early in its
hold repair. The final stage renames such nets when it writes its own SPEF, which is why only
its report saw the miss. Commit 423ecaa names the root nets ``*_root_net`` and raises the top's
ECO hold margin from 3 to 8 ps, since run 22's routed database had 47 endpoints under 5 ps and
72 under 8 ps.

The partition's tree stage has the same fault on its SRAM clock buffers
(``sram_clock_<id>_<pin>``): its ECO log has 166 STA-1652 warnings on those nets. It was left in,
because the partition of run B7 is signed off with that flow and rebuilds from it exactly. It
may account for part of the gap between the flow's setup figure on the final database (+5.1 ps)
and sign-off's (+2.2 ps).

Top against B7's partition, to global route
-------------------------------------------

Run 24 built the top from the tree stage against the final views of B7's partition with the
renamed nets:

========================================  ==============
stage                                     setup / hold
========================================  ==============
tree, before repair                       -18.2 / -79.5 ps
tree, after repair (9,667 hold buffers)   +3.7 / +7.8 ps
global route, before repair               -60.2 / -20.5 ps
global route, after repair                +3.2 / -2.1 ps
========================================  ==============

The H-tree's taps sit at 356.4 to 361.0 ps on the tree stage's estimate (run 22: 343.6 to
346.7 ps, with B6's partition), the register trees' mean at 554.0 ps, and the ring taps at
329.2 to 334.2 ps. Global route's repair added 107 buffers and 1,101 hold buffers, and left one
hold miss (``u_egress/arrived_data[475]`` into ``g_slot[15].value[27]``, -2.1 ps). The run went
on through detailed routing and the final stage, but its build folder was lost before the
routed figures were read, so run 24 counts only to global route.

Partition of run B7, built again
--------------------------------

Every database was then rebuilt from the repository at commit 423ecaa on eight threads. The
partition (run 25) repeated run B7's build stage by stage:

========================================  ==============
stage                                     setup / hold
========================================  ==============
placement                                 -1.1 ps
tree, after repair (4,913 hold buffers)   +5.5 / +12.2 ps
global route, after repair (241)          +5.0 / +13.4 ps
detailed route, extracted                 -2.2 / +10.0 ps
ECO stage (28 SLVT swaps, no buffer)      +5.0 / +10.0 ps
final                                     +5.1 / +10.0 ps
========================================  ==============

Detailed routing took 68 minutes (20.6 GB). ``signoff run signoff/lu_column.toml --record`` in
full gives **SIGNOFF PASS**, 27 checks pass, and wrote the same 15 figures to runs/signoff.csv
as run 23 (the file is unchanged). Commit de6388d makes eight threads the flow's default, so
that a build from a clean checkout repeats these layouts.

Top against B7's partition, routed
----------------------------------

The top was built from synthesis against the rebuilt partition's final views (run 26). Up to
global route it repeats run 24:

========================================  ==============
stage                                     setup / hold
========================================  ==============
tree, after repair                        +3.7 / +7.8 ps
global route, after repair                +3.2 / -2.1 ps
detailed route, extracted                 -11.8 / -11.4 ps
ECO swaps (52 setup, 88 RVT for hold)     +15.5 / -8.8 ps
final (219 hold buffers, routed again)    +15.5 / +1.1 ps
========================================  ==============

Detailed routing took 27 minutes. The ECO route finished on its first attempt (14 minutes,
424 nets routed again, no violation and no DRT-1231). The final stage's hold figure is +1.1 ps
at FF: the ECO stage's 8 ps margin was not reached on every endpoint once the new buffers' nets
were routed. Clock insertion to the top's clock pins is 506.7 ps (clk) and 397.4 ps (ring_clk)
in the final stage's report.

``signoff run signoff/dabola_lu.toml --only lock,slack,electrical,clocks`` on run 26:

- slack passes every item but one: setup +15.5 ps at SS and hold +1.1 ps at FF, and the pending
  row of the fourth pass's hold miss now fails as stale (it is removed);
- electrical passes (13 of 13);
- clocks fails on port skew (70.0 ps at SS against 55.6 ps, four ingress bus registers of
  unit 7) and on clock slew at TT (175.0 ps at ``u_egress/arrived_data[224]``, 15 of 10,892
  pins over). Both are listed in signoff/pending; their paths were not yet read.

``make check-physical-shares`` passes: hold buffers 5.30% of the block's cell area (9.91% of the
top's own), SLVT 19.39%. ``make check-clock-budget`` fails on 8 items: the latest top register at
621.2 ps against 600 ps, top skew 128.3 ps, clk taps up to 311.6 ps and ring_clk taps up to
363.9 ps against 290 ps, and partition trees of 245.8 to 250.9 ps against 230 ps.

Not run on this layout: the top's full sign-off run (drc, lvs, routing, equiv, bench, coverage,
mutants and the rest), the flat timing check, the scan shift check and ``make handoff``.
