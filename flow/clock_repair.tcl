# ============================================================================
# clock_repair.tcl: scan chains by leaf, then timing repair on the tree
# ============================================================================

write_db $::env(RESULTS_DIR)/4_0_tree.odb

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which the SDC
# reads once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Shift paths need hold repair too, so scan_en and test_mode stay free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $::env(SCAN_RESTITCH_TCL)

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "$corner: setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}
report_clock_skew -digits 1
