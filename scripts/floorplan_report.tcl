# Floorplan description

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [format "%.2f" [expr {$value / $dbu}]]
}
proc table_row {out cells} {
  set first 1
  foreach cell $cells {
    puts $out [format "   %s %s" [expr {$first ? "* -" : "  -"}] $cell]
    set first 0
  }
}

set out [open $::env(FLOORPLAN_RST) w]
puts $out "Floorplan of mtb"
puts $out "================"
puts $out ""
puts $out "This file is written by \`\`scripts/floorplan_report.tcl\`\` (\`\`make floorplan-report\`\`) from the floorplan"
puts $out "database of the flow. Do not edit it. Coordinates are in um from the die's south-west corner."
puts $out ""

# Outline and rows
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
puts $out "Outline"
puts $out "-------"
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
table_row $out {Item "Lower left" "Upper right" Size}
table_row $out [list Die "[um [$die xMin]], [um [$die yMin]]" "[um [$die xMax]], [um [$die yMax]]" \
  "[um [$die dx]] x [um [$die dy]] ([format %.3f [expr {[$die dx] * [$die dy] / $dbu / $dbu / 1e6}]] mm2)"]
table_row $out [list Core "[um [$core xMin]], [um [$core yMin]]" "[um [$core xMax]], [um [$core yMax]]" \
  "[um [$core dx]] x [um [$core dy]], [expr {[$core dy] / [[[lindex $rows 0] getSite] getHeight]}] rows of [um [[[lindex $rows 0] getSite] getHeight]] um"]
puts $out ""

# Macros
puts $out "Macros"
puts $out "------"
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
table_row $out {Instance Master "Lower left" Orientation Status}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [lsort -command {apply {{a b} {
    set ba [$a getBBox]
    set bb [$b getBBox]
    expr {[$ba xMin] != [$bb xMin] ? [$ba xMin] - [$bb xMin] : [$ba yMin] - [$bb yMin]}
  }}} $macros] {
  set box [$inst getBBox]
  table_row $out [list "``[string map {\\ {}} [$inst getName]]``" "``[[$inst getMaster] getName]``" "[um [$box xMin]], [um [$box yMin]]" \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts $out ""

# Blockages
puts $out "Placement blockages"
puts $out "-------------------"
puts $out ""
set blockages [$block getBlockages]
puts $out "[llength $blockages] placement blockages keep cells off the macros' edges and out of the channels beside them."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
table_row $out {"Lower left" "Upper right" Kind}
foreach blockage $blockages {
  set box [$blockage getBBox]
  table_row $out [list "[um [$box xMin]], [um [$box yMin]]" "[um [$box xMax]], [um [$box yMax]]" \
    [expr {[$blockage isSoft] ? "soft" : "hard"}]]
}
puts $out ""

# Power grid
puts $out "Power grid"
puts $out "----------"
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
table_row $out {Net Layer Direction Width "Straps or rails" "Pitch (most common)"}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      # Skip the landing pads of the via stacks
      if {max([$wire getDX], [$wire getDY]) < 20.0 * $dbu} {
        continue
      }
      set horizontal [expr {[$wire getDX] > [$wire getDY]}]
      set width [expr {$horizontal ? [$wire getDY] : [$wire getDX]}]
      set position [expr {$horizontal ? [$wire yMin] : [$wire xMin]}]
      set key [list $layer [expr {$horizontal ? "horizontal" : "vertical"}] $width]
      dict lappend straps $key $position
    }
  }
  foreach key [lsort [dict keys $straps]] {
    lassign $key layer direction width
    set positions [lsort -integer -unique [dict get $straps $key]]
    set steps [dict create]
    for {set i 1} {$i < [llength $positions]} {incr i} {
      dict incr steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    }
    set pitch "-"
    if {[dict size $steps] > 0} {
      set pitch [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]]
    }
    table_row $out [list $name $layer $direction [um $width] [llength $positions] $pitch]
  }
}
puts $out ""

# Pins
puts $out "Pins"
puts $out "----"
puts $out ""
set edges [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict incr edges west
  } elseif {[$box xMax] == [$die xMax]} {
    dict incr edges east
  } elseif {[$box yMin] == [$die yMin]} {
    dict incr edges south
  } else {
    dict incr edges north
  }
}
puts $out "[dict get $edges west] signal pins sit on the west edge, [dict get $edges east] on the east edge,"
puts $out "[dict get $edges north] on the north edge and [dict get $edges south] on the south edge. The floorplan places them"
puts $out "from \`\`flow/pin_order.csv\`\` (edge, order, layer and offset of every pin)."
close $out
puts "floorplan: description written to $::env(FLOORPLAN_RST)"
