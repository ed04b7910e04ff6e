# ============================================================================
# pass_regions.tcl: pass-through stages held to their edges
# ============================================================================

# Left free, the placer pulls both stages of the pass-through bus together
# near the east edge, and 264 wires from the west pins then cross the
# centre band on the low layers. Each stage is held to a band along its
# own pins' edge, so the bus between them crosses on M6 and M7.
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
set depth $::env(PASS_STAGE_DEPTH)

foreach group [dict get $plan pins] {
  switch [dict get $group interface] {
    "pass-through west" {
      set stage west_stage
      lassign [dict get $group span] low high
      set box [list $core_lx $low [expr {$core_lx + $depth}] $high]
    }
    "pass-through east" {
      set stage east_stage
      lassign [dict get $group span] low high
      set box [list [expr {$core_ux - $depth}] $low $core_ux $high]
    }
    default {
      continue
    }
  }

  set region [odb::dbRegion_create $block pass_$stage]
  lassign [lmap value $box { ord::microns_to_dbu $value }] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  $region setRegionType INCLUSIVE
  set members [odb::dbGroup_create $region pass_$stage]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_pass.${stage}*" [$inst getName]]} {
      $members addInst $inst
      incr count
    }
  }
  if {$count != 264} {
    error "pass-through $stage: $count registers, expected 264"
  }
  puts [format "Pass-through %s: %d registers in %.1f %.1f %.1f %.1f" $stage $count {*}$box]
}
