# Macro rows and islands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Grid and spacing
# Macro sides carry no pins, so neighbours keep only a gap for the ends of their straps.
# The level stack island leaves a channel of whole rows, at least 40 um, in front of the north row's pins.
set site_width 0.48
set row_height 3.78
set side_gap [expr {21 * $site_width}]
set channel [expr {ceil(40.0 / $row_height) * $row_height}]
set halo $::env(MACRO_KEEP_OUT)

# Find the macros of each lane
# A lane's index is read from its instance path, by master name for the role.
set roles [dict create \
  RM_IHPSG13_2P_512x16_c2_bm_bist stripe_buffer \
  RM_IHPSG13_1P_256x16_c2_bm_bist level_stack \
  RM_IHPSG13_1P_512x64_c2_bm_bist node_table \
  RM_IHPSG13_2P_256x16_c2_bm_bist row_map]
proc lane_of {name} {
  foreach pattern {{u_lane_(\d+)} {lane\\?\[(\d+)\\?\]} {lane_?(\d+)}} {
    if {[regexp $pattern $name -> lane]} {
      return $lane
    }
  }
  return -1
}
set lanes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $roles $master]} {
    if {[[$inst getMaster] isBlock]} {
      error "macro [$inst getName] of $master has no place in the floorplan"
    }
    continue
  }
  set role [dict get $roles $master]
  set lane [lane_of [$inst getName]]
  if {$lane < 0} {
    error "no lane index in the path of [$inst getName]"
  }
  if {[dict exists $lanes $lane $role]} {
    error "lane $lane has two of $role: [[dict get $lanes $lane $role] getName] and [$inst getName]"
  }
  dict set lanes $lane $role $inst
}
set lane_count [dict size $lanes]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach role [dict values $roles] {
    if {![dict exists $lanes $lane $role]} {
      error "lane $lane has no $role"
    }
  }
}
puts "macros: $lane_count lanes of [dict size $roles] macros"

# Snap to the site grid across and to the rows up
proc snap_x {x} {
  set site_width 0.48
  return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}
proc snap_row {y} {
  set block [ord::get_db_block]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
  set row_height 3.78
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}
proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a macro and fence it off
# A hard blockage one keep-out wide around the macro keeps cells off its edges.
proc put {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::env(MACRO_KEEP_OUT) * $dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  puts [format "macros: %-60s %-3s at %9.2f %8.2f" [$inst getName] $orientation $x $y]
}

# Decide where the row map stands
# It shares the north row with the stripe buffer while the slot holds both and a gap to each neighbour.
set slot_width [expr {($core_right - $core_left) / $lane_count}]
lassign [size_of [dict get $lanes 0 stripe_buffer]] stripe_width stripe_height
lassign [size_of [dict get $lanes 0 row_map]] map_width map_height
set pair_width [expr {$stripe_width + $side_gap + $map_width}]
set map_in_row [expr {$slot_width >= $pair_width + $side_gap}]
puts [format "macros: lane slot %.2f um, north pair %.2f um, row map %s" $slot_width $pair_width \
  [expr {$map_in_row ? "in the north row" : "in the band"}]]

# Place each lane, west to east
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set slot_left [expr {$core_left + $lane * $slot_width}]
  set stripe [dict get $lanes $lane stripe_buffer]
  set stack [dict get $lanes $lane level_stack]
  set table [dict get $lanes $lane node_table]
  set map [dict get $lanes $lane row_map]

  # North row, pins facing south
  set group_width [expr {$map_in_row ? $pair_width : $stripe_width}]
  set stripe_x [snap_x [expr {$slot_left + ($slot_width - $group_width) / 2.0}]]
  set stripe_y [snap_row [expr {$core_top - $stripe_height}]]
  put $stripe $stripe_x $stripe_y R0
  set map_x [snap_x [expr {$stripe_x + $stripe_width + $side_gap + $site_width - 1e-6}]]
  if {$map_in_row} {
    put $map $map_x [snap_row [expr {$core_top - $map_height}]] R0
  }

  # Islands in the band below the stripe buffer
  lassign [size_of $stack] stack_width stack_height
  set island_top [expr {$stripe_y - $channel}]
  set stack_x [snap_x [expr {$stripe_x + ($stripe_width - $stack_width) / 2.0}]]
  put $stack $stack_x [snap_row [expr {$island_top - $stack_height}]] R0
  if {!$map_in_row} {
    put $map $map_x [snap_row [expr {$island_top - $map_height}]] R0
  }

  # South row, mirrored so that the pins face north
  lassign [size_of $table] table_width table_height
  put $table [snap_x [expr {$slot_left + ($slot_width - $table_width) / 2.0}]] $core_bottom MX
}

