set period 1111
set ring_period 10000

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# FUNCTIONAL MODE
# The scan enable is low for the whole mode. Its transitions are timed in the
# shift mode, at the shift clock.
set_case_analysis 0 [get_ports scan_en]

# PARTITION CONSTANTS
# Tags run from 0 to 15 with REMOTE_READS at 16, so each partition ties bit 4 of
# the request tag (request bit 6) low and its timing view has no arc for it.
set_case_analysis 0 [get_pins {u_column*/xbar_req_out_data[6]}]

# OCV
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate. They are
# seen only when the partitions are timed flat.
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or carries held data qualified by one, so each direction keeps a
# bound of one core period on the data and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# DRIVERS AND LOADS
# The hand-off timing views are written without the driving cell, which
# would otherwise be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# INPUT STREAM
set_input_delay {*}$core -max 445 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 445 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# OUTPUT STREAM
set_output_delay {*}$core -max 555 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core -max 555 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# CORE RESET AND SCAN
set_input_delay {*}$core -max 445 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# REGISTER RING
set ring_inputs [get_ports {ring_rst_n ring_scan_in ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_scan_out ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
