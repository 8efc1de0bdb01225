# Before the clock tree

source $::env(FLOW_DIR)/clock_arrival.tcl

# Take the SRAM clock pins off their nets
# The tree builder would balance them with the registers. They are hung on earlier points of the tree after it is
# built, so the net that each pin came from is kept.
set block [ord::get_db_block]
set ::sram_clock_nets [dict create]
foreach pin [sram_clock_pins] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> instance_name pin_name
  set iterm [[$block findInst $instance_name] findITerm $pin_name]
  dict lappend ::sram_clock_nets [[$iterm getNet] getName] [list $instance_name $pin_name]
  $iterm disconnect
}
puts "clock tree: [llength [concat {*}[dict values $::sram_clock_nets]]] SRAM clock pins taken off [dict size $::sram_clock_nets] nets"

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
