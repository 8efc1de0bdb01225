# Clock arrival helpers

# Arrival of a clock's rising edge at a pin
# The midpoint of the early and late arrival in ns, as the port budgets take it; empty where the edge arrives
# inverted or not at all.
proc clock_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Tell a macro from a standard cell
proc macro_cell {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Tell a register clock pin from a macro or clock gate pin
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {[macro_cell $cell]} {
    return 0
  }
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 0
    }
  }
  return 1
}

# Clock pins of the registers that exchange data with a macro
proc registers_around {macro} {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]]
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [macro_cell $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin] && [register_clock_pin $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Mean arrival over pins, skipping those the clock misses
proc mean_arrival {pins scene clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $scene $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Clock pins of the SRAMs
proc sram_clock_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    if {![macro_cell $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
