# ============================================================================
# eco_electrical.tcl: slew and load repair on the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco_start.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------

proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_electrical {when} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.1f hold %.1f, slew violations %d, capacitance violations %d" \
      $when $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(RESULTS_DIR)/6_1_eco_start.spef
report_electrical "before repair"

# ----------------------------------------------------------------------------
# Repair of the nets within the margin of their limits
# ----------------------------------------------------------------------------

# Routing leaves a few long scan and pass-through nets just over the slow
# corner's 320 ps slew limit, which the estimates before detailed routing
# placed under it. Cells that exist now stay where they are, so that only
# the new buffers and resized cells move and only their nets are routed
# again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO cells added or resized: [llength $changed]"

set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets routed again: [dict size $nets], wires removed: $destroyed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "ECO: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics $::env(RESULTS_DIR)/6_1_eco.spef
report_electrical "after repair"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
