# Congestion of the global route

foreach name {DEF TECH_LEF SC_LEF ADDITIONAL_LEFS HEATMAP MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYERS_TCL} {
  if {![info exists ::env($name)]} {
    puts "congestion_dump: $name is not set"
    exit 1
  }
}

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "congestion_dump: read $::env(DEF)"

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
