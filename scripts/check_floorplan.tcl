# Floorplan and scan check

set failures 0
set checks 0

# Read the misses that signoff/pending lists for this check
# A row "check_floorplan.KEY  reason" turns the failure of the check named KEY into a listed miss.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending
}

# Record one verdict
proc verdict {ok message {key ""}} {
  incr ::checks
  if {$ok} {
    puts "check: pass  $message"
  } elseif {$key ne "" && [lsearch -exact $::listed $key] >= 0} {
    puts "check: FAIL  $message (listed in signoff/pending as check_floorplan.$key)"
    incr ::listed_failures
  } else {
    puts "check: FAIL  $message"
    incr ::failures
  }
}
set listed_failures 0

# Read the settings
# The placed layout comes as DEF, and the flow's own settings come from its configuration through the environment.
foreach name {DEF TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOORPLAN_UTILIZATION
              FLOORPLAN_UTILIZATION_TOLERANCE FLOORPLAN_ASPECT_RATIO FLOORPLAN_MAX_DIE_AREA MACRO_KEEP_OUT
              SCAN_CHAINS SCAN_FLOP_PAIRS SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check: ERROR $name is not set"
    exit 2
  }
}
if {![file exists $::env(DEF)]} {
  puts "check: ERROR no layout at $::env(DEF)"
  exit 2
}

# Read the layout
puts "check: reading $::env(DEF)"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
verdict [expr {abs($aspect - $::env(FLOORPLAN_ASPECT_RATIO)) <= 0.01 * $::env(FLOORPLAN_ASPECT_RATIO)}] \
  [format "outline %.2f x %.2f um has aspect %.3f (%.1f within 1%%)" $width $height $aspect $::env(FLOORPLAN_ASPECT_RATIO)]
verdict [expr {$width * $height < $::env(FLOORPLAN_MAX_DIE_AREA)}] \
  [format "outline %.3f mm2 is under %.3f mm2" [expr {$width * $height / 1e6}] [expr {$::env(FLOORPLAN_MAX_DIE_AREA) / 1e6}]]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $::env(FLOORPLAN_UTILIZATION)) <= $::env(FLOORPLAN_UTILIZATION_TOLERANCE)}] \
  [format "utilization %.2f%% of the core, against %s +- %s%% (%d cells, %d macros)" $utilization \
    $::env(FLOORPLAN_UTILIZATION) $::env(FLOORPLAN_UTILIZATION_TOLERANCE) [llength $cells] [llength $macros]] \
  utilization

# Sort the macros by lane and role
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
set sorted 1
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set lane [lane_of [$inst getName]]
  if {![dict exists $roles $master] || $lane < 0 || [dict exists $lanes $lane [dict get $roles $master]]} {
    set sorted 0
    puts "check: macro [$inst getName] of $master has no single lane and role"
    continue
  }
  dict set lanes $lane [dict get $roles $master] $inst
}
set lane_count [dict size $lanes]
verdict [expr {$sorted && [llength $macros] == 4 * $lane_count && $lane_count > 0}] \
  "[llength $macros] macros make $lane_count lanes of stripe buffer, level stack, node table and row map"

# Lane order and orientation
set row_height 3.78
set site_width 0.48
set slot [expr {[um [$core dx]] / max($lane_count, 1)}]
set side_gap [expr {21 * $site_width}]
set map_in_row 1
if {$lane_count > 0 && [dict exists $lanes 0 stripe_buffer] && [dict exists $lanes 0 row_map]} {
  set pair [expr {[um [[[dict get $lanes 0 stripe_buffer] getMaster] getWidth]] + $side_gap + [um [[[dict get $lanes 0 row_map] getMaster] getWidth]]}]
  set map_in_row [expr {$slot >= $pair + $side_gap}]
}
set placement_ok 1
dict for {lane members} $lanes {
  set slot_left [expr {[um [$core xMin]] + $lane * $slot}]
  dict for {role inst} $members {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set north [expr {[um [expr {[$core yMax] - [$box yMax]}]] < $row_height}]
    set south [expr {[$box yMin] == [$core yMin]}]
    set problems {}
    if {$centre < $slot_left || $centre > $slot_left + $slot} {
      lappend problems "outside slot $lane"
    }
    switch $role {
      stripe_buffer {
        set wanted [list R0 1 0]
      }
      row_map {
        set wanted [list R0 $map_in_row 0]
      }
      level_stack {
        set wanted [list R0 0 0]
      }
      node_table {
        set wanted [list MX 0 1]
      }
    }
    lassign $wanted want_orient want_north want_south
    if {$orient ne $want_orient} {
      lappend problems "orientation $orient, not $want_orient"
    }
    if {$north != $want_north || $south != $want_south} {
      lappend problems "in the wrong row"
    }
    if {[llength $problems]} {
      set placement_ok 0
      puts "check: lane $lane $role [$inst getName]: [join $problems {, }]"
    }
  }
}
verdict $placement_ok [format "lanes run west to east in slots of %.2f um; north row R0, south row MX, islands R0, row map %s" \
  $slot [expr {$map_in_row ? "in the north row" : "in the band"}]]

