# Pin order of the floorplan

# Read the floorplan with its macros placed
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the logic band between the macro rows
# The band runs from the top of the south row to the bottom of the north row, less a keep-out at each side.
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {[$core yMax] - [$box yMax] < round(3.78 * $dbu)} {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set keep_out [expr {round(20.0 * $dbu)}]
set band_bottom [expr {$band_bottom + $keep_out}]
set band_top [expr {$band_top - $keep_out}]
set spine [expr {($band_bottom + $band_top) / 2}]
puts [format "pins: band %.2f to %.2f um, spine at %.2f um" [expr {$band_bottom / double($dbu)}] \
  [expr {$band_top / double($dbu)}] [expr {$spine / double($dbu)}]]

# Pin order
# Each list runs south to north. The clock enters at the west end of the spine, and the record bus is centred on it at the east end.
proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west [concat [bus s_axis_pix_tdata 15] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser s_axis_pix_tready \
  clk rst_n ring_clk ring_rst_n ring_in_valid [bus ring_in_data 7] scan_en test_mode]
set east [concat [bus m_axis_rec_tdata 255] [bus m_axis_rec_tkeep 31] m_axis_rec_tlast m_axis_rec_tvalid \
  m_axis_rec_tready ring_out_valid [bus ring_out_data 7]]
set chains $::env(SCAN_CHAINS)

# Pitch and layers
# Pins alternate between Metal3 and Metal5, three tracks apart, so each layer carries one every six tracks.
set track [expr {round(0.42 * $dbu)}]
set pitch [expr {3 * $track}]
set layers {Metal3 Metal5}

# Record one pin
# The offset is the pin's height above the die's south edge, in um.
set rows {}
proc put_pin {name x y layer} {
  global rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block findBTerm $name] eq "NULL"} {
    error "the pin list names $name, which the design lacks"
  }
  set edge [expr {$x == [[$block getDieArea] xMin] ? "west" : "east"}]
  lappend rows [list $edge [expr {$y / double($dbu)}] $name $layer]
}

# Centre the functional pins on the spine
# Both edges take the east block's span, so that the scan pins above and below it line up across the die.
set span [expr {[llength $east] * $pitch}]
set block_bottom [expr {($spine - $span / 2) / $track * $track}]
foreach {edge names x} [list west $west [$die xMin] east $east [$die xMax]] {
  set start [expr {(($spine - [llength $names] * $pitch / 2) / $track) * $track}]
  set index 0
  foreach name $names {
    put_pin $name $x [expr {$start + $index * $pitch}] [lindex $layers [expr {$index % 2}]]
    incr index
  }
  puts "pins: [llength $names] functional pins on the $edge edge"
}

# Spread the scan pins over the rest of the band
# Chain k enters and leaves at the same height, half of the chains below the functional pins and half above.
set below [expr {$chains / 2}]
set above [expr {$chains - $below}]
set gap_bottom [expr {$block_bottom - 4 * $pitch}]
set gap_top [expr {$block_bottom + $span + 4 * $pitch}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $below} {
    set y [expr {$band_bottom + ($chain + 0.5) * ($gap_bottom - $band_bottom) / $below}]
  } else {
    set y [expr {$gap_top + ($chain - $below + 0.5) * ($band_top - $gap_top) / $above}]
  }
  set y [expr {round($y / $track) * $track}]
  put_pin "scan_in\[$chain\]" [$die xMin] $y [lindex $layers [expr {$chain % 2}]]
  put_pin "scan_out\[$chain\]" [$die xMax] $y [lindex $layers [expr {$chain % 2}]]
}
puts "pins: $chains scan chains enter on the west edge and leave on the east edge"

# Leave no signal pin out
set listed [lmap row $rows {lindex $row 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $listed} {
    error "pin [$bterm getName] is in no pin list"
  }
}

# Write the table, each edge from south to north
set out [open $::env(PIN_ORDER) w]
puts $out "# Pin order of mtb, written by scripts/pin_order.tcl from the floorplan with the macros placed"
puts $out "edge,order,pin,layer,offset_um"
foreach edge {west east} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge offset name layer
    puts $out [format "%s,%d,%s,%s,%.2f" $edge $order $name $layer $offset]
    incr order
  }
}
close $out
puts "pins: [llength $rows] pins written to $::env(PIN_ORDER)"
