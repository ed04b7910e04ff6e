# ============================================================================
# clock.mk: clock tree settings
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export SCAN_RESTITCH_TCL      = $(FLOW_DIR)/scan_restitch.tcl
export FUNC_SDC               = $(ROOT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# The tree's options are in the tool settings: buffers only, so every leaf
# keeps the clock's polarity, a skew bound of 20 ps, and the macro clock
# pins' latency (clock_prepare.tcl) built as skew.

# Macro clock pins ahead of the mean register arrival, in ps
export MACRO_CLOCK_LEAD = 50

# Repair margins in ps. Most scan shift paths hold by 15 to 20 ps, so a
# hold margin of 20 ps padded every one of them.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# Delay cells for hold repair, which the platform's list bars with the rest
# of its small cells
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Flow metrics off
export SKIP_REPORT_METRICS = 1
