# ============================================================================
# route.mk: global and detailed routing settings
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# Repair margins on the extracted routes in ps
export ROUTED_SETUP_MARGIN = 50
export ROUTED_HOLD_MARGIN  = 3

# Cells within this reach of a short gcell edge are spread (um), in up to
# this many trial global routes
export ROUTE_SPREAD_REACH  = 3
export ROUTE_SPREAD_ROUNDS = 2