# Manufacturing grid and tracks
set grid [expr {round([$tech getManufacturingGrid])}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set grid_ok 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$die xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    set grid_ok 0
    puts "check: [$inst getName] at [um [$box xMin]] [um [$box yMin]] is off the grid"
  }
}
verdict $grid_ok "macros sit on the manufacturing grid, the site grid and the rows"

# Overlap
set overlap_ok 1
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set overlap_ok 0
      puts "check: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict $overlap_ok "no two macros overlap"

# Pin channel in front of every macro
# Signal pins lie on one long edge of each SRAM: the bottom one in R0 and the top one in MX.
set channel [expr {round(40.0 * $dbu)}]
set channel_ok 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
  } else {
    set front [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
  }
  lassign $front x1 y1 x2 y2
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    if {$x1 < [$b xMax] && [$b xMin] < $x2 && $y1 < [$b yMax] && [$b yMin] < $y2} {
      set channel_ok 0
      puts "check: [$other getName] stands in the pin channel of [$inst getName]"
    }
  }
}
verdict $channel_ok "every macro keeps 40 um clear of other macros in front of its pins"

# Keep-out ring
# Cells are binned by x in steps of 50 um, so that each macro meets only the cells near it.
set halo [expr {round($::env(MACRO_KEEP_OUT) * $dbu)}]
set bin [expr {round(50.0 * $dbu)}]
set bins [dict create]
foreach cell $cells {
  set c [$cell getBBox]
  dict lappend bins [expr {[$c xMin] / $bin}] [list [$c xMin] [$c yMin] [$c xMax] [$c yMax] $cell]
}
set intruders 0
foreach inst $macros {
  set b [$inst getBBox]
  set x1 [expr {[$b xMin] - $halo}]
  set y1 [expr {[$b yMin] - $halo}]
  set x2 [expr {[$b xMax] + $halo}]
  set y2 [expr {[$b yMax] + $halo}]
  for {set column [expr {$x1 / $bin - 1}]} {$column <= $x2 / $bin} {incr column} {
    if {![dict exists $bins $column]} {
      continue
    }
    foreach item [dict get $bins $column] {
      lassign $item cx1 cy1 cx2 cy2 cell
      if {$cx1 < $x2 && $x1 < $cx2 && $cy1 < $y2 && $y1 < $cy2} {
        incr intruders
        if {$intruders <= 5} {
          puts "check: [$cell getName] lies in the keep-out of [$inst getName]"
        }
      }
    }
  }
}
verdict [expr {$intruders == 0}] "no cell within [um $halo] um of a macro ($intruders found)"

# Logic band between the macro rows
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {[$core yMax] - [$box yMax] < $row} {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}

# Signal pins
set west_pattern {^(clk|rst_n|ring_clk|ring_rst_n|s_axis_pix_.*|ring_in_.*|scan_en|test_mode|scan_in\[\d+\])$}
set east_pattern {^(m_axis_rec_.*|ring_out_.*|scan_out\[\d+\])$}
set pin_ok 1
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set wanted [expr {[regexp $west_pattern $name] ? "west" : [regexp $east_pattern $name] ? "east" : "none"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                      [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set problems {}
      if {$side ne $wanted} {
        lappend problems "on the $side edge, wanted $wanted"
      }
      if {$layer ni {Metal3 Metal5}} {
        lappend problems "on $layer"
      }
      if {$y < $band_bottom || $y > $band_top} {
        lappend problems "outside the band"
      }
      if {[llength $problems]} {
        set pin_ok 0
        puts "check: pin $name: [join $problems {, }]"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    set pin_ok 0
    puts "check: pin $name is not placed"
  }
}
verdict $pin_ok [format "%d signal pins on Metal3 and Metal5 at the west and east edges, within the band %.2f to %.2f um" \
  $pin_count [um $band_bottom] [um $band_top]]

# Supply pins
set supply_ok 1
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    set supply_ok 0
    puts "check: no supply pin $name"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        set supply_ok 0
        puts "check: supply pin $name on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict $supply_ok "supply pins VDD and VSS lie on TopMetal1 alone"

# Routing layers
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
verdict [expr {$low >= $metal1 && $high == $metal5}] \
  "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within Metal1 to Metal5"
set top_metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal
      }
    }
  }
}
verdict [expr {$top_metal == 0}] "no supply strap on TopMetal2 ($top_metal found)"

