# ============================================================================
# flow.mk: tool commands and their settings
# ============================================================================

THREADS       := 8
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := /usr/local/bin/laypnr

# Cells the layout may not pick: the platform's list, scan flops and clock
# gates (the flow inserts those), and flops that have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version | head -1; $(LAYOUT_TOOL) -version | tail -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Macro masters and RTL defines of the configuration; a derivative's flow
# sets its own before this file is read.
SYNTH_MACROS  ?= fakeram_256x64 fakeregfile_128x64
SYNTH_DEFINES ?=

# synthesize NETLIST REPORTS SOURCES
define synthesize
mkdir -p $(2)
PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) RTL_DIR=$(CURDIR)/rtl \
  SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
  SYNTH_SOURCES="$(abspath $(3))" SYNTH_SDC=$(CURDIR)/constraints/func.sdc \
  SYNTH_REPORTS=$(abspath $(2)) SYNTH_NETLIST=$(abspath $(1)) \
  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
grep -E 'FLOW-04[0-2]|^cells|^registers|^area|^worst' $(2)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow's own synthesis step is bypassed: the netlist above stands in
# for it, and the flow is called by stage.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
  FLOORPLAN_DIR=$(abspath $(FLOW_BUILD)/plan) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

# layout_run SCRIPT, in the flow's environment and libraries
layout_run = OUT=$(abspath $(FLOW_BUILD)) $(layout_flow) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

# ============================================================================
# Equivalence check
# ============================================================================

EQCHECK_THREADS := 4
EQCHECK_BUDGET  := 600
PROOF_THREADS   := $(EQCHECK_THREADS)

# equivalence_check NETLIST PLACED FOLDER SOURCES, with the folder resolved
# past the build link, since eqcheck refuses paths through links
define equivalence_check
PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(EQCHECK_THREADS) BUDGET=$(EQCHECK_BUDGET) \
  SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
  tools/eqcheck.sh $(1) $(2) $(3) $(abspath $(4))
endef
