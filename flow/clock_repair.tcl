# ============================================================================
# clock_repair.tcl: SRAMs onto the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of the register tree
# ----------------------------------------------------------------------------

# The clock port above a leaf net through buffers alone; empty behind a
# clock gate or any other cell, whose output an SRAM must not share.
proc buffered_root {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set root [buffered_root $net]
  if {$root eq ""} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  dict set leaves [$net getName] [list $net $root $x $y]
}
puts "Ungated leaf nets: [dict size $leaves]"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each macro gets a copy of the nearest ungated leaf buffer of its clock,
# fed from that buffer's own input and placed at the macro's clock pin, so
# it is clocked with the registers that feed and capture from it.
set by_inst {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name port
  dict lappend by_inst $inst_name [list $pin_name $port]
}

dict for {inst_name pins} $by_inst {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name port
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y

  set best ""
  set best_distance Inf
  dict for {name leaf} $leaves {
    lassign $leaf net root x y
    if {$root ne $port} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf net of $port for $inst_name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  set loads {}
  foreach pin $pins {
    set iterm [$inst findITerm [lindex $pin 0]]
    $iterm connect $parent
    lappend loads [get_pins [$inst getName]/[lindex $pin 0]]
  }

  # The copy stands just outside the macro edge that holds the pin.
  set box [$inst getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [ord::dbu_to_microns [expr {$pin_x + $side * [ord::microns_to_dbu 1.0]}]]
  set y [ord::dbu_to_microns $pin_y]
  set stem [string map {. _ \\ {} [ {} ] {}} $inst_name]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $loads \
    -location [list $x $y] -buffer_name clkbuf_sram_$stem -net_name clknet_sram_$stem
  puts [format "%-34s from %-24s copy of %s, %.1f um away" $inst_name [$parent getName] \
    [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which the SDC
# reads once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Shift paths need hold repair too, so scan_en and test_mode stay free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "$corner: setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}
report_clock_skew -digits 1
