# Synthesis of mtb

# Collect inputs
set top $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS)
file mkdir $results

# Read libraries
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_STDCELL_LIB)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Keep every register of the text
# The sign-off register check pairs netlist and RTL registers by name, so none may be joined or dropped.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Name the reset inputs
set_reset_inputs {rst_n ring_rst_n}

# Tie constants per pin
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the design
read_rtl -top $top {*}$::env(SYNTH_PARAMETERS) {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT)
report_results
report_checks -path_count 10 -group_path_count 10 > $results/synth_paths.rpt
report_cell_usage -flat > $results/synth_cells.rpt

# Split registers by unit
# Flat synthesis names only registers and macros after their module, so the logic between them is counted as a whole.
set register_area [dict create]
set register_count [dict create]
foreach cell [all_registers -cells] {
  if {[get_property $cell is_macro]} {
    continue
  }
  set unit top
  regexp {^\\?([^.]+)\.} [get_full_name $cell] -> unit
  regsub {^gen_lane\\?\[(\d+)\\?\]$} $unit {lane_\1} unit
  set area [get_property $cell area]
  dict incr register_count $unit
  if {[dict exists $register_area $unit]} {
    set area [expr {$area + [dict get $register_area $unit]}]
  }
  dict set register_area $unit $area
}
set total_cells 0
set total_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total_cells
  set total_area [expr {$total_area + $area}]
}
set report [open $results/synth_units.rpt w]
puts $report [format "%-24s %10s %14s" unit registers area_um2]
foreach unit [lsort [dict keys $register_area]] {
  puts $report [format "%-24s %10d %14.1f" $unit [dict get $register_count $unit] [dict get $register_area $unit]]
}
puts $report [format "%-24s %10d %14.1f" "all standard cells" $total_cells $total_area]
puts $report [format "%-24s %10s %14.1f" "macros" "" $macro_area]
close $report

# Write the netlist
write_netlist $results/$top.v
