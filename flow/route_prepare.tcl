# ============================================================================
# route_prepare.tcl: routing capacity, hold cells and the crowded mouth
# ============================================================================

# The platform holds back a quarter of every layer. M2 and M3 keep that
# reserve for the cells' pin access; M4 to M7 already lose their tracks
# over the banks and under the straps to the obstructions, so a flat
# quarter left edges at the bank corners short with free tracks still
# standing.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# The banks block M1 to M4, so M6 is the only horizontal layer across them,
# and it also carries the pass-through bus and the grid's straps. Nets that
# cross a bank need no pin access there, so M6 keeps a smaller reserve.
set_global_routing_layer_adjustment M6 0.10

# ----------------------------------------------------------------------------
# Repair after global routing
# ----------------------------------------------------------------------------

# Hold is padded with margin at the tree, on placement estimates, and
# checked again on the extracted routes. Here only ends that miss are
# mended, since the global routes' estimate moves many short paths by a
# few picoseconds either way.
set ::env(HOLD_SLACK_MARGIN) -0.1
unset_dont_use $::env(HOLD_CELLS)

# ----------------------------------------------------------------------------
# Pass-through bus on M6 and M7
# ----------------------------------------------------------------------------

# The 264 wires from the first pass-through stage at the west edge to the
# second at the east edge, with their repeaters, are held to M6 and M7, so
# they leave the centre band's low layers to the columns and lanes.
set block [ord::get_db_block]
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
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && ![string match u_pass.* [$load getName]]} {
        lappend front [[$load findITerm Y] getNet]
      }
    }
  }
}
set ::pass_bus_nets [get_nets $bus_nets]
source $::env(ROUTE_LAYERS_TCL)
puts "Pass-through nets held to M6 and M7: [llength $bus_nets]"

# ----------------------------------------------------------------------------
# Cells under short gcell edges
# ----------------------------------------------------------------------------

# A trial global route finds the gcell edges that stay short of tracks.
# They lie where pins of many local nets crowd a few rows, at the mouths
# of the bank channels and of the column gaps. The cells around each such
# edge get a site of padding on both sides and are placed again, which
# thins the pins there, and the trial is repeated up to ROUTE_SPREAD_ROUNDS
# times.
set reach [ord::microns_to_dbu $::env(ROUTE_SPREAD_REACH)]

proc short_edges {report} {
  set boxes {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> lx ly ux uy]} {
      lappend boxes [lmap value [list $lx $ly $ux $uy] { ord::microns_to_dbu $value }]
    }
  }
  close $file
  return $boxes
}

for {set round 1} {$round <= $::env(ROUTE_SPREAD_ROUNDS)} {incr round} {
  # The router writes no report when it stores no congestion markers, so a
  # report left by an earlier build must not stand in for this one.
  set report $::env(REPORTS_DIR)/congestion_trial_$round.rpt
  file delete -force $report
  global_route -congestion_iterations 30 -congestion_report_file $report
  if {![file exists $report]} {
    puts "Trial global route $round: no congestion markers"
    break
  }
  set boxes [short_edges $report]
  puts "Trial global route $round: [llength $boxes] gcell edges short"
  if {![llength $boxes]} break

  set crowded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$x > $lx - $reach && $x < $ux + $reach && $y > $ly - $reach && $y < $uy + $reach} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  # Edges among fixed cells (spares, taps) or over macros have nothing to
  # spread, and an empty list would stop get_cells.
  if {![llength $crowded]} {
    puts "Round $round: no movable cells around the short edges"
    break
  }
  set cells [get_cells $crowded]
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  puts "Round $round: [llength $crowded] cells spread around the short edges"
}
check_placement
