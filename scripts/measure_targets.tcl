# Utilization and clock targets

# Bounds
# Each row gives a figure's key, its lowest and highest value ("-" for none), its unit and the section of the
# specification that sets it. Clock bounds hold at the slow corner of the routed layout; fast figures are reported.
set bounds {
  utilization     60.5  63.5  %   "Floorplan"
  below_spread    -     0.10  ns  "Clock tree"
  bank_offset     -     0.10  ns  "Clock tree"
  group_skew      -     0.25  ns  "Clock tree"
  sram_lead       0.6   1.0   ns  "Clock tree"
  insertion_mean  -     2.5   ns  "Clock tree"
}
set bound_corner slow

# Check the settings
foreach name {LAYOUT_STAGE DEF REPORT TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "targets: ERROR $name is not set"
    exit 2
  }
}
set stage $::env(LAYOUT_STAGE)
if {$stage ni {placed routed}} {
  puts "targets: ERROR LAYOUT_STAGE is $stage, not placed or routed"
  exit 2
}
set inputs [list $::env(DEF) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
if {$stage eq "routed"} {
  foreach name {SPEF SDC SLOW_LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "targets: ERROR $name is not set"
      exit 2
    }
  }
  lappend inputs $::env(SPEF) $::env(SDC) {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "targets: ERROR cannot read $path"
    exit 2
  }
}

# Read the libraries
if {$stage eq "routed"} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Note the layout's dates
# The flow rewrites its results in place, so a layout that changes while it is read is no measurement.
set layout [list $::env(DEF)]
if {$stage eq "routed"} {
  lappend layout $::env(SPEF)
}
set dates [lmap path $layout { file mtime $path }]

# Read the layout
puts "targets: reading the $stage layout $::env(DEF)"
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the table rows
# A row holds a figure, its corner, value, unit, bound, section and verdict. A figure that can't be measured fails,
# and one without a bound is only reported.
set rows {}
set failures 0
set checked 0
proc bound_of {key} {
  foreach {name low high unit section} $::bounds {
    if {$name eq $key} {
      return [list $low $high $unit $section]
    }
  }
  error "no bound named $key"
}
proc add_row {figure corner value unit {key ""} {binding 1}} {
  set verdict "-"
  set bound "-"
  set section "-"
  if {$value eq ""} {
    set verdict "FAIL, not measured"
    set text "-"
    incr ::failures
  } else {
    set text [format "%.3f" $value]
  }
  if {$key ne "" || $value eq ""} {
    incr ::checked
  }
  if {$key ne "" && $value ne ""} {
    lassign [bound_of $key] low high bound_unit section
    set bound [expr {$low eq "-" ? "<= $high" : $high eq "-" ? ">= $low" : "$low to $high"}]
    set within [expr {($low eq "-" || $value >= $low) && ($high eq "-" || $value <= $high)}]
    if {$within} {
      set verdict pass
    } elseif {$binding} {
      set verdict FAIL
      incr ::failures
    } else {
      set verdict "miss, not binding"
    }
  }
  lappend ::rows [list $figure $corner $text $unit $bound $section $verdict]
}

proc add_note {figure corner value} {
  set text "-"
  if {$value ne ""} {
    set text [format "%.3f" $value]
  }
  lappend ::rows [list $figure $corner $text ns - - -]
}

# Sort the cells
# Every placed cell counts except fill; tie, antenna, tap and clock tree cells are listed apart.
set classes [dict create]
foreach class {macro logic clock_tree tie antenna tap fill} {
  dict set classes $class [list 0 0.0]
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  set output_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set output_clock 1
    }
  }
  if {[$master isBlock]} {
    set class macro
    lappend macros $inst
  } elseif {[$master isFiller]} {
    set class fill
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set class antenna
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {_tie(hi|lo)} [$master getName]]} {
    set class tie
  } elseif {$output_clock} {
    set class clock_tree
  } else {
    set class logic
  }
  lassign [dict get $classes $class] count sum
  dict set classes $class [list [incr count] [expr {$sum + $area}]]
}

