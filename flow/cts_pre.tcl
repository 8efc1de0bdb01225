# Before the clock tree

source $::env(FLOW_DIR)/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each gated SRAM's own clock gate
# A lane's engine gate drives the root of the lane's tree, so a macro behind it could not lead the lane's
# registers by the planned offset. Each such macro has a gate of its own, which drives its clock pins and
# nothing else. The gate stands beside the macro, and its clock input is hung on the ungated tree like an SRAM
# clock pin.
set ::sram_gates [dict create]
foreach pin [sram_clock_pins] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> instance_name pin_name
  set inst [$block findInst $instance_name]
  set net [[$inst findITerm $pin_name] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(SRAM_CLOCK_GATE)} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]} }]
  if {[llength [lsort -unique [lmap load $loads { $load getName }]]] != 1} {
    error "the clock gate [[$driver getInst] getName] of $instance_name drives more than that macro"
  }
  set gate [$driver getInst]
  if {![dict exists $::sram_gates $instance_name]} {
    set box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + 5 * $dbu : [$box yMin] - 8 * $dbu}]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    $gate setPlacementStatus PLACED
    dict set ::sram_gates $instance_name $gate
  }
}
puts "clock tree: [dict size $::sram_gates] SRAMs behind clock gates of their own"

# Take the SRAM clock pins off their nets
# The tree builder would balance them with the registers. They are hung on earlier points of the tree after it is
# built, so the net that each pin came from is kept. A macro's own gate's clock input stands in for its pins.
set ::sram_clock_nets [dict create]
foreach pin [sram_clock_pins] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> instance_name pin_name
  set iterm [[$block findInst $instance_name] findITerm $pin_name]
  set driver [[$iterm getNet] getFirstOutput]
  if {[dict exists $::sram_gates $instance_name] && $driver ne "NULL"
      && [[$driver getInst] getName] eq [[dict get $::sram_gates $instance_name] getName]} {
    continue
  }
  dict lappend ::sram_clock_nets [[$iterm getNet] getName] [list $instance_name $pin_name]
  $iterm disconnect
}
dict for {instance_name gate} $::sram_gates {
  set iterm [$gate findITerm CLK]
  dict lappend ::sram_clock_nets [[$iterm getNet] getName] [list [$gate getName] CLK $instance_name]
  $iterm disconnect
}
puts "clock tree: [llength [concat {*}[dict values $::sram_clock_nets]]] SRAM clock inputs taken off [dict size $::sram_clock_nets] nets"

# Buffer each input that meets logic directly
# Scan stitching joins some scan inputs straight to their first flops after the ports were buffered. Every input
# port then has a buffer of its own, and the later repairs keep each one.
set port_buffers 0
foreach port [all_inputs] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set loads [$net getITerms]
  set load_cell [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {_buf_\d+$} [[$load_cell getMaster] getName]]} {
    set_dont_touch [get_cells [$load_cell getName]]
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
  set_dont_touch $buffer
  incr port_buffers
}
puts "clock tree: $port_buffers input ports buffered"

# Buffer each output that logic drives directly
# Scan stitching also drives each scan output from its chain's last flop, whose output feeds logic as well. A
# buffer of its own between that net and the port keeps the port off the logic.
set output_buffers 0
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [regexp {_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master output_buffer_$output_buffers]
  set port_net [odb::dbNet_create $block output_net_$output_buffers]
  $bterm disconnect
  $bterm connect $port_net

  # Rename the inner net where it bears the port's name
  # A netlist reader would otherwise take it for the port and join the buffer's input to its output.
  if {[$net getName] eq [$bterm getName]} {
    $net rename output_source_$output_buffers
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  incr output_buffers
}
puts "clock tree: $output_buffers output ports buffered"
