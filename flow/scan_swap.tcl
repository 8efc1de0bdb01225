# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Read the scan twins
set twins [dict create]
foreach {plain scan} $::env(SCAN_FLOP_PAIRS) {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan flop $scan is in no library"
  }
  dict set twins $plain $master
}

# Replace a flop by its twin under the same name
# The masters differ in their pins, so the flop is rebuilt and its nets joined again pin by pin.
proc replace_flop {block inst master} {
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# Swap every plain flop
# The scan data takes the flop's own output, which holds the state in shift until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set twin [replace_flop $block $inst [dict get $twins [[$inst getMaster] getName]]]
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
}
puts "scan: [llength $flops] flops swapped for scan flops, enabled by scan_en"

# Leave no plain flop behind
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    error "[$inst getName] of [[$inst getMaster] getName] has no scan twin"
  }
}
