# ============================================================================
# place_repair.tcl: setup repair after detailed placement
# ============================================================================

# Each stage starts a new session, and the barred cells are not kept in
# the database.
set_dont_use $::env(DONT_USE_CELLS)

# Hold waits for the clock tree; only setup is repaired on ideal clocks.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
