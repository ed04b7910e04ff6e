# ============================================================================
# views_check_netlist.tcl: netlist links and SPEF annotates its nets
# ============================================================================

set faults {}

# Netlist on the libraries of the SS model
set list [open $::env(VIEW_LIBS)]
foreach lib [split [string trim [read $list]] \n] {
  read_liberty $lib
}
close $list
read_verilog $::env(VIEW_NETLIST)
link_design taranto_dsa

set ports [llength [get_ports *]]
set nets  [llength [get_nets *]]
set cells 0
set unlinked {}
set physical {}
foreach inst [get_cells *] {
  incr cells
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $inst]
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
    lappend physical [get_full_name $inst]
  }
}
if {[llength $unlinked]} {
  lappend faults "[llength $unlinked] cells without a Liberty cell"
}
if {[llength $physical]} {
  lappend faults "[llength $physical] physical-only cells"
}

# Parasitics
# A driver whose net has no load has no wire either, so the SPEF leaves it
# out. Every other driver must be annotated.
read_spef $::env(VIEW_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr unannotated
  set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $unannotated} {
  lappend faults "annotation report not understood"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial} {
  lappend faults "$partial partially annotated drivers"
}
if {[llength $loaded]} {
  lappend faults "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 9]"
}

# Report
set report [open $::env(VIEW_REPORT) w]
puts $report "ports               $ports"
puts $report "cells               $cells"
puts $report "nets                $nets"
puts $report "unlinked_cells      [llength $unlinked]"
puts $report "physical_cells      [llength $physical]"
puts $report "unannotated         $unannotated drivers, [llength $loaded] of them loaded"
foreach fault $faults {
  puts $report "fault               $fault"
}
puts $report "result              [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report

if {[llength $faults]} {
  error "netlist and SPEF: [join [lrange $faults 0 4] {; }]"
}
