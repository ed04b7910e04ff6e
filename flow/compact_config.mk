# ============================================================================
# compact_config.mk: layout settings of the compact derivative
# ============================================================================

# The derivative starts from the grades' settings (flow/grade_config.mk) and
# changes only what is set below, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_config.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Outside the macros and their halos the cells fill about 57% of the smaller
# core at the floorplan, so the grades' 0.60 would leave the placer no room
# to spread. The target sits above the cell density by the share that
# repair and the tree added in R14 (about 10 points).
export PLACE_DENSITY = 0.70

# The grades' 22.8 um row pitch of spare clusters leaves the top 21.7 um of
# this 101.52 um core without a row, so logic along the north edge lies
# 23 um from the nearest cluster. Five rows at 20.52 um (76 cell rows)
# reach every cell.
export SPARE_PITCH_Y = 20.52

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The ring clock gates are set beside their registers before the tree is
# built (flow/ring_gates.tcl, which then reads the grades' own
# flow/clock_prepare.tcl). Left where the placer put them, up to 100 um
# away, they gave 1,314 clk and 332 ring_clk tree buffers against R14's 868
# and 148.
export PRE_CTS_TCL = $(FLOW_DIR)/ring_gates.tcl
