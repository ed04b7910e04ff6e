# ============================================================================
# grade_config.mk: layout flow settings of the 1.1 GHz speed grade
# ============================================================================

# The grade starts from the 1.0 GHz grade's settings (R12's flow) and
# changes only what is set below, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The grade has release 1.2's pins, in the same places and order: ahead of
# the global placement with pins, every pin is put back where R12 has it
# (GRADE_PINS, the pin placement that R12's flow wrote). The flow saves its
# pin placement before the pin stage's own closing hook runs, so that hook
# can't serve.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/grade_pins.tcl
