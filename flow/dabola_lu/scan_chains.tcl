# SCAN CHAINS OF THE TOP
# Top chain 2u+h (h = 0, 1) runs from scan_in[2u+h] through a segment of top
# flops into partition u's chains 2h and 2h+1, which the RTL joins, and out
# at scan_out[2u+h]. The top's core flops are cut by x into sixteen slabs:
# the four slabs over each pair of partitions (u in the north row, u+4 south)
# feed those two partitions' chains. The ring chain runs from ring_scan_in
# through the top's ring flops into partition 0's ring chain.
set chains [dict create]
for {set slab 0} {$slab < 16} {incr slab} {
  set column [expr {$slab / 4}]
  set unit [expr {$column + 4 * (($slab % 4) / 2)}]
  set half [expr {$slab % 2}]
  set sink [sink_iterm u_column$unit "scan_in\[[expr {2 * $half}]\]"]
  dict lappend chains clk [list "scan[expr {2 * $unit + $half}]" [$sink getNet] $sink]
}
set sink [sink_iterm u_column0 ring_scan_in]
dict lappend chains ring_clk [list ring [$sink getNet] $sink]