# Close the gap inside each north pair
if {$map_in_row} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set left [[[dict get $lanes $lane stripe_buffer] getBBox] xMax]
    set right [[[dict get $lanes $lane row_map] getBBox] xMin]
    set bottom [[[dict get $lanes $lane row_map] getBBox] yMin]
    odb::dbBlockage_create $block $left [expr {$bottom - round($halo * $dbu)}] $right [$core yMax]
  }
}

# Keep the logic out of the dead-end pockets
# West of lane 0's island, and in each gap of the north row above the lower neighbour's bottom edge, macros
# and the core's edge close the logic in on three sides and leave it one way out. Run P10's global route
# overflowed at the mouth of the island pocket, and with that pocket empty, at the gap between lanes 3 and 4.
# Soft blockages keep the placer out of the pockets and still let repair put buffers there.
set halo_size [expr {round($halo * $dbu)}]
set stack_box [[dict get $lanes 0 level_stack] getBBox]
set stripe_box [[dict get $lanes 0 stripe_buffer] getBBox]
set pockets [list [list [$core xMin] [expr {[$stack_box yMin] - $halo_size}] [expr {[$stack_box xMin] - $halo_size}] \
  [expr {[$stripe_box yMin] - $halo_size}]]]

# Find the gaps of the north row, west to east
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [$core yMax] - round($row_height * $dbu)} {
    lappend north [list [[$inst getBBox] xMin] $inst]
  }
}
set north [lmap entry [lsort -integer -index 0 $north] { lindex $entry 1 }]
set left_edge [$core xMin]
set left_bottom [$core yMin]
foreach inst [concat $north [list {}]] {
  if {$inst eq ""} {
    set right_edge [$core xMax]
    set right_bottom [$core yMin]
  } else {
    set right_edge [expr {[[$inst getBBox] xMin] - $halo_size}]
    set right_bottom [[$inst getBBox] yMin]
  }
  set bottom [expr {max($left_bottom, $right_bottom) - $halo_size}]
  if {$right_edge - $left_edge > round(10.0 * $dbu) && $bottom < [$core yMax]} {
    lappend pockets [list $left_edge $bottom $right_edge [$core yMax]]
  }
  if {$inst ne ""} {
    set left_edge [expr {[[$inst getBBox] xMax] + $halo_size}]
    set left_bottom [[$inst getBBox] yMin]
  }
}

# Find the west end of the south row
# West of lane 0's node table the core's west and south edges close the logic in on three sides. Run P15's
# global route overflowed at its mouth. The gaps between node tables are wider, and no run overflowed in them.
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$core yMin] + round($row_height * $dbu)} {
    lappend south [list [[$inst getBBox] xMin] $inst]
  }
}
set west_box [[lindex [lsort -integer -index 0 $south] 0 1] getBBox]
lappend pockets [list [$core xMin] [$core yMin] [expr {[$west_box xMin] - $halo_size}] [expr {[$west_box yMax] + $halo_size}]]

# Block each pocket softly
foreach pocket $pockets {
  lassign $pocket x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "macros: pocket %.2f x %.2f um at %.2f %.2f kept free of logic" [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
