set stage_input 5_stitch.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
# Sizing, pin swaps and Vt swaps only, so that the slack read here comes from
# the logic itself and not from buffers added to it.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_gate_cloning -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLY CHECK
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(PROJECT_ROOT)/flow/report_timing.tcl
write_db $::env(RESULTS_DIR)/6_detail_place.odb
