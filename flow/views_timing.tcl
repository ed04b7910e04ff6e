# ============================================================================
# views_timing.tcl: Liberty timing model of one corner
# ============================================================================

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# The SDC places its port budgets against the mean clock arrival, which it
# measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

# Libraries and flat paths for the checks
set list [open $::env(VIEW_WORK)/$::env(VIEW_LIBRARY).libs w]
puts $list [join $libraries \n]
close $list
report_checks -to [get_ports out_valid] -path_delay min_max -digits 1 > $::env(VIEW_WORK)/$::env(VIEW_LIBRARY).paths.txt
