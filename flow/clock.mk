# ============================================================================
# clock.mk: clock tree settings
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export FUNC_SDC               = $(ROOT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Buffers only, so every leaf keeps the clock's polarity and an SRAM can
# take a copy of a leaf buffer.
export CTS_ARGS = -repair_clock_nets -no_inverters -max_skew 30 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L

# Repair margins in ps. Most scan shift paths hold by 15 to 20 ps, so a
# hold margin of 20 ps padded every one of them.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# Flow metrics off
export SKIP_REPORT_METRICS = 1
