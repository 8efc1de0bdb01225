# Congestion picture

foreach name {DEF TECH_LEF SC_LEF ADDITIONAL_LEFS PICTURE MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYERS_TCL} {
  if {![info exists ::env($name)]} {
    puts "congestion_picture: $name is not set"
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
puts "congestion_picture: read $::env(DEF)"

# Route it globally with the flow's layers and adjustments
# The picture's router is not the flow's, so it shows where the demand lies rather than the flow's own overflow.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(GRT_LAYERS_TCL)
global_route -allow_congestion
puts "congestion_picture: routed"

# Draw the congestion over the cells
set picture [file normalize $::env(PICTURE)]
file delete -force $picture
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $picture
if {![file exists $picture]} {
  puts "congestion_picture: no picture was written"
  exit 1
}
puts "congestion_picture: wrote $picture"
