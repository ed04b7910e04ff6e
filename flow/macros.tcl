# ============================================================================
# macros.tcl: SRAM placement and keep-outs from the floorplan plan
# ============================================================================

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}

foreach macro [dict get $plan macros] {
  set name [dict get $macro name]
  if {![dict exists $macros $name]} {
    error "the plan names $name, which the netlist does not hold"
  }
  set inst [dict get $macros $name]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient]
  $inst setPlacementStatus FIRM
  puts [format "%-34s %-6s %s" $name [$inst getOrient] [$inst getBBox]]
}

if {[dict size $macros] != [llength [dict get $plan macros]]} {
  error "the netlist holds [dict size $macros] macros and the plan places [llength [dict get $plan macros]]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

foreach keep_out [dict get $plan keep_outs] {
  lassign [lmap value [dict get $keep_out box] { ord::microns_to_dbu $value }] lx ly ux uy
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  if {[dict get $keep_out kind] eq "soft"} {
    $blockage setSoft
  }
}
