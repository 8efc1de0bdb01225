# Timing by path group

# Check the settings
# CORNER names the corner of LIB_FILES and SPEF, and CHECKS lists setup, hold or both for it.
foreach name {CORNER CHECKS LIB_FILES SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing: ERROR $name is not set"
    exit 2
  }
}
set corner $::env(CORNER)
set checks $::env(CHECKS)
foreach check $checks {
  if {$check ni {setup hold}} {
    puts "timing: ERROR CHECKS holds $check, not setup or hold"
    exit 2
  }
}
set near_slack [expr {[info exists ::env(NEAR_SLACK)] ? $::env(NEAR_SLACK) : 0.32}]
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing: ERROR $name is not set"
    exit 2
  }
}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set layout $::env(DEF)
} elseif {[info exists ::env(NETLIST)] && $::env(NETLIST) ne "" && [info exists ::env(DESIGN_NAME)]} {
  set layout $::env(NETLIST)
} else {
  puts "timing: ERROR neither DEF nor NETLIST with DESIGN_NAME is set"
  exit 2
}
set inputs [list $layout $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) $::env(SPEF) $::env(SDC) \
  {*}$::env(LIB_FILES)]
foreach path $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    puts "timing: ERROR cannot read $path"
    exit 2
  }
}

# Read the libraries and the layout
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
puts "timing: reading $layout"
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  read_def $layout
} else {
  read_verilog $layout
  link_design $::env(DESIGN_NAME)
}

# Read the parasitics ahead of the constraints
# The port budgets are taken from the clock arrival at the registers, which the SDC measures as it is read.
puts "timing: reading $::env(SPEF)"
read_spef -corner $corner $::env(SPEF)

# Stop on parasitics of another layout
# A driver without parasitics is allowed only where its net has no load, as on the SRAMs' unused outputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
if {$first < 0 || ![regexp {^Found (\d+)} [lindex $lines $first] -> unannotated]} {
  puts "timing: ERROR cannot read the parasitic annotation report"
  exit 1
}
set loaded_unannotated {}
foreach line [lrange $lines $first+1 end] {
  set name [string trim $line]
  if {[string match Found* $name]} break
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded_unannotated $name
  }
}
puts "timing: $unannotated drivers without parasitics, [llength $loaded_unannotated] of them with a load"
if {[llength $loaded_unannotated]} {
  puts "timing: ERROR loaded nets without parasitics, first [lindex $loaded_unannotated 0]; the SPEF is not of this layout"
  exit 1
}

# Read the constraints on the built tree
set ::clock_tree_built 1
puts "timing: reading $::env(SDC)"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Sort the pins
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_names [dict create]
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}
proc split_pins {pins} {
  set cells {}
  set macros {}
  foreach pin $pins {
    if {[dict exists $::macro_names [get_full_name [$pin instance]]]} {
      lappend macros $pin
    } else {
      lappend cells $pin
    }
  }
  return [list $cells $macros]
}
lassign [split_pins [all_registers -clock_pins]] register_clocks macro_clocks
lassign [split_pins [all_registers -data_pins]] register_data macro_inputs
set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clock_names [lmap clock [all_clocks] { get_full_name $clock }]
puts "timing: [llength $macros] macros ([llength $macro_clocks] clock pins, [llength $macro_inputs] timed inputs,\
  [llength $macro_outputs] outputs), [llength $register_clocks] registers, [llength $inputs] inputs,\
  [llength $outputs] outputs, clocks $clock_names"
if {![llength $macros] || ![llength $register_clocks]} {
  puts "timing: ERROR the layout has no macros or no registers"
  exit 1
}

# Find the clock gates' enable pins
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == GATE"]
puts "timing: [llength $gate_enables] clock gate enables"

# Name the groups
# Register to register stays within one clock, and the crossings are taken by clock alone, so that each is timed
# by the SDC's bound on it.
set groups {}
foreach clock $clock_names {
  lassign [split_pins [all_registers -clock $clock -clock_pins]] clock_registers
  lassign [split_pins [all_registers -clock $clock -data_pins]] clock_data
  lappend groups "register to register, $clock" [list -from $clock_registers -to $clock_data]
}
lappend groups \
  "SRAM read" [list -from $macro_clocks -through $macro_outputs -to $register_data] \
  "SRAM address and write" [list -from $register_clocks -to $macro_inputs] \
  "input to register" [list -from $inputs -to $register_data] \
  "register to output" [list -from $register_clocks -to $outputs] \
  "input to output" [list -from $inputs -to $outputs] \
  "input to SRAM" [list -from $inputs -to $macro_inputs] \
  "SRAM to output" [list -from $macro_clocks -through $macro_outputs -to $outputs] \
  "clock gate enables" [list -to $gate_enables] \
  "to reset pins" [list -to [all_registers -async_pins]]
foreach from $clock_names {
  foreach to $clock_names {
    if {$from ne $to} {
      lappend groups "crossing $from to $to" [list -from [get_clocks $from] -to [get_clocks $to]]
    }
  }
}
lappend groups "all endpoints" {}

# Find the worst path to each endpoint of a group
# The result maps each endpoint to its slack, startpoint and check, worst first.
proc group_ends {check filters} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set found [dict create]
  foreach {option objects} $filters {
    if {![llength $objects]} {
      return $found
    }
  }
  foreach end [find_timing_paths -path_delay $side {*}$filters -group_path_count 10000000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [$end pin]]
    set slack [get_property $end slack]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue
    set role [expr {[$end is_path_delay] ? "max_delay" : [$end check_role]}]
    if {$check eq "hold" && [$end is_path_delay]} {
      set role min_delay
    }
    dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]] $role]
  }
  return [lsort -real -index {1 0} -stride 2 $found]
}

# Open the report
set fresh [expr {![file exists $::env(REPORT)] || [file size $::env(REPORT)] == 0}]
set report [open $::env(REPORT) a]
proc write_line {line} {
  puts $::report $line
  puts $line
}
set row_format "%-6s %-5s %-34s %9s %9s %7s %5s  %-10s %s -> %s"
if {$fresh} {
  write_line "Timing by path group of $layout under $::env(SDC)"
  write_line "Slack in ns. \"near\" counts endpoints with setup slack under $near_slack ns, \"failing\" those under 0."
  write_line ""
  write_line [format $row_format corner check group endpoints worst near failing "bound" startpoint endpoint]
}
write_line [format "%-6s parasitics %s" $corner $::env(SPEF)]

# Time each group
set started [clock seconds]
foreach check $checks {
  foreach {group filters} $groups {
    set ends [group_ends $check $filters]
    set count [dict size $ends]
    if {!$count} {
      write_line [format $row_format $corner $check $group 0 "no path" - - - - -]
      continue
    }
    lassign [lindex $ends 1] worst startpoint role
    set near 0
    set failing 0
    foreach {endpoint path} $ends {
      set slack [lindex $path 0]
      incr near [expr {$slack < $near_slack}]
      incr failing [expr {$slack < 0.0}]
    }
    if {$check eq "hold"} {
      set near -
    }
    write_line [format $row_format $corner $check $group $count [format %.3f $worst] $near $failing \
                  $role $startpoint [lindex $ends 0]]
  }
}
close $report
puts "timing: $corner [join $checks " and "] timed in [expr {[clock seconds] - $started}] s, table in $::env(REPORT)"
