# ============================================================================
# compact_plan_route.tcl: global route of a saved layout for the plan
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# A routed layout is routed again from its placement, so the detailed
# wires are dropped first.
set dropped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "Wires dropped: $dropped"

# ----------------------------------------------------------------------------
# Capacity, as the route stage sets it
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M6 0.10

# ----------------------------------------------------------------------------
# Pass-through bus on M6 and M7
# ----------------------------------------------------------------------------

set bus_nets {}
foreach inst [$block getInsts] {
  if {![string match u_pass.west_stage* [$inst getName]]} continue
  set front [list [[$inst findITerm QN] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend bus_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && ![string match u_pass.* [$load getName]]} {
        lappend front [[$load findITerm Y] getNet]
      }
    }
  }
}

# This build of the router has no layer range per net, so the bus nets are
# marked as clock nets and the clock layer range is used. The true clock
# nets are marked as signals first, and none of this is saved.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}
foreach name $bus_nets {
  [$block findNet $name] setSigType CLOCK
}
set_routing_layers -signal M2-M7 -clock M6-M7
puts "Pass-through nets held to M6 and M7: [llength $bus_nets]"

# ----------------------------------------------------------------------------
# Route and write the segments
# ----------------------------------------------------------------------------

file delete -force $::env(CONGESTION)
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION) -allow_congestion -verbose
write_global_route_segments $::env(SEGMENTS)
