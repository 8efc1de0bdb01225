# SRAM read flops at the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_KEEP_OUT) * $dbu)}]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_PAIRS)]]

# Follow a read data net to the flop that takes it
# Buffers and inverter pairs that global placement left on the way are dropped, so that the pin drives the flop.
proc read_flop {iterm scan_masters} {
  set net [$iterm getNet]
  set chain {}
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return {}
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {$master in $scan_masters && [[$load getMTerm] getName] eq "D"} {
      set flop $cell
      break
    }
    if {![regexp {_(buf|inv)_} $master]} {
      return {}
    }
    incr inversions [regexp {_inv_} $master]
    lappend chain $cell
    set net [[$cell findITerm [expr {[regexp {_inv_} $master] ? "Y" : "X"}]] getNet]
  }
  if {$inversions % 2 || $depth == 8} {
    return {}
  }
  foreach stage $chain {
    set out [[$stage findITerm [expr {[regexp {_inv_} [[$stage getMaster] getName]] ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $stage
    if {$out ne [$load getNet]} {
      odb::dbNet_destroy $out
    }
  }
  if {[llength $chain]} {
    set dropped [$load getNet]
    $load connect [$iterm getNet]
    odb::dbNet_destroy $dropped
  }
  return $flop
}

# Move each read data flop in front of its SRAM pin
# The SRAM's clock-to-output leaves little of the period, so the flop that takes its read data stands at the pin
# and the wire is paid on the flop's output instead. Legalization moves it to the nearest free site.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved 0
foreach inst $macros {
  set box [$inst getBBox]
  set pins_on_top [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop [read_flop $iterm $scan_masters]
    if {$flop eq ""} {
      continue
    }
    set pin [$iterm getBBox]
    set master [$flop getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    if {$pins_on_top} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - [$master getHeight]}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
puts "read flops: $moved flops moved to their SRAM pins"
