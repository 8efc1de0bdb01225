# After detailed routing and fill

# Time the routed layout on extracted wires in both modes
source $::env(FLOW_DIR)/modes.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef

# Report the stage and the tree
source $::env(FLOW_DIR)/stage_report.tcl
stage_report route
set ::clock_report_name route_clock
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
