# Congestion of the global route

# Read the layout
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
read_layout congestion_dump {HEATMAP MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYERS_TCL}

# Route it globally with the flow's layers and adjustments
# OpenROAD's global router stands in for the flow's, so the map shows where the demand lies, not the flow's
# own overflow count.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(GRT_LAYERS_TCL)
global_route -allow_congestion
puts "congestion_dump: routed"

# Write the routing congestion heat map, gcell by gcell
# The heat map is filled only in a session with the graphical interface, which runs off screen here.
set heatmap [file normalize $::env(HEATMAP)]
file delete -force $heatmap
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $heatmap
if {![file exists $heatmap]} {
  puts "congestion_dump: no heat map was written"
  exit 1
}
puts "congestion_dump: wrote $heatmap"
exit
