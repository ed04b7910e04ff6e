# ============================================================================
# misplaced_macro.tcl: a placed database with one macro moved and unpowered
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set ram [$block findInst {u_prep.u_ctx.u_ctx0.u_ram}]
$ram setPlacementStatus PLACED
$ram setLocation 0 0
foreach term [$ram getITerms] {
  if {[[$term getMTerm] getSigType] eq "POWER"} { $term disconnect }
}
write_db $::env(BAD_ODB)
