# ============================================================================
# clock_report.tcl: clock arrival by branch class and hold cells
# ============================================================================

set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set out [open $::env(REPORT) w]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$::env(ODB)
read_sdc $results/$::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Branch class of a clock pin
# ----------------------------------------------------------------------------

# Walks up from a clock pin through buffers to the port or to the first
# clock gate, and gives the class, the gate and the buffer levels passed.
proc branch_of {iterm} {
  set net [$iterm getNet]
  set levels 0
  while {1} {
    if {$net eq "NULL"} {
      return [list open "" $levels]
    }
    if {[llength [$net getBTerms]]} {
      return [list ungated [[lindex [$net getBTerms] 0] getName] $levels]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list open "" $levels]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gated [$inst getName] $levels]
    }
    if {![string match BUF* $master]} {
      return [list other $master $levels]
    }
    incr levels
    set net [[$inst findITerm A] getNet]
  }
}

proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc summary {values} {
  if {![llength $values]} {
    return "0"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%d %.1f %.1f %.1f" [llength $values] [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end]]
}

# ----------------------------------------------------------------------------
# Clock pins of registers, gates and macros
# ----------------------------------------------------------------------------

# Timing derates are left out, so the figures compare with the tree's own.
unset_timing_derate

set classes {}
set gate_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      lassign [branch_of $iterm] kind root levels
      set class [expr {[string match fakeram* $name] ? "bank" : "context"}]
      dict lappend classes "$root $class" [get_property $pin arrival_max_rise]
      puts $out [format "macro %-40s %-8s %7.1f ps %d levels" [$inst getName] $kind \
        [get_property $pin arrival_max_rise] $levels]
    }
    continue
  }
  if {[string match ICG* $name]} {
    lassign [branch_of [$inst findITerm CLK]] kind root levels
    dict lappend classes "$root gate" [arrival $inst CLK]
    continue
  }
  if {![$master isSequential]} continue

  # Unused spare flops have their clock pins tied low
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  if {[string match spare_* [$inst getName]] && [string match spare_*_low [[$iterm getNet] getName]]} continue
  lassign [branch_of $iterm] kind root levels
  set value [arrival $inst CLK]
  if {$kind eq "gated"} {
    dict lappend gate_sinks $root $value
    set gate [$block findInst $root]
    lassign [branch_of [$gate findITerm CLK]] gate_kind root gate_levels
  }
  dict lappend classes "$root $kind" $value
}

# Arrivals start at the SDC's driving cell on each clock port, so they lie
# about 20 to 25 ps above the insertion delays of the layout-target check,
# which times the port with an ideal edge; skews are the same.
puts $out "class count min mean max (ps, $corner, no derates, from the SDC's port driver)"
dict for {class values} $classes {
  puts $out "arrival $class [summary $values]"
}

# Each gate's branch against the ungated registers of the same clock
set offsets {}
dict for {gate values} $gate_sinks {
  lassign [summary $values] count low mean high
  lappend offsets $mean
}
puts $out "arrival branch means behind gates [summary $offsets]"

# ----------------------------------------------------------------------------
# Macro paths
# ----------------------------------------------------------------------------

set banks [get_cells -filter "ref_name =~ fakeram*" *]
set contexts [get_cells -filter "ref_name == fakeregfile_128x64" *]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach {label cells} [list bank $banks context $contexts] {
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set read [lindex [find_timing_paths -from $cells -path_delay max -group_path_count 1] 0]
  set setup [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
  puts $out [format "slack %s read setup %.1f" $label [get_property $read slack]]
  puts $out [format "slack %s input setup %.1f" $label [get_property $setup slack]]
  puts $out [format "slack %s input hold %.1f" $label [get_property $hold slack]]
}

# ----------------------------------------------------------------------------
# Hold cells by the pin that their chain ends on
# ----------------------------------------------------------------------------

proc end_class {inst} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set net [[$inst findITerm Y] getNet]
    set next ""
    set class ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
        continue
      }
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set class macro_input
      } elseif {[$master isSequential] && $pin eq "SI"} {
        set class scan_input
      } elseif {[$master isSequential] && $pin eq "SE"} {
        set class scan_enable
      } elseif {[$master isSequential]} {
        set class register_data
      } else {
        set class logic
      }
      break
    }
    if {$class ne ""} {
      return $class
    }
    if {[llength [$net getBTerms]]} {
      return output_port
    }
    if {$next eq ""} {
      return open
    }
    set inst $next
  }
  return open
}

# A chain whose first cell is fed by an input port, directly or through
# the port's buffer, counts apart: the locked budgets give every input a
# minimum delay of 0.
proc from_port {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match input* [$inst getName]]} {
      return 1
    }
    if {![string match hold* [$inst getName]]} {
      return 0
    }
  }
}

set holds {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set class [end_class $inst]
  if {[from_port $inst]} {
    set class "$class from_input_port"
  }
  dict incr holds $class
}
set total 0
dict for {class count} $holds {
  puts $out "hold cells $class $count"
  incr total $count
}
puts $out "hold cells total $total"
close $out
