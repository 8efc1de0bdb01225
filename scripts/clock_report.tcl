# Clock tree report

source [file join [file dirname [file normalize [info script]]] .. flow clock_arrival.tcl]

# Collect the register clock pins of each clock
set clock_pins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set clock_pins $name [lmap pin [all_registers -clock $name -edge_triggered -clock_pins] {
    expr {[register_clock_pin $pin] ? $pin : [continue]}
  }]
}

# Find the clock gates
# A gate drives a clock and has an input that is no clock; tree buffers have none.
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[macro_cell $cell]} {
    continue
  }
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  if {$output eq "" || ![sta::is_clock $output]} {
    continue
  }
  set clock_input ""
  set enables 0
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      set clock_input $input
    } else {
      incr enables
    }
  }
  if {$enables && $clock_input ne ""} {
    lappend gates [list $cell $clock_input $output]
  }
}

set lines {}
foreach scene [sta::scenes] {
  set corner [$scene name]

  # Insertion delay and skew at the registers
  dict for {clock pins} $clock_pins {
    set times [lsort -real [lmap pin $pins { expr {[set time [clock_arrival $pin $corner $clock]] eq "" ? [continue] : $time} }]]
    if {![llength $times]} {
      lappend lines [format "%-5s %-9s no register on a propagated clock" $corner $clock]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-5s %-9s registers %6d  insertion mean %.3f min %.3f max %.3f ns  skew %.3f ns" \
      $corner $clock [llength $times] $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }

  # Each clock gate and the registers below it
  foreach gate $gates {
    lassign $gate cell input output
    foreach clock [dict keys $clock_pins] {
      set at [clock_arrival $input $corner $clock]
      if {$at eq ""} {
        continue
      }
      set below [lmap pin [get_fanout -from $output -endpoints_only] { expr {[register_clock_pin $pin] ? $pin : [continue]} }]
      if {![llength $below]} {
        lappend lines [format "%-5s %-9s gate %-45s at %.3f ns, no register below" $corner $clock [get_full_name $cell] $at]
        continue
      }
      lappend lines [format "%-5s %-9s gate %-45s at %.3f ns, %5d registers below at %.3f ns" $corner $clock \
        [get_full_name $cell] $at [llength $below] [mean_arrival $below $corner $clock]]
    }
  }

  # SRAM clock offset against the registers around each macro
  foreach pin [sram_clock_pins] {
    set macro [get_cells -of_objects $pin]
    foreach clock [dict keys $clock_pins] {
      set at [clock_arrival $pin $corner $clock]
      if {$at eq ""} {
        continue
      }
      set around [mean_arrival [registers_around $macro] $corner $clock]
      lappend lines [format "%-5s %-9s sram %-58s at %.3f ns, registers around at %.3f ns, offset %.3f ns" $corner $clock \
        [get_full_name $pin] $at $around [expr {$around - $at}]]
    }
  }
}

# Print and keep the report
# A stage may name the report, so that each stage keeps its own.
set report_name [expr {[info exists ::clock_report_name] ? $::clock_report_name : "clock"}]
set record [open $::env(REPORTS_DIR)/$report_name.rpt w]
foreach line $lines {
  puts "clock: $line"
  puts $record $line
}
close $record
