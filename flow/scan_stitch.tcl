# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Find the scan flops
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_PAIRS)]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through; the port's name is the flop's clock domain.
# Each clock net is traced once.
set ::clock_domains [dict create]
proc clock_domain {iterm} {
  set first [$iterm getNet]
  if {[dict exists $::clock_domains $first]} {
    return [dict get $::clock_domains $first]
  }
  set net $first
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      dict set ::clock_domains $first [[lindex [$net getBTerms] 0] getName]
      return [dict get $::clock_domains $first]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(slgcp|lgcp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      dict set ::clock_domains $first [$inst getName]
      return [$inst getName]
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# Tell a synchronizer's first stage
# Its data comes from outside its own synchronizer, where the other stages take a flop of the same one.
proc first_stage {inst scan_masters} {
  if {![regexp {^(.*u_(?:reset_)?sync[^.]*\.)} [$inst getName] -> prefix]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {[$pin isOutputSignal] && [string first $prefix [$driver getName]] == 0 && [[$driver getMaster] getName] in $scan_masters} {
      return 0
    }
  }
  return 1
}

# Read location and domain of each flop
set rows {}
set first_stages 0
foreach inst $flops {
  set box [$inst getBBox]
  set first [first_stage $inst $scan_masters]
  incr first_stages $first
  lappend rows [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_domain [$inst findITerm CLK]] $first]
}
puts "scan: [llength $rows] flops, $first_stages synchronizer first stages"

# Order each chain by location
# Chains take equal shares of the flops from south to north. Each runs west to east in columns 25 um wide, up one column and down the next.
set column [expr {round(25.0 * $dbu)}]
set by_height [lsort -integer -index 2 $rows]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [lrange $by_height [expr {$chain * [llength $rows] / $chain_count}] \
    [expr {($chain + 1) * [llength $rows] / $chain_count - 1}]]
  set keyed {}
  foreach row $share {
    set slice [expr {[lindex $row 1] / $column}]
    set height [expr {$slice % 2 ? -[lindex $row 2] : [lindex $row 2]}]
    lappend keyed [list $slice $height $row]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  # Keep each smaller clock domain in one run
  # Its flops join the chain as one block where the first of them stands, so that it costs two lockup latches at most.
  set groups [dict create]
  foreach row $ordered {
    dict lappend groups [lindex $row 3] $row
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {domain members} $groups { llength $members }]] 0]
  set merged {}
  set joined {}
  foreach row $ordered {
    set domain [lindex $row 3]
    if {$domain eq $main} {
      lappend merged $row
    } elseif {$domain ni $joined} {
      lappend merged {*}[dict get $groups $domain]
      lappend joined $domain
    }
  }
  set ordered $merged

  # End each run of one clock domain on a flop that is no synchronizer's first stage
  # The chain's end and every lockup latch would otherwise add a load to the first stage, which must feed its
  # second stage alone. The run's last flop that is no first stage moves to the run's end.
  set count [llength $ordered]
  for {set end 0} {$end < $count} {incr end} {
    set domain [lindex $ordered $end 3]
    if {$end < $count - 1 && [lindex $ordered [expr {$end + 1}] 3] eq $domain} {
      continue
    }
    set last $end
    while {$last > 0 && [lindex $ordered $last 4] && [lindex $ordered [expr {$last - 1}] 3] eq $domain} {
      incr last -1
    }
    if {$last != $end && ![lindex $ordered $last 4]} {
      set row [lindex $ordered $last]
      set ordered [linsert [lreplace $ordered $last $last] $end $row]
    }
  }
  lappend chains $ordered
}

# Make a net for a port that has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Add a lockup latch behind a flop
# The latch is open while the launching clock is low, so the next domain samples data that held through the whole high phase.
proc lockup {flop name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect [[$flop findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm Q] connect $out
  set box [$flop getBBox]
  foreach cell [list $latch $tie] {
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }
  return $out
}

# Stitch the chains
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_flop NULL
  foreach row [lindex $chains $chain] {
    lassign $row inst x y domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set previous [lockup $previous_flop "scan_lockup_${chain}_$lockups"]
      incr lockups
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_flop $inst
  }

  # Drive the scan output from the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "the design has no port scan_out\[$chain\]"
  }
  set old [$port getNet]
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach pin [$old getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $old
  }
  lappend lengths [llength [lindex $chains $chain]]
}

# Report the chains
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops, $lockups lockup latches"
set record [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  puts $record "chain $chain: [llength $members] flops, from [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]"
}
close $record
