# Reset synchronizers at their ports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_PAIRS)]]

# Find the flops that a port clears, through the buffers that timing-driven placement put on its net
proc reset_flops {net scan_masters} {
  set flops {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B" && $master in $scan_masters} {
        lappend flops $iterm
      } elseif {$pin eq "A" && [regexp {^sg13g2_buf_} $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $flops $buffers]
}

# Move each flop that a reset port clears to the core edge in front of that port
# The port's assertion has to reach these flops within its delay budget, and their outputs time the release,
# so the long wire belongs behind them. Each flop takes the port's net again, a buffer left without loads is
# removed, and legalization moves the flops to the nearest free sites.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  lassign [reset_flops $net $scan_masters] flops buffers
  if {![llength $flops]} {
    continue
  }
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west [expr {[$pin xMin] < [$core xMin]}]
  foreach iterm $flops {
    set flop [$iterm getInst]
    $iterm disconnect
    $iterm connect $net
    set width [[$flop getMaster] getWidth]
    $flop setLocation [expr {$west ? [$core xMin] : [$core xMax] - $width}] $y
    incr moved
  }

  # Remove buffers that now drive nothing, from the leaves up
  set removed 0
  foreach buffer [lreverse $buffers] {
    set out [[$buffer findITerm X] getNet]
    if {[llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
  }
  puts "reset flops: [llength $flops] flops of [$bterm getName] moved to the core edge at y [expr {double($y) / $dbu}] um, $removed buffers removed"
}
if {!$moved} {
  error "no flop is cleared by a reset port"
}
