# ECO round 1: setup and hold at the ECO clock

# Read the routed base at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE_ODB)
puts "eco: read $::env(ECO_BASE_ODB)"
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Time both modes on the base's extracted wires
# FUNC_SDC_FILE names the ECO's functional constraints, so both modes are read as the flow reads them after the tree.
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/stage_report.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_spef $::env(RESULTS_DIR)/eco_start.spef
stage_report eco_start

# Count the ends under zero and under the margins
# Each margin adds the measured offset of these nominal wires from sign-off's extraction of the corner.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
foreach {scene side margin} [list slow max 0.0 slow max $setup_margin slow min 0.0 slow min $hold_margin \
                               fast min 0.0 shift_slow min 0.0 shift_fast min 0.0] {
  set ends [llength [sta::find_timing_paths -path_delay $side -scene $scene -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "eco: %-10s %s, %5d ends under %.3f ns" $scene [expr {$side eq "max" ? "setup" : "hold"}] $ends $margin]
}
report_checks -path_delay max -scene slow -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/eco_start_setup_ends.rpt

# Keep the clock tree as it is
# Every clock net and the cell that drives it stay, leaf buffers and the SRAM branches included.
set clock_cells 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
    incr clock_cells
  }
}
puts "eco: $clock_nets clock nets and $clock_cells clock cells kept"

# Take the fill out of the rows
remove_fillers

# Note every instance and net as the base has them
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_nets [$net getName] [net_pins $net]
  }
}

# Route on the flow's layers with its adjustments
source $::env(FLOW_DIR)/layers.tcl
source $::env(FLOW_DIR)/grt_layers.tcl

# Repair setup, then hold, at both corners in both modes
# The base's nets keep their extracted wires, and the repair estimates the nets that it changes.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$::env(ECO_REPAIR_ARGS) \
  {*}$::env(ECO_HOLD_ARGS)

# Sort the instances that the repair touched
set touched [dict create]
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    dict set touched $name added
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    dict set touched $name resized
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict set touched $name moved
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set removed [expr {[dict size $base_cells] + [dict size [dict filter $touched value added]] - [llength [$block getInsts]]}]
puts [format "eco: %d added, %d resized, %d moved, %d removed" [dict size [dict filter $touched value added]] \
  [dict size [dict filter $touched value resized]] [dict size [dict filter $touched value moved]] $removed]

# Legalize the touched cells around the others
# Unchanged cells are locked, so that only new and resized cells find places.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $touched $name] && ([$inst getLocation] ne [lindex [dict get $base_cells $name] 1])} {
    dict set touched $name moved
  }
}

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires taken off $rerouted nets"

# Route the changed nets
set route_report $::env(REPORTS_DIR)/eco_route_drc.rpt
global_route -end_incremental
detailed_route -output_drc $route_report {*}$::env(ECO_ROUTE_ARGS)

# Repair antennas that the new wires broke
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $route_report {*}$::env(ECO_ROUTE_ARGS)
  incr rounds
}

# Stop on a violation that the router left
if {[file size $route_report] > 0} {
  error "eco: the router left violations, listed in $route_report"
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the routed ECO database
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb"

# Time the routed ECO on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
read_spef $::env(RESULTS_DIR)/eco_route.spef
stage_report eco_route
set ::clock_report_name eco_route_clock
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
