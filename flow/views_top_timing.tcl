# ============================================================================
# views_top_timing.tcl: test top timed on one corner's model
# ============================================================================

set corner $::env(TOP_CORNER)
set top_dir $::env(TOP_DIR)
set faults {}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(TOP_BLOCK_LIB)
read_db $top_dir/views_top.odb
read_spef $top_dir/views_top.spef
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Top registers at the block's clock insertion
# ----------------------------------------------------------------------------

# The test top has no tree of its own. Its two registers take the middle of
# the block's clock tree path arcs as ideal latency, which is where a top
# tree balanced to the block would clock them.
proc tree_path {text kind} {
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)} $kind]
  set pin [string first {pin("clk")} $text]
  if {$pin < 0 || ![regexp -start $pin $pattern $text -> value]} {
    error "the block model has no $kind clock tree path on clk"
  }
  return $value
}
set model [open $::env(TOP_BLOCK_LIB)]
set text [read $model]
close $model
set tree_early [tree_path $text min]
set tree_late  [tree_path $text max]
set latency [expr {($tree_early + $tree_late) / 2}]

set registers [get_pins {u_q_valid_reg/CLK u_out_valid_reg/CLK}]
unset_propagated_clock $registers
set_clock_latency $latency $registers

# ----------------------------------------------------------------------------
# Paths across the block's ports
# ----------------------------------------------------------------------------

# SS is judged on setup and FF on hold; the other side is reported only.
set judged [expr {$corner eq "slow" ? "max" : "min"}]
# Each path is found from its launching clock pin through the block port,
# and must start and end at the pins given after that.
set paths {
  into   {u_q_valid_reg/CLK u_block/q_valid   u_q_valid_reg/QN  u_block/q_valid}
  out_of {u_block/clk       u_block/out_valid u_block/out_valid u_out_valid_reg/D}
}
set figures {}
dict for {name pins} $paths {
  lassign $pins clock port first last
  foreach side {max min} {
    set found [find_timing_paths -from [get_pins $clock] -through [get_pins $port] -path_delay $side]
    if {[llength $found] != 1} {
      lappend faults "$name $side: [llength $found] paths through $port"
      continue
    }
    set path [lindex $found 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    if {$start ne $first || $end ne $last} {
      lappend faults "$name $side: path runs from $start to $end"
    }
    set slack [get_property $path slack]
    dict set figures $name $side [list $start $end [get_property $path arrival] [get_property $path required] $slack]
    if {$side eq $judged && $slack < 0} {
      lappend faults "$name $side: slack $slack"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(TOP_REPORT) w]
puts $report "corner           $corner"
puts $report "judged           $judged"
puts $report "tree_path_ps     [format {%.1f %.1f} $tree_early $tree_late]"
puts $report "register_ps      [format %.1f $latency]"
puts $report ""
puts $report [format "%-8s %-4s %-20s %-20s %9s %9s %9s" path side from to arrival required slack]
dict for {name sides} $figures {
  dict for {side values} $sides {
    lassign $values start end arrival required slack
    puts $report [format "%-8s %-4s %-20s %-20s %9.1f %9.1f %9.1f" $name $side $start $end $arrival $required $slack]
  }
}
puts $report ""
foreach fault $faults {
  puts $report "fault            $fault"
}
puts $report "result           [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report

file delete $::env(TOP_REPORT).paths
dict for {name pins} $paths {
  lassign $pins clock port
  report_checks -from [get_pins $clock] -through [get_pins $port] -path_delay $judged \
    -format full_clock_expanded -digits 1 >> $::env(TOP_REPORT).paths
}

if {[llength $faults]} {
  error "test top timing at $corner: [join [lrange $faults 0 2] {; }]"
}
