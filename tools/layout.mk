# ============================================================================
# layout.mk: clock tree and routing options of laypnr
# ============================================================================

# Buffers only, so every leaf keeps the clock's polarity; a skew bound of
# 20 ps; set_clock_latency on the macro clock pins (flow/clock_prepare.tcl)
# is built as skew and then removed, so those pins are timed propagated.
CTS_ARGS := -repair_clock_nets -no_inverters -max_skew 20 -latency_as_skew \
            -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
            -root_buf BUFx12_ASAP7_75t_L

# Per-net layer ranges (flow/route_prepare.tcl)
ROUTE_LAYERS_TCL := $(CURDIR)/tools/route_layers.tcl

layout_flow += CTS_ARGS='$(CTS_ARGS)' ROUTE_LAYERS_TCL=$(ROUTE_LAYERS_TCL)
