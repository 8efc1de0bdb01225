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
# Each macro with its clearance keeps the clusters out of the pin channels, and the soft blockages mark the
# congested pockets. The margins leave room for the cluster itself, which stands around its point.
set cluster_width [expr {round(30.0 * $dbu)}]
set cluster_height [expr {3 * $row_height}]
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
    lappend keep_away [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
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
# so each point serves a diamond whose corners lie one pitch away.
set points {}
set row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y - $pitch / 2 < [$core yMax]} {incr y $pitch} {
  set y_in [expr {min($y, [$core yMax] - $pitch / 4)}]
  for {set x [expr {[$core xMin] + $pitch / 2 + ($row % 2) * $pitch}]} {$x - $pitch < [$core xMax]} {incr x [expr {2 * $pitch}]} {
    set x_in [expr {min($x, [$core xMax] - $pitch / 4)}]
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

# Build one cluster
# Cells stand in three rows around the point, snapped to the rows, and the detailed placer legalizes them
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
