# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/clock_arrival.tcl
estimate_parasitics -placement

# List the points of a tree below a net
# The walk passes buffers and stops at gates and registers, so every point stays on the net's own clock.
# Each point is {pin net x y}, with the driver of the net itself first.
proc tree_points {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    set points [list [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
  } else {
    set port [lindex [$net getBTerms] 0]
    set points [list [list [$port getName] $net 0.0 0.0]]
  }
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {_buf_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm X]
      set box [$inst getBBox]
      lappend points [list "[$inst getName]/X" [$out getNet] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      lappend queue [$out getNet]
    }
  }
  return $points
}

# Pick the point nearest to a wanted arrival
# Points within the tolerance of the wanted arrival compete on distance to the macro.
proc pick_point {points arrivals wanted x y} {
  set tolerance 0.1
  set best ""
  set best_score 1e9
  foreach point $points arrival $arrivals {
    if {$arrival eq ""} {
      continue
    }

    # Skip a point whose net already drives as many pins as Liberty allows
    if {[llength [[lindex $point 1] getITerms]] > $::env(CLOCK_MAX_FANOUT)} {
      continue
    }
    set miss [expr {abs($arrival - $wanted)}]
    set distance [expr {abs([lindex $point 2] - $x) + abs([lindex $point 3] - $y)}]
    set score [expr {$miss <= $tolerance ? $distance / 1e4 : 1.0 + $miss}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $point $arrival]
    }
  }
  return $best
}

# Hang each SRAM's clock pins on an early branch
# A buffer beside the chosen tree point drives the macro's clock pins. The point is picked so that the macro's clock
# leads the mean of the registers around it by the wanted offset; a second pass corrects for the branch's own delay.
set offset $::env(SRAM_CLOCK_OFFSET)
set branch_cell $::env(SRAM_CLOCK_BUFFER)
set branch_guess 0.25
set index 0
set branches {}
dict for {net_name entries} $::sram_clock_nets {
  set net [$block findNet $net_name]
  set points [tree_points $net]
  set arrivals {}
  foreach point $points {
    set pin [get_pins -quiet [lindex $point 0]]
    lappend arrivals [expr {$pin eq "" ? 0.0 : [clock_arrival $pin slow clk]}]
  }
  set macros [dict create]
  set served [dict create]
  foreach entry $entries {
    dict lappend macros [lindex $entry 0] [lindex $entry 1]
    dict set served [lindex $entry 0] [expr {[llength $entry] > 2 ? [lindex $entry 2] : [lindex $entry 0]}]
  }
  dict for {instance_name pin_names} $macros {
    set inst [$block findInst $instance_name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Time the macro itself, also where a copied gate stands in front of it
    set macro_name [dict get $served $instance_name]
    set around [mean_arrival [registers_around [get_cells $macro_name]] slow clk]

    # Join the pins to the first pick and buffer them there
    set pick [pick_point $points $arrivals [expr {$around - $offset - $branch_guess}] $x $y]
    if {$pick eq ""} {
      error "no point of the tree below $net_name can take the clock branch of $instance_name"
    }
    lassign $pick point tap_arrival
    lassign $point tap_pin tap_net tap_x tap_y
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $tap_net
    }
    set loads [lmap pin_name $pin_names { get_pins "$instance_name/$pin_name" }]
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $loads -location [list $tap_x $tap_y] \
      -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]

    estimate_parasitics -placement
    set sram_pin [get_pins "$instance_name/[lindex $pin_names 0]"]
    if {$macro_name ne $instance_name} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getInst] getName] eq [[$block findInst $macro_name] getName]} {
          set sram_pin [get_pins "$macro_name/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set branch [expr {[clock_arrival $sram_pin slow clk] - $tap_arrival}]

    # Move the buffer's input to a better point once the branch delay is known
    lassign [pick_point $points $arrivals [expr {$around - $offset - $branch}] $x $y] point tap_arrival
    lassign $point new_pin new_net new_x new_y
    if {$new_pin ne $tap_pin} {
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set input [$buffer_inst findITerm A]
      $input disconnect
      $input connect $new_net
      $buffer_inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
      estimate_parasitics -placement
      set tap_pin $new_pin
    }
    set lead [expr {$around - [clock_arrival $sram_pin slow clk]}]
    puts [format "clock tree: %-55s from %-45s leads its registers by %.3f ns" $macro_name $tap_pin $lead]
    lappend branches [list [get_full_name $buffer] $sram_pin $macro_name $x $y $points]

    # Keep the repairs off the branch, which this script places and moves itself
    set_dont_touch $buffer
    incr index
  }
}
detailed_placement

