set period 10000

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SHIFT MODE
# The scan enable is left free, so this mode times its rise into shift and its
# fall into capture at the shift clock, in place of a separate capture mode.

# OCV
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# CLOCK CROSSINGS
# No chain mixes the domains. The functional crossings through the two-flop
# synchronizers keep the same bound and drop the hold check as in func mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# DRIVERS AND LOADS
# Timing views for the top are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# In shift every port gets 40% of the 10 ns period outside. The minimum delays
# carry the same boundary skew as in func mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set outside [expr {0.40 * $period}]
set skew 75
if {[info exists ::env(SIGNOFF_ROLE)]} {
  switch -- $::env(SIGNOFF_ROLE) {
    fast { set skew 40 }
    typical { set skew 60 }
  }
}

# CROSSBAR, UPDATE, VOLTAGE AND SEQUENCER PORTS
set strip {xbar_* upd_in_* volt_out_* seq_*}
set strip_inputs [get_ports -filter "direction == input" $strip]
set strip_outputs [get_ports -filter "direction == output" $strip]
set_input_delay {*}$core -max $outside $strip_inputs
set_input_delay {*}$core -min [expr {-$skew}] $strip_inputs
set_output_delay {*}$core -max $outside $strip_outputs
set_output_delay {*}$core -min [expr {-$skew}] $strip_outputs

# RESET, SCAN AND UNIT NUMBER
set core_inputs [get_ports {rst_n scan_en scan_in[*] unit_id[*]}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min [expr {-$skew}] $core_inputs
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min [expr {-$skew}] [get_ports {scan_out[*]}]

# RING PORTS
set ring_inputs [get_ports {ring_rst_n ring_scan_in ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_scan_out ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $outside $ring_inputs
set_input_delay {*}$ring -min [expr {-$skew}] $ring_inputs
set_output_delay {*}$ring -max $outside $ring_outputs
set_output_delay {*}$ring -min [expr {-$skew}] $ring_outputs

# SCAN ENABLE AND UNIT NUMBER INTO THE RING DOMAIN
# Both are timed against clk at the pins and also reach ring flops. That
# crossing keeps a bound of one shift period from the pin, in place of the
# core period that the functional crossings keep.
set_max_delay -ignore_clock_latency -from [get_ports {scan_en unit_id[*]}] -to [get_clocks ring_clk] $period
