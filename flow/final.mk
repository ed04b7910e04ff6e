# ============================================================================
# final.mk: fill, final report and GDS settings
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