# Read the constraints again on the built tree
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners in both modes
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Move a branch that the repair left off its lead
# Branches that share a tree point load it for each other, and the constraints move the arrivals, so a macro can
# end away from its lead. Its buffer then tries up to three other points, each picked with the branch delay
# measured at the last, and keeps the one whose lead comes nearest the offset. An earlier SRAM clock gives its
# read path and the hold at its inputs more time and takes it from input setup, which has nanoseconds to spare.
set moved 0
foreach branch $branches {
  lassign $branch buffer_name sram_pin macro_name x y points
  set around [mean_arrival [registers_around [get_cells $macro_name]] slow clk]
  set lead [expr {$around - [clock_arrival $sram_pin slow clk]}]
  if {abs($lead - $offset) <= $::env(SRAM_CLOCK_TOLERANCE)} {
    continue
  }
  set buffer_inst [$block findInst $buffer_name]
  set input [$buffer_inst findITerm A]
  set best [list $lead [$input getNet] [$buffer_inst getLocation] ""]
  set first_lead $lead
  unset_dont_touch [get_cells $buffer_name]
  for {set try 0} {$try < 3 && abs([lindex $best 0] - $offset) > $::env(SRAM_CLOCK_TOLERANCE)} {incr try} {
    set branch_delay [expr {[clock_arrival $sram_pin slow clk] - [clock_arrival [get_pins $buffer_name/A] slow clk]}]
    set arrivals [lmap point $points {
      set pin [get_pins -quiet [lindex $point 0]]
      expr {$pin eq "" ? 0.0 : [clock_arrival $pin slow clk]}
    }]
    lassign [pick_point $points $arrivals [expr {$around - $offset - $branch_delay}] $x $y] point tap_arrival
    lassign $point new_pin new_net new_x new_y
    $input disconnect
    $input connect $new_net
    $buffer_inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
    estimate_parasitics -placement
    set new_lead [expr {$around - [clock_arrival $sram_pin slow clk]}]
    if {abs($new_lead - $offset) < abs([lindex $best 0] - $offset)} {
      set best [list $new_lead $new_net [$buffer_inst getLocation] $new_pin]
    }
  }

  # Keep the best point found
  lassign $best best_lead best_net best_location best_pin
  $input disconnect
  $input connect $best_net
  $buffer_inst setLocation {*}$best_location
  estimate_parasitics -placement

  # Delay a branch that still leads too far
  # Where the tree has no point between two levels, small buffers in front of the branch take up the rest.
  set delays 0
  while {$best_lead > $offset + $::env(SRAM_CLOCK_TOLERANCE) && $delays < 6} {
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_BUFFER) -load_pins [get_pins $buffer_name/A] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    set best_lead [expr {$around - [clock_arrival $sram_pin slow clk]}]
    incr delays
  }
  set_dont_touch [get_cells $buffer_name]
  if {$delays} {
    puts [format "clock tree: %-55s %d delay buffers, leads by %.3f ns" $macro_name $delays $best_lead]
    incr moved
    continue
  }
  if {$best_pin eq ""} {
    puts [format "clock tree: %-55s kept at %.3f ns, no nearer point found" $macro_name $first_lead]
    continue
  }
  puts [format "clock tree: %-55s moved to %-45s leads by %.3f ns, was %.3f ns" $macro_name $best_pin $best_lead $first_lead]
  incr moved
}
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
}

# Report the tree and the stage
set ::clock_report_name cts_clock
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/stage_report.tcl
stage_report cts
