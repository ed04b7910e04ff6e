# ============================================================================
# route_repair.tcl: setup and hold repair on the extracted routes
# ============================================================================

# The tree's gated branches come out up to 70 ps apart once their wires are
# extracted, which the estimates before routing did not show, so scan and
# port paths miss hold after routing. They are repaired here at both
# corners and routed again.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------

# The timer's first reading straight after extraction came out 36 ps short
# of sign-off on hold, so the parasitics go through a SPEF file, as in the
# final report.
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
foreach corner {slow fast} {
  puts "before repair, $corner: setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

# ----------------------------------------------------------------------------
# Repair and incremental routing
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
foreach corner {slow fast} {
  puts "after repair, $corner: setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}
