# ============================================================================
# g1100_config.mk: layout settings of the 1.1 GHz grade
# ============================================================================

# The 1.1 GHz grade starts from the grades' settings (flow/grade_config.mk)
# and changes only its clock tree steps, set below.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Built with the macro clock lead, the tree met it by delaying every
# register (G5: 1,486 clk buffers in 13 levels, macro clock gates at depth
# 7.5). The tree is built with no lead, and flow/macro_branch.tcl then moves
# each macro clock gate up the tree to the arrival that gives its macro pins
# the 50 ps lead. The ring clock gates are set beside their registers, and
# each compact ring gate gets one leaf buffer kept out of the builder.
export MACRO_CLOCK_LEAD   = 0
export MACRO_BRANCH_LEAD  = 50
export CLOCK_GATE_STEP    = ring_gates.tcl
export PRE_CTS_TCL        = $(FLOW_DIR)/clock_leaves.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/macro_branch.tcl
