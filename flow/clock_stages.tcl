# ============================================================================
# clock_stages.tcl: clk arrival by tree level at the ungated registers
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]
set out [open $::env(STAGES_REPORT) w]
# Latest arrival at a pin, in ps
proc at {inst pin} {
  set v [get_property [get_pins $inst/$pin] arrival_max_rise]
  return [expr {double($v)}]
}
# Ungated clk registers
# Each register's clock path is walked up to the port, and the arrival at
# each tree buffer is summed by level, split into the wire into the buffer
# and the buffer itself.
set sum [dict create]
set count [dict create]
set wire [dict create]
set cell [dict create]
dict set cell reg 0.0
set n 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set ck [$inst findITerm CLK]
  if {$ck eq "NULL"} continue
  set net [$ck getNet]
  if {$net eq "NULL"} continue
  set chain {}
  set ok 1
  while 1 {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} { if {[llength [$net getBTerms]]} { break } else { set ok 0; break } }
    set d [$drv getInst]
    if {![string match BUF* [[$d getMaster] getName]]} { set ok 0; break }
    set chain [linsert $chain 0 [$d getName]]
    set net [[$d findITerm A] getNet]
  }
  if {!$ok || [$net getName] ne "clk"} continue
  incr n
  set level 0
  set previous 0.0
  foreach b $chain {
    incr level
    set a_in [at $b A]
    set a_out [at $b Y]
    dict incr count $level
    dict set sum $level [expr {[expr {[dict exists $sum $level] ? [dict get $sum $level] : 0.0}] + $a_out}]
    dict set wire $level [expr {[expr {[dict exists $wire $level] ? [dict get $wire $level] : 0.0}] + ($a_in - $previous)}]
    dict set cell $level [expr {[expr {[dict exists $cell $level] ? [dict get $cell $level] : 0.0}] + ($a_out - $a_in)}]
    set previous $a_out
  }
  set reg [at [$inst getName] CLK]
  dict incr count reg
  dict set sum reg [expr {[expr {[dict exists $sum reg] ? [dict get $sum reg] : 0.0}] + $reg}]
  dict set wire reg [expr {[expr {[dict exists $wire reg] ? [dict get $wire reg] : 0.0}] + ($reg - $previous)}]
}
puts $out "ungated clk registers $n"
foreach key [lsort [dict keys $count]] {
  set c [dict get $count $key]
  puts $out [format "level %-4s registers %5d  mean arrival %7.1f ps  wire into it %6.1f ps  buffer %6.1f ps" $key $c [expr {[dict get $sum $key] / $c}] [expr {[dict get $wire $key] / $c}] [expr {[dict get $cell $key] / $c}]]
}
close $out
