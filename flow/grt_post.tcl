# After global routing

source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clock_arrival.tcl
estimate_parasitics -global_routing

# Delay an SRAM branch that leads too far on the global route
# The estimates before routing read some long branches too slow (lane 0's stripe buffer write clock of P9 by
# 0.28 ns, so that it led by 1.08 ns once routed). Each branch is measured again on the global route, and one
# that leads the registers around its macro by more than the offset and the tolerance gets small buffers in
# front of its own buffer, each routed at once.
set block [ord::get_db_block]
set limit [expr {$::env(SRAM_CLOCK_OFFSET) + $::env(SRAM_CLOCK_TOLERANCE)}]
foreach pin [sram_clock_pins] {
  set macro [get_cells -of_objects $pin]
  set around [mean_arrival [registers_around $macro] slow clk]
  set lead [expr {$around - [clock_arrival $pin slow clk]}]
  if {$lead <= $limit} {
    continue
  }

  # Find the branch buffer, in front of the macro's own clock gate where it has one
  set driver [[[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput] getInst]
  if {[$driver findITerm GCLK] ne "NULL"} {
    set driver [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
  }
  set buffer_name [$driver getName]
  if {![string match sram_clock_buffer_* $buffer_name]} {
    error "the clock of [get_full_name $pin] comes from $buffer_name, which is no SRAM branch"
  }
  set first_lead $lead
  set delays 0
  unset_dont_touch [get_cells $buffer_name]
  while {$lead > $limit && $delays < 6} {
    global_route -start_incremental
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_BUFFER) -load_pins [get_pins $buffer_name/A] \
      -buffer_name sram_clock_late -net_name sram_clock_late
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set lead [expr {$around - [clock_arrival $pin slow clk]}]
    incr delays
  }
  set_dont_touch [get_cells $buffer_name]
  puts [format "clock tree: %-60s led by %.3f ns on the global route, %d delay buffers, now %.3f ns" \
    [get_full_name $pin] $first_lead $delays $lead]
}
stage_report global_route
set ::clock_report_name global_route_clock
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
