# Hand-off views of one corner

# Load the routed layout with one corner's libraries
# One corner a session, so that no corner's view takes another's delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Write the timing model
# The model counts from the clock ports, so the chip's source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB) written"

# Write the abstract once
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: $::env(VIEW_LEF) written"
}
