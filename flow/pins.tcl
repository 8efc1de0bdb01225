# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the pin order
# The table gives each pin's edge, order, layer and height above the die's south edge. scripts/pin_order.tcl
# derives it from the logic band between the macro rows: the functional pins centred on the band's spine, the
# scan pins spread above and below them, Metal3 and Metal5 alternating three tracks apart.
set table [open $::env(PIN_ORDER_FILE)]
set rows {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq "edge,order,pin,layer,offset_um"} {
    continue
  }
  set fields [split $line ","]
  if {[llength $fields] != 5 || [lindex $fields 0] ni {west east}} {
    error "pin order line not understood: $line"
  }
  lappend rows $fields
}
close $table

# Place each pin on its edge
set placed {}
foreach row $rows {
  lassign $row edge order name layer offset
  if {[$block findBTerm $name] eq "NULL"} {
    error "the pin order names $name, which the design lacks"
  }
  if {$name in $placed} {
    error "the pin order names $name twice"
  }
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] $offset] -force_to_die_boundary
  lappend placed $name
}
puts "pins: [llength $placed] pins placed from $::env(PIN_ORDER_FILE)"

# Leave no signal pin unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is in no pin list"
  }
}
