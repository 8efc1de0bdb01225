# Placement report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Report timing at the slow corner
set lines {}
lappend lines [format "setup wns %.3f ns" [sta::worst_slack -max]]
lappend lines [format "setup tns %.2f ns" [sta::total_negative_slack -max]]
lappend lines [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
lappend lines [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set record [open $::env(REPORTS_DIR)/place_summary.rpt w]
foreach line $lines {
  puts "place: $line"
  puts $record $line
}
close $record

# Keep the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_paths.rpt
