# ============================================================================
# unpowered_cell.tcl: a placed database with one cell off ground
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set cell [$block findInst {u_ring.discard$_DFF_P_}]
if {$cell eq "NULL"} {
  error "no cell u_ring.discard"
}
foreach term [$cell getITerms] {
  if {[[$term getMTerm] getSigType] eq "GROUND"} {
    $term disconnect
  }
}
write_db $::env(BAD_ODB)
