# Detailed route stage

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow lib common.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

load_stage groute
apply_route_adjustments

# Route on the global routes' guides, with the router's own antenna cure at the end
detailed_route -output_drc [report_path route drc.rpt] -verbose 1
report_stage detailed_route [expr {[clock seconds] - $start}]

# Fill the rows, with decap wherever three sites or more are free
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routed design with the router's checker and the antenna rules
check_routed_rules route
check_supplies [list $power_net $ground_net]

estimate_parasitics -global_routing
report_stage route [expr {[clock seconds] - $start}]
save_stage route

