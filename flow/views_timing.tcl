# ============================================================================
# views_timing.tcl: Liberty timing model of one corner and mode
# ============================================================================

# One corner a session. With both loaded, the fast model takes the slow
# corner's figures.
set corner $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)
if {[llength [sta::scenes]] != 1} {
  error "the model of $corner needs one corner in the session, not [llength [sta::scenes]]"
}

# A port driver in the SDC would be counted into every arc of the model,
# the clock port's too, and the chip adds its own.
set sdc [open $::env(VIEW_SDC)]
set text [read $sdc]
close $sdc
if {[regexp -line {^\s*[^#]*set_driving_cell} $text]} {
  error "$::env(VIEW_SDC) sets port drivers"
}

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
