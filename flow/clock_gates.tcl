# ============================================================================
# clock_gates.tcl: compute clock gates beside their registers
# ============================================================================

# With sixteen bank macros the placer leaves many clk gates 30 to 100 um
# from the registers they clock, and the tree builder then pads the whole
# clk tree to balance those branches. Each gate is moved to the centre of
# its registers, as flow/ring_gates.tcl does for ring_clk, which then
# legalizes both sets and reads the grades' flow/clock_prepare.tcl.
set block [ord::get_db_block]
set compute_clock [[$block findBTerm clk] getNet]
set moved 0
set farthest 0.0
foreach clock_pin [$compute_clock getITerms] {
  set gate [$clock_pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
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
  error "no clock gate on clk"
}
puts [format "Compute clock gates moved to their registers: %d, farthest %.1f um" $moved $farthest]

source [file join [file dirname [info script]] ring_gates.tcl]
