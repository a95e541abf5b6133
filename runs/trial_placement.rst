Trial placement of both levels
==============================

The first full-size RTL was synthesized with ORFS (hierarchical, WC corner, no ABC adder map)
and taken through our own floorplan, scan flop swap, power grid, global and detailed placement
at 1.111 ns. The partition has all six SRAMs, the top all eight partitions as abstracts, so all
48 SRAMs are placed.

Partition, LVT and RVT only (run 1)
-----------------------------------

The partition missed setup by 197 ps. Every one of the worst paths starts at the column table
SRAM, whose output feeds the remote server's entry address and, through the bank claim, the
enables of the walker and write-back queues in the factor store::

    Startpoint: u_column_table/u_sram/u_ram
    Endpoint: u_factor_store/walk_queue_tag[4]$_DFFE_PP_
                                -196.8   slack (VIOLATED)
    Startpoint: u_column_table/u_sram/u_ram
    Endpoint: u_factor_store/wb_queue_data[76]$_DFFE_PP_
                                -195.9   slack (VIOLATED)

The server's store enables now come from registers and only ``srv_fac_addr`` depends on the
column word, so the late claim no longer reaches the queue enables. SLVT cells were allowed
for the remaining arithmetic paths, with LVT named first so that flops and clock buffers stay
LVT.

Partition with SLVT (run 3)
---------------------------

====================  ========  ========
figure                run 1     run 3
====================  ========  ========
WNS at SS (ps)        -196.8    -1.0
TNS at SS (ns)        -165.8    -0.003
cells                 46,767    43,825
cell area (um2)       6,449     6,073
SLVT share            0%        20.7%
====================  ========  ========

Top (run 2)
-----------

The top was placed against the run 1 partition abstract. Its worst paths were from
``scan_en`` into ring-domain flops inside the partitions, timed through the partition's
Liberty view, and it missed by 385 ps. This is a constraint of the shift enable against the
ring clock rather than a logic depth, and it is the first thing to settle at the top.

Sizing
------

The first synthesis of ``lu_column`` gave about 47,000 placed cells against the plan's 25,000
(run 1), and 44,853 after the throughput changes (run 4), both at REMOTE_READS = 16. The
remote-read queue alone is 2,093 cells at 8 entries, 3,794 at 16 and 7,154 at 32 (Yosys with
ASAP7 RVT SS), so no value in the accepted range of 8 to 32 brings the partition near the
estimate. The walker and the write-back hold most of the difference.

The measured life of a queue entry is about 18 cycles, not the 10 of the plan, because a group
holds its eight entries until the last one leaves. At 16 entries one walker gets 0.89 entries a
cycle, and at 10 it can keep only one group in flight. A bench run at REMOTE_READS = 10 gave
8,160 refactorization cycles against 7,529 at 16, with the same solve. We keep 16: the cell
estimate cannot be met by this parameter, and a lower value costs the refactorization target.

Not checked
-----------

No clock tree, routing, hold, parasitics or sign-off ran on these databases.