# Scan flops
# Spare flops share the scan master but belong to no chain, so they are counted apart.
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_PAIRS)]]
set plain_masters [dict keys [dict create {*}$::env(SCAN_FLOP_PAIRS)]]
set flops {}
set plain 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [expr {$master in $scan_masters}]
  } elseif {$master in $scan_masters} {
    lappend flops $inst
  } elseif {$master in $plain_masters || [regexp {^sg13g2_df} $master]} {
    incr plain
  }
}
verdict [expr {$plain == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops and $plain plain flops, besides $spare_flops spare flops"

# Follow a net back through buffers and inverters to its source
# The result is a list: the kind (port, flop, latch or other), the object and the number of inversions on the way.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::scan_masters} {
      return [list flop $inst $inversions]
    } elseif {[regexp {_dll} $master]} {
      return [list latch $inst $inversions]
    } elseif {[regexp {_(buf|dlygate|inv)} $master]} {
      incr inversions [regexp {_inv} $master]
      set input NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      set net [$input getNet]
    } else {
      return [list other $inst $inversions]
    }
  }
  return [list none NULL $inversions]
}

# Clock domain of a flop or latch
# The domain is the clock port behind buffers, inverters and clock gates; each clock net is traced once.
set domains [dict create]
proc domain_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GATE_N]
  }
  set first [$pin getNet]
  if {[dict exists $::domains $first]} {
    return [dict get $::domains $first]
  }
  set net $first
  set domain unknown
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set domain [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {_(slgcp|lgcp)_} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      set domain [$cell getName]
      break
    }
  }
  dict set ::domains $first $domain
  return $domain
}

# Scan enable reaches every scan flop
set enable_ok 0
foreach inst $flops {
  lassign [source_of [[$inst findITerm SCE] getNet]] kind object inversions
  if {$kind eq "port" && [$object getName] eq "scan_en" && $inversions % 2 == 0} {
    incr enable_ok
  }
}
verdict [expr {$enable_ok == [llength $flops]}] "scan_en drives the scan enable of $enable_ok of [llength $flops] scan flops"

# Trace each chain from its scan output back to its scan input
set chain_count $::env(SCAN_CHAINS)
set lengths {}
set chained 0
set chain_ok 1
set lockups 0
set spares_chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    set chain_ok 0
    puts "check: chain $chain has no scan output"
    lappend lengths 0
    continue
  }
  lassign [source_of [$out getNet]] kind object inversions
  set members {}
  set last_flop $object
  set domain_changes 0
  set latched 0
  set guard 0
  while {$kind in {flop latch} && [incr guard] < 200000} {
    if {$inversions % 2} {
      set chain_ok 0
      puts "check: chain $chain inverts the data ahead of [$object getName]"
    }
    if {$kind eq "latch"} {
      incr latched
      lassign [source_of [[$object findITerm D] getNet]] kind object inversions
      continue
    }
    if {[llength $members]} {
      set later [lindex $members end]
      if {[domain_of $object] ne [domain_of $later]} {
        incr domain_changes
      }
    }
    lappend members $object
    lassign [source_of [[$object findITerm SCD] getNet]] kind object inversions
  }
  set start_ok [expr {$kind eq "port" && [$object getName] eq "scan_in\[$chain\]"}]
  if {!$start_ok} {
    set chain_ok 0
    puts "check: chain $chain does not start at scan_in\[$chain\] (found $kind)"
  }
  if {$domain_changes > $latched} {
    set chain_ok 0
    puts "check: chain $chain changes clock domain $domain_changes times with $latched lockup latches"
  }
  set tail [lindex $members 0]
  if {[llength $members] && [regexp {^(.*u_(?:reset_)?sync[^.]*\.)} [$tail getName] -> prefix]} {
    lassign [source_of [[$tail findITerm D] getNet]] source_kind source
    if {$source_kind ne "flop" || [string first $prefix [$source getName]] != 0} {
      set chain_ok 0
      puts "check: chain $chain ends on the synchronizer first stage [[lindex $members 0] getName]"
    }
  }
  foreach member $members {
    if {[string match spare_* [$member getName]]} {
      incr spares_chained
      puts "check: chain $chain holds the spare flop [$member getName]"
    }
  }
  incr lockups $latched
  incr chained [llength $members]
  lappend lengths [llength $members]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
