# Before global routing

# Time both modes in the repair after the route
source $::env(FLOW_DIR)/modes.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)

# Adjust the layers
source $::env(FLOW_DIR)/grt_layers.tcl
