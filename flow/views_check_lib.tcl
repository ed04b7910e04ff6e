# ============================================================================
# views_check_lib.tcl: SS and FF timing models read and compared
# ============================================================================

set views $::env(VIEWS)
set work  $::env(VIEW_WORK)
set faults {}

define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $views/taranto_dsa_$corner.lib
}

# Signal pins of the abstract
set pins {}
set lef [open $views/taranto_dsa.lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name ni {VDD VSS}} {
    lappend pins $name
  }
}
close $lef
set pins [lsort $pins]

# Ports and arcs of each model
# Every port but the two held by case analysis in the func mode must have
# arcs to exactly one clock. Outputs carry an early and a late arc set.
set clock_of {}
set figures {}
foreach corner {ss ff} {
  set cell [get_lib_cells taranto_dsa_$corner/taranto_dsa]
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish
  if {[lsort $bits] ne $pins} {
    lappend faults "$corner: ports differ from the pins of the abstract LEF"
  }

  set related {}
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    set to [[$arcs to] name]
    set from [$arcs from]
    set from [expr {$from eq "NULL" ? $to : [$from name]}]
    if {![dict exists $related $to]} {
      dict set related $to {}
    }
    if {$from ne $to} {
      dict set related $to $from 1
    }
    dict incr roles [$arcs role]
  }

  set bare {}
  foreach bit $bits {
    if {![dict exists $related $bit]} {
      lappend bare $bit
      continue
    }
    set clocks [dict keys [dict get $related $bit]]
    if {[llength $clocks] > 1} {
      lappend faults "$corner: $bit has arcs to $clocks"
    }
    if {[llength $clocks] == 1} {
      dict set clock_of $bit [lindex $clocks 0]
    }
  }
  if {[lsort $bare] ne {scan_en test_mode}} {
    lappend faults "$corner: ports without arcs: $bare"
  }
  dict set figures $corner ports [llength $bits]
  dict set figures $corner bare [lsort $bare]
  dict set figures $corner roles $roles
}

# Block in a test top
# Each clock has a sharp edge at its port and every output sees the load of
# the SDC, so the figures are the model's own clock-to-output.
set cell [get_lib_cells taranto_dsa_ss/taranto_dsa]
set header {}
set body {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [$port name]
  set range ""
  regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
  lappend header $name
  lappend body "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set probe [open $work/view_probe.v w]
puts $probe "module view_probe ([join $header {, }]);"
puts $probe [join $body \n]
puts $probe "  taranto_dsa u_block ([join $connections {, }]);"
puts $probe "endmodule"
close $probe

read_verilog $work/view_probe.v
link_design view_probe
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_load 5 [all_outputs]

# With ideal clocks the timer takes the block's own clock tree, which the
# model gives on its clock pins, off every clock-to-output arc.
set_propagated_clock [all_clocks]

set outputs {}
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  set_output_delay 0 -clock [dict get $clock_of $name] $port
  lappend outputs $name
}

# Clock-to-output at both corners
set slower 0
foreach name $outputs {
  foreach corner {ss ff} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -to [get_ports $name] -path_delay $side -corner $corner] 0]
      dict set delay $name $corner $side [expr {[$path data_arrival_time] * 1e12}]
    }
  }
  foreach side {max min} {
    if {[dict get $delay $name ff $side] >= [dict get $delay $name ss $side]} {
      lappend faults "$name: $side clock-to-output at FF is not below SS"
    } else {
      incr slower
    }
  }
}

# Report
set report [open $::env(VIEW_REPORT) w]
foreach corner {ss ff} {
  puts $report "$corner ports          [dict get $figures $corner ports]"
  puts $report "$corner ports_no_arcs  [dict get $figures $corner bare]"
  puts $report "$corner arc_sets       [dict get $figures $corner roles]"
}
puts $report "outputs           [llength $outputs]"
puts $report "ff_below_ss       $slower of [expr {2 * [llength $outputs]}]"
foreach fault $faults {
  puts $report "fault             $fault"
}
puts $report "result            [expr {[llength $faults] ? {FAIL} : {PASS}}]"
puts $report ""
puts $report [format "%-24s %10s %10s %10s %10s" port ss_max ss_min ff_max ff_min]
foreach name $outputs {
  set line [format %-24s $name]
  foreach corner {ss ff} {
    foreach side {max min} {
      append line [format " %10.1f" [dict get $delay $name $corner $side]]
    }
  }
  puts $report $line
}
close $report

if {[llength $faults]} {
  error "timing models: [join [lrange $faults 0 4] {; }]"
}