# Measure the core
# The core is the area that the rows span, which the floorplan sets a margin inside the die.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "targets: core %.2f x %.2f um, %.2f um and %.2f um inside the die" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] [expr {([$core xMin] - [$die xMin]) / double($dbu)}] \
  [expr {([$core yMin] - [$die yMin]) / double($dbu)}]]

# Hold the utilization to its bound
# Only the routed figure can fail; the placed one shows how much the later stages may add.
set filled 0.0
set census {}
dict for {class entry} $classes {
  lassign $entry count sum
  set counted [expr {$class ne "fill"}]
  lappend census [format "%-10s %7d cells %12.0f um2  %s" $class $count $sum [expr {$counted ? "counted" : "not counted"}]]
  puts "targets: [lindex $census end]"
  if {$counted} {
    set filled [expr {$filled + $sum}]
  }
}
set utilization [expr {$core_area > 0 ? 100.0 * $filled / $core_area : ""}]
if {![llength $macros]} {
  set utilization ""
  puts "targets: the layout holds no macro"
}
add_row "utilization, cells and [llength $macros] macros over the core" - $utilization % utilization [expr {$stage eq "routed"}]

# Time the routed layout
# The clock figures need the built tree and its extracted wires, so the placed layout stops here.
if {$stage eq "routed"} {
  puts "targets: reading $::env(SPEF) for both corners"
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)

  # Read the clocks on the built tree
  # The constraints' port budgets count from the registers' mean arrival once the tree is marked as built.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source [file join [file dirname [file normalize [info script]]] .. flow clock_arrival.tcl]

  # Capture a report in the caller's frame
  # OpenROAD's own with_output_to_variable runs its body in a frame of its own and drops any error, so
  # clock_arrival would see no report at all and every arrival would read as missing.
  proc with_output_to_variable {var_name body} {
    upvar 1 $var_name var
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} result]
    set var [sta::redirect_string_end]
    if {$failed} {
      error $result
    }
    return $result
  }

  # Find the register clock pins of each clock
  set clock_pins [dict create]
  foreach name {clk ring_clk} {
    if {[get_clocks -quiet $name] eq ""} {
      puts "targets: the constraints define no clock $name"
      dict set clock_pins $name {}
      continue
    }
    dict set clock_pins $name [lmap pin [all_registers -clock $name -edge_triggered -clock_pins] {
      expr {[register_clock_pin $pin] ? $pin : [continue]}
    }]
  }

  # Find the macros and the clock gates by name
  # Each lane has one gate and so has the formatter; a gate that is missing or drives no clock is a failure.
  set sram_cells {}
  set cells_by_name [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[macro_cell $cell]} {
      lappend sram_cells $cell
    } else {
      dict set cells_by_name [get_full_name $cell] $cell
    }
  }
  set lanes {}
  foreach cell $sram_cells {
    if {[regexp {^gen_lane\[(\d+)\]\.} [get_full_name $cell] -> lane] && $lane ni $lanes} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -integer $lanes]
  puts "targets: [llength $sram_cells] macros in lanes [join $lanes {, }]"
  set gate_names [lmap lane $lanes { string cat "gen_lane\[$lane\].u_lane.u_clock_gate.u_cell" }]
  lappend gate_names u_formatter.u_clock_gate.u_cell
  set gates [dict create]
  foreach name $gate_names {
    if {![dict exists $cells_by_name $name]} {
      puts "targets: no clock gate $name"
      continue
    }
    set cell [dict get $cells_by_name $name]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set input ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set input $pin
      }
    }
    if {$output eq "" || $input eq "" || ![sta::is_clock $output]} {
      puts "targets: $name passes no clock"
      continue
    }
    dict set gates $name [list $input $output]
  }

  # Sort the core clock's registers by gate
  # Lockup latches below a gate are no edge-triggered registers, so they stay out of its group.
  set registers [dict create]
  foreach pin [dict get $clock_pins clk] {
    dict set registers [get_full_name $pin] 1
  }
  set gated [dict create]
  set below [dict create]
  dict for {name pins} $gates {
    lassign $pins input output
    set members {}
    set others 0
    foreach pin [get_fanout -from $output -endpoints_only] {
      if {[dict exists $registers [get_full_name $pin]]} {
        lappend members $pin
        dict set gated [get_full_name $pin] $name
      } elseif {[register_clock_pin $pin]} {
        incr others
      }
    }
    dict set below $name $members
    if {$others} {
      puts "targets: $name also clocks $others latches"
    }
  }
  set ungated [lmap pin [dict get $clock_pins clk] { expr {[dict exists $gated [get_full_name $pin]] ? [continue] : $pin} }]

  # Find the register bank gates and their registers
  # Every other gate cell that clocks registers is one, nested below a lane's gate or on the ungated tree.
  set banks [dict create]
  foreach cell [dict values $cells_by_name] {
    set name [get_full_name $cell]
    if {$name in $gate_names || ![string match *slgcp* [get_property $cell ref_name]]} {
      continue
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set members [lmap pin [get_fanout -from $output -endpoints_only] {
      expr {[dict exists $registers [get_full_name $pin]] ? $pin : [continue]}
    }]
    if {[llength $members]} {
      set first [get_full_name [lindex $members 0]]
      dict set banks $name [list [expr {[dict exists $gated $first] ? "below [dict get $gated $first]" : "ungated"}] $members]
    }
  }
  puts "targets: [dict size $banks] register bank gates"

  # List the SRAM clock pins that each macro should have
  # The wrappers tie the BIST clocks, so only the functional clock pins are expected to carry clk.
  set sram_pins {}
  set around [dict create]
  foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port ne "" && [get_property $port is_clock] && ![string match *BIST* [get_name $pin]]} {
        lappend sram_pins $pin
      }
    }
    dict set around [get_full_name $cell] [registers_around $cell]
  }
  set reached [llength [sram_clock_pins]]
  puts "targets: [llength $sram_pins] SRAM clock pins, $reached reached by a clock"

  # Measure each corner
  foreach corner {slow fast} {
    puts "targets: measuring the $corner corner"
    set binding [expr {$corner eq $bound_corner}]
    set arrivals [dict create]

    # Insertion delay and skew at the registers
    dict for {clock pins} $clock_pins {
      set times {}
      foreach pin $pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time ne ""} {
          dict set arrivals $clock [get_full_name $pin] $time
          lappend times $time
        }
      }
      set count [llength $times]
      if {$count < [llength $pins] || !$count} {
        puts "targets: $corner $clock reaches $count of [llength $pins] registers"
      }
      set times [lsort -real $times]
      set mean [expr {$count && $count == [llength $pins] ? [tcl::mathop::+ {*}$times] / $count : ""}]
      set low [lindex $times 0]
      set high [lindex $times end]
      set skew [expr {$mean ne "" ? $high - $low : ""}]
      add_row "$clock insertion mean, $count registers" $corner $mean ns [expr {$binding ? "insertion_mean" : ""}]
      add_row "$clock insertion min" $corner [expr {$mean ne "" ? $low : ""}] ns
      add_row "$clock insertion max" $corner [expr {$mean ne "" ? $high : ""}] ns
      add_row "$clock skew at the registers" $corner $skew ns
    }

    # Clock gate inputs
    # The builder balances the registers below the gates, not the gates, so the inputs are only reported.
    set gate_times {}
    foreach name $gate_names {
      set time [expr {[dict exists $gates $name] ? [clock_arrival [lindex [dict get $gates $name] 0] $corner clk] : ""}]
      add_row "clk at gate $name" $corner $time ns
      if {$time ne ""} {
        lappend gate_times $time
      }
    }
    if {[llength $gate_times] == [llength $gate_names]} {
      add_note "clk spread of the [llength $gate_names] gate inputs" $corner \
        [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}]
    }

    # Skew and mean arrival below each gate, and skew of the ungated registers
    set groups [dict create]
    foreach name $gate_names {
      dict set groups "below $name" [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
    }
    dict set groups "ungated" $ungated
    set group_means [dict create]
    set all_means [dict create]
    set lane_means [dict create]
    dict for {group pins} $groups {
      set times [lmap pin $pins {
        set name [get_full_name $pin]
        expr {[dict exists $arrivals clk $name] ? [dict get $arrivals clk $name] : [continue]}
      }]
      set complete [expr {[llength $times] && [llength $times] == [llength $pins]}]
      set skew [expr {$complete ? [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] : ""}]
      set mean [expr {$complete ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
      add_row "clk skew $group, [llength $pins] registers" $corner $skew ns [expr {$binding ? "group_skew" : ""}]
      add_note "  mean arrival" $corner $mean
      if {$complete && $group ne "ungated"} {
        dict set group_means $group $mean
      }
      if {$complete} {
        dict set all_means $group $mean
      }
      if {$complete && [regexp {gen_lane\[(\d+)\]} $group -> lane]} {
        dict set lane_means $lane $mean
      }
    }
    set means [dict values $group_means]
    set spread [expr {[llength $means] == [llength $gate_names] ?
                      [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] : ""}]
    add_row "clk spread of the mean arrival below the [llength $gate_names] gates" $corner $spread ns \
      [expr {$binding ? "below_spread" : ""}]

    # Mean arrival below each register bank gate against the mean of its group
    # The tree builder balances a nested gate's registers with the rest of the group, so the offset stays small.
    set offsets {}
    dict for {name entry} $banks {
      lassign $entry group pins
      set times [lmap pin $pins {
        set pin_name [get_full_name $pin]
        expr {[dict exists $arrivals clk $pin_name] ? [dict get $arrivals clk $pin_name] : [continue]}
      }]
      set offset ""
      if {[llength $times] == [llength $pins] && [dict exists $all_means $group]} {
        set offset [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $all_means $group])}]
        lappend offsets $offset
      }
      add_row "clk mean below bank gate $name, [llength $pins] registers, off the $group mean" $corner $offset ns \
        [expr {$binding ? "bank_offset" : ""}]
    }
    if {[llength $offsets]} {
      add_note "largest offset of the [llength $offsets] bank gates" $corner [tcl::mathfunc::max {*}$offsets]
    }

    # SRAM clock lead over its own lane's registers
    # The lane's registers are those below its clock gate. The lead over the registers that trade data with the
    # macro, which the flow aims at, and the pin's own arrival are shown below it without a bound.
    foreach pin $sram_pins {
      set name [get_full_name $pin]
      set time [clock_arrival $pin $corner clk]
      set lane ""
      regexp {^gen_lane\[(\d+)\]} $name -> lane
      set lead ""
      if {$time ne "" && [dict exists $lane_means $lane]} {
        set lead [expr {[dict get $lane_means $lane] - $time}]
      }
      add_row "sram $name lead over lane $lane" $corner $lead ns [expr {$binding ? "sram_lead" : ""}]
      add_note "  clk at the pin" $corner $time
      set times [lmap around_pin [dict get $around [get_full_name [get_cells -of_objects $pin]]] {
        set around_name [get_full_name $around_pin]
        expr {[dict exists $arrivals clk $around_name] ? [dict get $arrivals clk $around_name] : [continue]}
      }]
      set around_lead ""
      if {$time ne "" && [llength $times]} {
        set around_lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $time}]
      }
      add_note "  lead over the [llength $times] registers around the macro" $corner $around_lead
    }
  }
}

# Print and keep the table
set dated [lmap path $layout date $dates { format "%s of %s" $path [clock format $date -format "%Y-%m-%d %H:%M:%S" -gmt 1] }]
set lines [list "Targets on the $stage layout [join $dated { with }] UTC" "" {*}$census \
  [format "core       %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] "" \
  [format "%-80s %-6s %9s %-4s %-12s %-12s %s" figure corner measured unit bound section verdict]]
foreach row $rows {
  lassign $row figure corner text unit bound section verdict
  lappend lines [format "%-80s %-6s %9s %-4s %-12s %-12s %s" $figure $corner $text $unit $bound $section $verdict]
}
foreach path $layout date $dates {
  if {[file mtime $path] != $date} {
    lappend lines "FAIL, $path changed while it was read"
    incr failures
  }
}
lappend lines "$failures of $checked checked rows failed on the $stage layout" ""
set record [open $::env(REPORT) a]
foreach line $lines {
  puts "targets: $line"
  puts $record $line
}
close $record
exit [expr {$failures ? 1 : 0}]
