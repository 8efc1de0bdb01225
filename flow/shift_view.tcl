# Shift-mode constraints of the routed layout

# Load the routed layout at every corner of the flow
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Resolve the port budgets on the routed tree
# The shift constraints count each budget from the registers' mean clock arrival, as sign-off does. Written out,
# each budget names its reference pin, so the view reads without the script that measured it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the view and check that every budget found the tree
write_sdc -no_timestamp $::env(VIEW_OUT)
set view [open $::env(VIEW_OUT) r]
set out [read $view]
close $view
set delays [regexp -all -line {^set_(input|output)_delay } $out]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $out]
if {$delays == 0 || $referenced != $delays} {
  puts "shift_view: FAIL, $referenced of $delays port budgets have a reference pin"
  exit 1
}
if {[regexp -line {^\s*source } $out]} {
  puts "shift_view: FAIL, the view sources a file"
  exit 1
}
puts "shift_view: $::env(VIEW_OUT) written, $delays port budgets, each from a reference pin"
