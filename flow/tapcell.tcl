# ============================================================================
# tapcell.tcl: tap and end cells, channels included
# ============================================================================

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set halo  [dict get $plan halo]

tapcell \
  -distance       [dict get $plan tap_pitch] \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# Row count by piece width
set pieces 0
set short 0
foreach row [$block getRows] {
  incr pieces
  if {[ord::dbu_to_microns [[$row getBBox] getDX]] < 14.0} {
    incr short
  }
}
set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] TAPCELL*]]
puts "Rows: $pieces pieces, $short under 14 um; $taps tap and end cells"
