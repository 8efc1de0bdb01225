# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Read the mix and the lattice
# SPARE_CELLS lists each master with its count in one cluster.
set mix {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
    error "spares: cannot read the mix entry $entry"
  }
  lappend mix $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set tie_fanout $::env(SPARE_TIE_FANOUT)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]

# Collect the areas that take no cluster
# Each macro with its clearance keeps the clusters out of the pin channels, and the soft blockages with the
# same clearance keep them out of the congested pockets and their mouths. The margins leave room for the
# cluster itself, which legalizes to about six rows around its point.
set cluster_width [expr {round(30.0 * $dbu)}]
set cluster_height [expr {6 * $row_height}]
set margin_x [expr {$cluster_width / 2}]
set margin_y [expr {$cluster_height / 2}]
set keep_away {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_away [list [expr {[$box xMin] - $clearance - $margin_x}] [expr {[$box yMin] - $clearance - $margin_y}] \
      [expr {[$box xMax] + $clearance + $margin_x}] [expr {[$box yMax] + $clearance + $margin_y}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_away [list [expr {[$box xMin] - $clearance - $margin_x}] [expr {[$box yMin] - $clearance - $margin_y}] \
      [expr {[$box xMax] + $clearance + $margin_x}] [expr {[$box yMax] + $clearance + $margin_y}]]
  }
}
# The flow sources this script inside a procedure, so the procedures below read their figures from a namespace.
namespace eval spares {}
set spares::keep_away $keep_away
set spares::core $core
set spares::step [expr {round(5.0 * $dbu)}]
set spares::margin_x $margin_x
set spares::margin_y $margin_y
proc kept_away {x y} {
  foreach box $spares::keep_away {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Move a point out of the kept areas
# The search walks rings of growing size around the point and takes the nearest free point inside the core.
proc free_point {x y} {
  set step $spares::step
  set core $spares::core
  for {set ring 0} {$ring < 200} {incr ring} {
    set best {}
    set reach [expr {$ring * $step}]
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      foreach dy [lsort -unique [list [expr {$reach - abs($dx)}] [expr {abs($dx) - $reach}]]] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < [$core xMin] + $spares::margin_x || $px > [$core xMax] - $spares::margin_x} continue
        if {$py < [$core yMin] + $spares::margin_y || $py > [$core yMax] - $spares::margin_y} continue
        if {![kept_away $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# Lay the lattice
# Rows lie one pitch apart and the points of a row two pitches apart, every other row shifted by one pitch,
# so each point serves a diamond whose corners lie one pitch away. The reach less 25 um, for the spread of a
# legalized cluster, is the bound on the distance to a point, and the first row and column stand that bound
# less the pitch inside the core, so that the core's edges lie within it too.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set limit [expr {$reach - round(25.0 * $dbu)}]
set offset [expr {$limit - $pitch}]
set points {}
set row 0
for {set y [expr {[$core yMin] + $offset}]} {$y - $offset < [$core yMax]} {incr y $pitch} {
  set y_in [expr {min($y, [$core yMax] - $offset)}]
  for {set x [expr {[$core xMin] + $offset + ($row % 2) * $pitch}]} {$x - $offset < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    set x_in [expr {min($x, [$core xMax] - $offset)}]
    set point [free_point $x_in $y_in]
    if {![llength $point]} {
      error "spares: no free place near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
    }
    lappend points $point
  }
  incr row
}

# Merge points that the move brought together
set clusters {}
foreach point $points {
  lassign $point x y
  set near 0
  foreach other $clusters {
    lassign $other ox oy
    if {abs($x - $ox) + abs($y - $oy) < $pitch / 2} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend clusters $point
  }
}
puts "spares: [llength $points] lattice points, [llength $clusters] clusters"

# Collect the placed standard cells
# A cell that global placement left on a macro is moved off it by legalization, so it is not counted here.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set cell_points {}
set on_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach macro $macro_boxes {
    if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr on_macros
    continue
  }
  lappend cell_points $x $y
}
puts "spares: [expr {[llength $cell_points] / 2}] cells to cover, $on_macros left on macros until legalization"

# Distance from each cell to its nearest cluster, and the farthest cell
proc nearest_distances {cell_points clusters} {
  set distances {}
  foreach {x y} $cell_points {
    set best 1e18
    foreach point $clusters {
      lassign $point cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend distances $best
  }
  return $distances
}
proc add_cluster {cell_points distances point} {
  lassign $point cx cy
  set updated {}
  foreach {x y} $cell_points best $distances {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    lappend updated [expr {min($best, $distance)}]
  }
  return $updated
}

# Cover every cell within the reach
# The moves out of the kept areas leave some cells beyond the reach, mostly in the pin channels and beside
# moved points. A cluster goes to the free point nearest to the farthest cell until every cell lies within
# the bound.
set distances [nearest_distances $cell_points $clusters]
set added 0
while 1 {
  set worst 0
  set worst_at -1
  set at 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_at $at
    }
    incr at
  }
  if {$worst <= $limit} {
    break
  }
  set x [lindex $cell_points [expr {2 * $worst_at}]]
  set y [lindex $cell_points [expr {2 * $worst_at + 1}]]
  set point [free_point $x $y]
  lassign $point px py
  if {![llength $point] || abs($px - $x) + abs($py - $y) > $limit} {
    error "spares: no free place within the reach of the cell at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
  }
  lappend clusters $point
  set distances [add_cluster $cell_points $distances $point]
  incr added
}
puts [format "spares: %d clusters added for the reach, farthest cell %.1f um from a cluster point" $added \
  [expr {$worst / double($dbu)}]]

# Build one cluster
# Cells stand in rows around the point, snapped to the rows, and the detailed placer legalizes them
# later. Every input is tied low through tie cells of limited fanout, outputs stay open, and the gates are
# kept from repair. Flops stay free, since a flop marked dont_touch stops the clock tree builder.
set index 0
set instances 0
foreach point $clusters {
  lassign $point x0 y0
  set prefix [format "spare_c%03d" $index]
  set left [expr {[$core xMin] + (($x0 - $margin_x - [$core xMin]) / $site_width) * $site_width}]
  set row_y [expr {[$core yMin] + (($y0 - $margin_y - [$core yMin]) / $row_height) * $row_height}]
  set x $left
  set pins {}
  set kept {}
  foreach {master count} $mix {
    set kind [string map {sg13g2_ {}} [$master getName]]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      if {$x + [$master getWidth] > $left + $cluster_width} {
        set x $left
        incr row_y $row_height
      }
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      if {[$master findMTerm CLK] eq "NULL"} {
        lappend kept $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
          lappend pins $iterm
        }
      }
      incr instances
    }
  }

  # Tie the inputs low, a tie cell for each group of pins
  set tie 0
  while {[llength $pins]} {
    set group [lrange $pins 0 [expr {$tie_fanout - 1}]]
    set pins [lrange $pins $tie_fanout end]
    set cell [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
    if {$x + [$tie_master getWidth] > $left + $cluster_width} {
      set x $left
      incr row_y $row_height
    }
    $cell setLocation $x $row_y
    $cell setPlacementStatus PLACED
    lappend kept $cell
    set x [expr {$x + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    [$cell findITerm $tie_pin] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend kept $net
    incr tie
    incr instances
  }

  # Keep the gates, ties and tie nets from repair once they are wired
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts [format "spares: %s at %8.2f %8.2f um, %d ties" $prefix [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $tie]
  incr index
}

# Join the new cells to the supplies
global_connect
puts "spares: $instances instances in $index clusters"