verdict [expr {$chain_ok && $chained == [llength $flops]}] \
  "$chain_count chains from scan_in to scan_out hold $chained of [llength $flops] scan flops, with $lockups lockup latches"
verdict [expr {$mean > 0 && ($longest - $shortest) <= 0.01 * $mean}] \
  "chains of $shortest to $longest flops are balanced within 1%"
verdict [expr {$spares_chained == 0}] "no spare flop in a chain ($spares_chained found)"

# Spare cells
# Read the mix of a cluster
set mix [dict create]
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] master count
  dict set mix $master $count
}
set tie_master $::env(SPARE_TIE_CELL)
set tie_fanout $::env(SPARE_TIE_FANOUT)
proc kind_of {master} {
  return [string map {sg13g2_ {}} $master]
}

# Sort the spares by cluster
set cluster_members [dict create]
set kind_counts [dict create]
set strays {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_(c\d+)_tie_\d+$} $name -> cluster] && $master eq $tie_master} {
    dict lappend cluster_members $cluster $inst
  } elseif {[regexp {^spare_(c\d+)_(.+)_\d+$} $name -> cluster kind] && $kind eq [kind_of $master]
            && [dict exists $mix $master]} {
    dict lappend cluster_members $cluster $inst
  } else {
    lappend strays $inst
    continue
  }
  dict incr kind_counts $master
}
set clusters [lsort [dict keys $cluster_members]]
set cluster_count [llength $clusters]
puts "check: $cluster_count spare clusters"

# Count each kind against the mix
set count_ok [expr {$cluster_count > 0 && [llength $strays] == 0}]
set counts {}
set spare_total 0
dict for {master count} $mix {
  set found [expr {[dict exists $kind_counts $master] ? [dict get $kind_counts $master] : 0}]
  lappend counts "$found [kind_of $master]"
  incr spare_total $found
  if {$found != $count * $cluster_count} {
    set count_ok 0
    puts "check: $found spare [kind_of $master], not [expr {$count * $cluster_count}]"
  }
}
set ties [expr {[dict exists $kind_counts $tie_master] ? [dict get $kind_counts $tie_master] : 0}]
for {set index 0} {$index < $cluster_count} {incr index} {
  if {[lindex $clusters $index] ne [format c%03d $index]} {
    set count_ok 0
    puts "check: spare cluster [format c%03d $index] is missing"
    break
  }
}
foreach inst [lrange $strays 0 4] {
  puts "check: [$inst getName] of [[$inst getMaster] getName] is no kind of the spare mix"
}
verdict $count_ok "$spare_total spares in $cluster_count clusters, the mix times $cluster_count: [join $counts {, }], and $ties ties"

# Report one fault of a cluster
proc spare_fault {message} {
  incr ::spare_faults
  if {$::spare_faults <= 10} {
    puts "check: $message"
  }
}
set spare_faults 0

# Check each cluster's kinds and wiring
# A tie net is judged once, when the first spare input on it is met.
set tie_nets [dict create]
foreach cluster $clusters {
  set found [dict create]
  foreach inst [dict get $cluster_members $cluster] {
    set master [[$inst getMaster] getName]
    dict incr found $master
    if {$master eq $tie_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] ne "INPUT"} {
        if {$net ne "NULL"} {
          spare_fault "spare output $pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        spare_fault "spare input $pin is open"
        continue
      }
      if {[dict exists $tie_nets $net]} {
        continue
      }
      dict set tie_nets $net 1
      set driver [$net getFirstOutput]
      set loads 0
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master
          || ![string match spare_${cluster}_tie_* [[$driver getInst] getName]]} {
        spare_fault "spare input $pin is on [$net getName], which no $tie_master of $cluster drives"
      } elseif {$loads > $tie_fanout || [llength [$net getBTerms]]} {
        spare_fault "tie net [$net getName] drives $loads pins and [llength [$net getBTerms]] ports"
      }
    }
  }
  dict for {master count} $mix {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} {
      spare_fault "spare cluster $cluster holds $have [kind_of $master], not $count"
    }
  }
}
verdict [expr {$cluster_count > 0 && $spare_faults == 0}] \
  "$cluster_count spare clusters complete, inputs on $tie_master of at most $tie_fanout pins, outputs open ($spare_faults faults)"

