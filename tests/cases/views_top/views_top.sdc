# ============================================================================
# views_top.sdc: test top constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The compute period follows the grade of the views, as in the block's SDC.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 1000
}
create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The block's models carry its clock trees, which only propagated clocks
# count.
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
