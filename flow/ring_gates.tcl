# ============================================================================
# ring_gates.tcl: ring clock gates beside their registers
# ============================================================================

# In the compact core the placer leaves several ring_clk gates by the ring
# logic in the northeast, up to 100 um from the registers they clock. The
# tree builder then pads the whole ring_clk tree, and clk's with it, to
# balance those branches. Each gate is moved to the centre of its registers
# and legalized before the tree is built.
set block [ord::get_db_block]
set ring_clock [[$block findBTerm ring_clk] getNet]
set moved 0
set farthest 0.0
foreach clock_pin [$ring_clock getITerms] {
  set gate [$clock_pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set box [[$load getInst] getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
    incr sinks
  }
  if {$sinks == 0} {
    error "clock gate [$gate getName] drives no register"
  }
  set box [$gate getBBox]
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double([$block getDefUnits])}]
  set farthest [expr {max($farthest, $distance)}]
  $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  incr moved
}
if {$moved == 0} {
  error "no clock gate on ring_clk"
}
puts [format "Ring clock gates moved to their registers: %d, farthest %.1f um" $moved $farthest]

detailed_placement
check_placement

source [file join [file dirname [info script]] clock_prepare.tcl]