# Bin the cells that a spare serves
# Fill, taps, end caps, antenna diodes and the spares themselves need no spare. Cells go into fine bins of
# 40 um, and those into coarse bins of 200 um.
set fine_step [expr {round(40.0 * $dbu)}]
set served [dict create]
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend served "[expr {$x / $fine_step}] [expr {$y / $fine_step}]" [list $x $y $inst]
}

# Box the cells of each fine bin
set fine_bins [dict create]
set served_count 0
dict for {key items} $served {
  lassign [lindex $items 0] x1 y1
  set x2 $x1
  set y2 $y1
  foreach item $items {
    lassign $item x y
    set x1 [expr {min($x1, $x)}]
    set x2 [expr {max($x2, $x)}]
    set y1 [expr {min($y1, $y)}]
    set y2 [expr {max($y2, $y)}]
  }
  lassign $key column row
  dict lappend fine_bins "[expr {$column / 5}] [expr {$row / 5}]" [list $x1 $y1 $x2 $y2 $items]
  incr served_count [llength $items]
}

# Box each coarse bin
set coarse_bins {}
dict for {key group} $fine_bins {
  lassign [lindex $group 0] x1 y1 x2 y2
  foreach fine $group {
    lassign $fine fine_x1 fine_y1 fine_x2 fine_y2
    set x1 [expr {min($x1, $fine_x1)}]
    set y1 [expr {min($y1, $fine_y1)}]
    set x2 [expr {max($x2, $fine_x2)}]
    set y2 [expr {max($y2, $fine_y2)}]
  }
  lappend coarse_bins [list $x1 $y1 $x2 $y2 $group]
}
puts "check: $served_count cells to serve, in [dict size $served] bins of [um $fine_step] um"

# Bound the distance from a box to its nearest spare
# The bound is the distance from the spare nearest to all of the box to its farthest corner, and only the
# spares that come within the bound can be nearest to a point in the box. The result is the bound and those
# spares.
proc nearest_bound {x1 y1 x2 y2 points} {
  set bound Inf
  foreach {x y} $points {
    set far [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
    if {$far < $bound} {
      set bound $far
    }
  }
  set near {}
  foreach {x y} $points {
    if {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2) <= $bound} {
      lappend near $x $y
    }
  }
  return [list $bound $near]
}

# Find the cell farthest from its nearest spare
# Fine bins take their candidates from their coarse bin's, and are visited from the largest bound down until
# none can hold a cell farther than the worst found or beyond the reach. The result is the worst distance,
# its cell and the number of cells beyond the reach.
proc farthest_cell {coarse_bins points reach} {
  set bounded {}
  foreach coarse $coarse_bins {
    lassign $coarse x1 y1 x2 y2 group
    lassign [nearest_bound $x1 $y1 $x2 $y2 $points] coarse_bound near
    foreach fine $group {
      lassign $fine x1 y1 x2 y2 items
      lassign [nearest_bound $x1 $y1 $x2 $y2 $near] bound candidates
      lappend bounded [list $bound $candidates $items]
    }
  }
  set worst -1
  set worst_cell NULL
  set beyond 0
  foreach entry [lsort -real -decreasing -index 0 $bounded] {
    lassign $entry bound candidates items
    if {$bound <= min($worst, $reach)} {
      break
    }
    foreach item $items {
      lassign $item cell_x cell_y cell
      set best Inf
      foreach {x y} $candidates {
        set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_cell $cell
      }
      if {$best > $reach} {
        incr beyond
      }
    }
  }
  return [list $worst $worst_cell $beyond]
}

# Reach of each kind
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
dict for {master count} $mix {
  set points {}
  foreach cluster $clusters {
    foreach inst [dict get $cluster_members $cluster] {
      if {[[$inst getMaster] getName] eq $master} {
        set box [$inst getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set kind [kind_of $master]
  if {![llength $points]} {
    verdict 0 "no $kind spare to reach the cells"
    continue
  }
  lassign [farthest_cell $coarse_bins $points $reach] worst cell beyond
  verdict [expr {$worst <= $reach}] [format "%s spares reach every cell within %s um, worst %.2f um at %s (%d beyond)" \
    $kind $::env(SPARE_REACH) [um $worst] [$cell getName] $beyond]
}

# Verdict
puts "check: $checks checks, $failures failed, $listed_failures failed and listed"
exit [expr {$failures ? 1 : 0}]
