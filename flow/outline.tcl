# Outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the scan twins
set twin [dict create]
foreach {plain scan} $::env(SCAN_FLOP_PAIRS) {
  dict set twin $plain [$db findMaster $scan]
}

# Sum cell and macro area
# Flops are counted as their scan twins, which replace them right after the floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $twin [$master getName]]} {
    set scan [dict get $twin [$master getName]]
    set scan_area [expr {double([$scan getWidth]) * [$scan getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}

# Allow for the cells that the flow adds
# The clock tree, repair, taps and antenna cells add a share of the scan netlist's cell area by the end of routing.
set growth [expr {($cell_area + $scan_growth) * $::env(FLOORPLAN_GROWTH_PERCENT) / 100.0}]

# Derive the core from the utilization
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set filled_area [expr {$cell_area + $scan_growth + $growth + $macro_area}]
set core_area [expr {$filled_area / $utilization}]

# Solve the die height
# The die is aspect times as wide as high, and the core lies a margin inside it on every side.
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set b [expr {2.0 * $aspect * $margin_y + 2.0 * $margin_x}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap to rows and sites
set core_height [expr {ceil(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2.0 * $margin_x}]

# Hold the outline of the RTL freeze
# Once the outline is frozen, the die keeps its size whatever the synthesis gives, and the derivation above only
# reports what the utilization target alone would ask for.
set wanted_um2 [expr {$die_width * $die_height}]
if {[info exists ::env(FLOORPLAN_DIE_SIZE)] && $::env(FLOORPLAN_DIE_SIZE) ne ""} {
  lassign $::env(FLOORPLAN_DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin_x}]
  set core_height [expr {$die_height - 2.0 * $margin_y}]
  puts [format "outline: the utilization target alone would ask for %.3f mm2; the die stays at its frozen size" \
    [expr {$wanted_um2 / 1e6}]]
}

# Cap the die at the outline limit
# The outline limit is a sign-off goal. Where the utilization target would need a larger die, the die stays at the
# limit and the core fills more, which the floorplan check then reports as a miss.
set limit $::env(FLOORPLAN_MAX_DIE_AREA)
set capped [expr {$die_width * $die_height > $limit}]
if {$capped} {
  set core_height [expr {floor((sqrt($limit / $aspect) - 2.0 * $margin_y) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin_y}]
  set die_width [expr {floor($aspect * $die_height / $site_width) * $site_width}]
  set core_width [expr {$die_width - 2.0 * $margin_x}]
}
set die_um2 [expr {$die_width * $die_height}]
set reached [expr {100.0 * $filled_area / ($core_width * $core_height)}]

# Report the derivation
set lines {}
lappend lines [format "standard cells   %12.0f um2  (%d flops)" $cell_area $flop_count]
lappend lines [format "scan growth      %12.0f um2" $scan_growth]
lappend lines [format "flow growth      %12.0f um2  (%s%%)" $growth $::env(FLOORPLAN_GROWTH_PERCENT)]
lappend lines [format "macros           %12.0f um2  (%d)" $macro_area $macro_count]
lappend lines [format "core at %.0f%%    %12.0f um2" [expr {100 * $utilization}] $core_area]
lappend lines [format "core             %9.2f x %7.2f um  (%.2f%% filled when routed)" $core_width $core_height $reached]
lappend lines [format "die              %9.2f x %7.2f um  (%.3f mm2, aspect %.3f)" $die_width $die_height [expr {$die_um2 / 1e6}] [expr {$die_width / $die_height}]]
lappend lines [format "lane slot        %9.2f um" [expr {$core_width / max(1, $macro_count / 4)}]]
file mkdir $::env(REPORTS_DIR)
set record [open $::env(REPORTS_DIR)/outline.rpt w]
foreach line $lines {
  puts "outline: $line"
  puts $record $line
}
close $record

# Tell a capped outline, and stop where the cells cannot fit
if {$capped} {
  puts [format "outline: the die at %.0f%% would take %.3f mm2, so it is held at the %.3f mm2 limit and the core fills %.2f%%" \
    [expr {100 * $utilization}] [expr {$wanted_um2 / 1e6}] [expr {$limit / 1e6}] $reached]
}
if {$reached > 90.0} {
  error "the cells and macros would fill [format %.1f $reached]% of the core"
}

# Hand the outline to the floorplan
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
