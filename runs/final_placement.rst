Placement of both levels after the throughput and constraint work
=================================================================

Both levels were placed again from the RTL with the word ports, the walker look-ahead and the
pivot status port, and with the scan enable held low by case analysis in the func mode.

Top
---

The top's earlier runs (run 2 at -385 ps, and -292 ps against the run 3 abstract) were limited
by paths from ``scan_en`` into every scan flop of the strip and, through the partition views,
into the partitions::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_column3 (rising edge-triggered flip-flop clocked by clk)
                                -291.6   slack (VIOLATED)
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_xbar/g_response_ingress[0].u_station/g_slot[8].value[16]$_DFF_P_
                                -227.4   slack (VIOLATED)

The func SDC timed the enable as a 900 MHz input with 445 ps outside, which no scan-enable tree
across the strip meets, and which the functional mode does not need. The enable is now held
low in func and left free in shift, where its transitions into shift and capture are timed at
the shift clock. The early sign-off run then also showed eight unconstrained ingress flops on
request bit 6: the partition ties that tag bit low at REMOTE_READS 16, so its view has no arc
for it, and case analysis on the partition pin now states the constant.

====================  ========  ========
figure                run 2     run 6
====================  ========  ========
WNS at SS (ps)        -384.7    6.5
TNS at SS (ns)        -607.8    0.0
cells                 32,763    32,734
SLVT share            17.3%     16.9%
====================  ========  ========

The partition (run 5) placed at -1.1 ps and 44,647 cells, within the 5% allowed at placement.
Its worst path is the unregistered response, from a factor SRAM through the bank multiplexer
and the server's output gate to ``xbar_rsp_out_data``, inside the 45% budget less 1 ps.

======================  ==========  =========
figure                  lu_column   dabola_lu
======================  ==========  =========
cells after synthesis   47,139      31,608
die (um)                190 x 95    797 x 232
utilization (placed)    56.0%       --
======================  ==========  =========

Not checked
-----------

The top's scan outputs stay unconstrained until the chains are stitched, so the top's
placement ran with ``FLOW_SETUP_WARN=1``. No clock tree, routing, hold or parasitics were run.
