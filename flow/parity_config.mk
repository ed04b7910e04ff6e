# ============================================================================
# parity_config.mk: layout settings of the bank parity derivative
# ============================================================================

# The derivative starts from the grades' settings (flow/grade_config.mk),
# with release 1.2's outline and pins, and changes only what is set below,
# each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_config.mk

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each feature bank is two fakeram7_256x34 macros in place of one
# fakeram_256x64, so the layout and both timing corners read that master.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Sixteen bank macros with their halos leave the placer about 1,880 um2
# less free area than R14's ten macros, and the parity logic adds about
# 310 um2, so the least feasible density rises from 0.47 to about 0.56.
# At 0.62 the placed area can still grow by 5% with parity logic of twice
# that estimate; the grades' 0.60 would leave 8% at the estimate and under
# 5% once the logic passes about 1.6 times it.
export PLACE_DENSITY = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every clock gate is set beside its registers before the tree is built:
# the ring_clk gates by flow/ring_gates.tcl, as in the compact derivative,
# and the clk gates by flow/clock_gates.tcl ahead of it. With the ring
# gates alone, first placements at densities of 0.60 and 0.62 gave clk
# trees of 1,003 and 1,389 buffers and 2,332 and 2,599 hold buffers; with
# every gate moved, 962 and 945, and 2,062 and 2,239 (R14: 868 and 2,274).
export CLOCK_GATE_STEP = clock_gates.tcl
export PRE_CTS_TCL     = $(FLOW_DIR)/clock_leaves.tcl

# Built with the macro clock lead, the tree met it by delaying every
# register (B1: 9 levels, 116 single-load buffers, 50 ps more latency than
# R14), and the builder split the camera entry gates' leaves (344 ring_clk
# buffers). The tree is built with no lead, and flow/macro_branch.tcl then
# moves each macro clock gate up the tree to the arrival that gives its
# macro pins the 50 ps lead. Each compact ring gate gets one leaf buffer
# kept out of the builder (flow/ring_leaves.tcl).
export MACRO_CLOCK_LEAD   = 0
export MACRO_BRANCH_LEAD  = 50
export POST_CTS_TCL       = $(FLOW_DIR)/macro_branch.tcl
