# Stage report

# Report timing, cells and area after a stage
# Setup and hold are given at each corner; cell count and area leave out the macros and the filler cells.
proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend lines [format "%s setup wns %.3f ns, tns %.2f ns; hold wns %.3f ns, tns %.2f ns" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  set cells 0
  set fillers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  lappend lines [format "cells %d, cell area %.0f um2, macro area %.0f um2, fillers %d" $cells $cell_area $macro_area $fillers]
  lappend lines [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  set record [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $record $line
  }
  close $record
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt
}
