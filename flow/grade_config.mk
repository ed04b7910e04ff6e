# ============================================================================
# grade_config.mk: layout flow settings of both speed grades
# ============================================================================

# Both grades start from R12's flow settings and change only what is set
# below, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each grade has release 1.2's pins, in the same places and order, from the
# floorplan on (GRADE_PINS, the pin placement that R12's flow wrote). With
# every pin placed, the flow skips its pin stage and its first placement
# without pins, and the first placement of its own is made with the pins.
export FOOTPRINT_TCL                 = $(FLOW_DIR)/grade_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/grade_first_place.tcl
