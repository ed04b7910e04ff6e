# ============================================================================
# config.mk: layout flow settings for taranto_dsa
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = taranto_dsa
export DESIGN_NICKNAME = taranto_dsa
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(ROOT_DIR)/constraints/func.sdc

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_PLAN = $(FLOORPLAN_DIR)/floorplan.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/pass_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

export PLACE_DENSITY   = 0.60

# Spare cell clusters after global placement: grid pitches and the
# farthest a logic cell may lie from a cluster, um
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH_X         = 26.0
export SPARE_PITCH_Y         = 22.8
export SPARE_REACH           = 20.0

# Depth of the pass-through stages' bands along the west and east edges, um
export PASS_STAGE_DEPTH = 12
export TNS_END_PERCENT = 100

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

# Each later stage has its own file, so that its edits leave the stamps of
# the stages before it alone.
include $(FLOW_DIR)/clock.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/final.mk
