# ============================================================================
# grade_first_place.tcl: first global placement with the pins in place
# ============================================================================

# A grade's pins stand at release 1.2's places from the floorplan on, so
# the flow skips its first placement, which it makes without pins. This one
# is made with them, so that the cells that meet the pins (the pass-through
# stages above all) start beside their pins, and the chains are then
# stitched by location as before.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]
