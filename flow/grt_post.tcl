# After global routing

source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -global_routing
stage_report global_route
set ::clock_report_name global_route_clock
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
