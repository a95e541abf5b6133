# SCAN CHAINS OF THE PARTITION
# Four core chains, scan_in[i] to scan_out[i], and one ring chain. Each chain
# is one segment from its input port to the buffer of its output port.
set chains [dict create]
for {set i 0} {$i < 4} {incr i} {
  dict lappend chains clk [list "scan$i" [port_net "scan_in\[$i\]"] [port_buffer_input "scan_out\[$i\]"]]
}
dict lappend chains ring_clk [list ring [port_net ring_scan_in] [port_buffer_input ring_scan_out]]
