# ============================================================================
# grade.mk: one speed grade's layout from the RTL to GDS
# ============================================================================

# Called from the Makefile: 'make TARGET' for the 1.0 GHz grade (GRADE=1000,
# in build/flow) and 'make grade-TARGET' for the 1.1 GHz grade (GRADE=1100,
# in build/g1100). Both lay out the same RTL in release 1.2's outline and
# with release 1.2's pins, on R12's floorplan plan. The compact derivative
# (GRADE=compact) has its own outline and plan, and the bank parity
# derivative (GRADE=parity) the grade's outline and pins with a plan of its
# own for its 18 macros.

GRADE ?= 1100

ifeq ($(GRADE),1000)
GRADE_VARIANT  := g1000
FLOW_BUILD     := build/flow
CHECKS         := build/checks
SIGNOFF_CONFIG := signoff/taranto_dsa.toml
SIGNOFF_OUT    := build/signoff/full
FUNCTION_ONLY  := lock,design,bench,coverage,mutants
FUNCTION_OUT   := build/signoff/function
EARLY_OUT      := build/signoff/early
export CLK_PERIOD_PS := 1000
else ifeq ($(GRADE),1100)
GRADE_VARIANT  := g1100
FLOW_BUILD     := build/g1100
CHECKS         := $(FLOW_BUILD)/checks
SIGNOFF_CONFIG := signoff/taranto_dsa_1100.toml
SIGNOFF_OUT    := build/signoff/g1100
FUNCTION_ONLY  := lock,design,bench
FUNCTION_OUT   := build/signoff/g1100_function
EARLY_OUT      := build/signoff/g1100_early
export CLK_PERIOD_PS := 909

# The hand-off views name the grade's period in their SDCs.
VIEW_PERIOD_PS = $(CLK_PERIOD_PS)

# Its own steps around the clock tree
COMPACT_CTS_FILES := flow/clock_leaves.tcl flow/ring_gates.tcl flow/ring_leaves.tcl flow/macro_branch.tcl
else ifeq ($(GRADE),compact)
GRADE_VARIANT  := compact
FLOW_BUILD     := build/compact
CHECKS         := $(FLOW_BUILD)/checks
SIGNOFF_CONFIG := signoff/taranto_dsa_compact.toml
SIGNOFF_OUT    := build/signoff/compact
FUNCTION_ONLY  := lock,design,bench
FUNCTION_OUT   := build/signoff/compact_function
EARLY_OUT      := build/signoff/compact_early
export CLK_PERIOD_PS := 1000

# The derivative's die: 2:1 on whole row pairs, at most 80% of the fixed
# outline's area
COMPACT_DIE_HEIGHT := 103.68

# Its own step ahead of the clock tree
COMPACT_CTS_FILES := flow/ring_gates.tcl

# Its own repair of the routed layout: slew and load within 10% of their
# limits at the extracted routes (run F26 found three pins at the slow
# corner up to 10.5 ps over the 320 ps slew limit)
COMPACT_FINAL_FILES := flow/eco_electrical.tcl
COMPACT_ECO         := ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10
else ifeq ($(GRADE),parity)
GRADE_VARIANT  := parity
FLOW_BUILD     := build/parity
CHECKS         := $(FLOW_BUILD)/checks
SIGNOFF_CONFIG := signoff/taranto_dsa_parity.toml
SIGNOFF_OUT    := build/signoff/parity
FUNCTION_ONLY  := lock,design,bench,coverage,mutants
FUNCTION_OUT   := build/signoff/parity_function
EARLY_OUT      := build/signoff/parity_early
export CLK_PERIOD_PS := 1000

# Sources, macros and define from the derivative's design file, so that the
# grades' sources and netlists stay as they are
PARITY_DESIGN := design_parity.json
design_list    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(PARITY_DESIGN) $(1))
RTL_FILES     := $(call design_list,files)
SYNTH_MACROS  := $(call design_list,macros)
SYNTH_DEFINES := $(call design_list,defines)

# The same die as the grades (R12's), whole row pairs
PARITY_DIE_HEIGHT := 116.1

# Channel between the two macros of a bank, which holds the column's
# registers for both bank rows (scripts/parity_plan.py)
PARITY_BANK_CHANNEL := 9.72

# Its own steps ahead of the clock tree
COMPACT_CTS_FILES := flow/clock_leaves.tcl flow/clock_gates.tcl flow/ring_gates.tcl flow/ring_leaves.tcl \
                     flow/macro_branch.tcl
else
$(error GRADE is 1000, 1100, compact or parity, not $(GRADE))
endif

include tools/flow.mk tools/layout.mk

RTL_FILES ?= rtl/dsa_pkg.sv $(filter-out rtl/dsa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES = $(wildcard rtl/*.svh)

NETLIST  = $(FLOW_BUILD)/synth/taranto_dsa.v
RESULTS  = $(FLOW_BUILD)/orfs/results/asap7/taranto_dsa/$(GRADE_VARIANT)
STAMPS   = $(FLOW_BUILD)/stamps
LEFS     = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(SYNTH_MACROS)))

.DEFAULT_GOAL := gds

include flow/views.mk
include flow/base.mk

# R12's plan (outline, macros, pin regions, keep-outs) and the pin
# placement that R12's flow wrote, from R12's build (flow/base.mk)
RELEASE_PINS = $(BASE_RESULTS)/3_2_place_iop.tcl

ifeq ($(GRADE),compact)
# The derivative has its own plan in its own outline, and release 1.2's pins
# in their order, each moved into its interface's span of that plan.
PLAN_DIR    = $(FLOW_BUILD)/plan
GRADE_PINS  = $(PLAN_DIR)/pins.tcl
GRADE_CONFIG = flow/compact_config.mk
else ifeq ($(GRADE),parity)
# The derivative has its own plan for its 18 macros in R12's outline, and
# release 1.2's pins at their places, with R12's pin spans.
PLAN_DIR    = $(FLOW_BUILD)/plan
GRADE_PINS  = $(RELEASE_PINS)
GRADE_CONFIG = flow/parity_config.mk
else ifeq ($(GRADE),1100)
PLAN_DIR    = $(BASE_BUILD)/plan
GRADE_PINS  = $(RELEASE_PINS)
GRADE_CONFIG = flow/g1100_config.mk
else
PLAN_DIR    = $(BASE_BUILD)/plan
GRADE_PINS  = $(RELEASE_PINS)
GRADE_CONFIG = flow/grade_config.mk
endif
PLAN        = $(PLAN_DIR)/floorplan.tcl

layout_flow += FLOW_VARIANT=$(GRADE_VARIANT) DESIGN_CONFIG=$(CURDIR)/$(GRADE_CONFIG) \
  FLOORPLAN_DIR=$(abspath $(PLAN_DIR)) GRADE_PINS=$(abspath $(GRADE_PINS))

.PHONY: synth floorplan place cts route final gds check picture route-picture clean
.DELETE_ON_ERROR:

synth:     $(NETLIST)
floorplan: $(FLOW_BUILD)/floorplan.def
place:     $(FLOW_BUILD)/place.def
cts:       $(FLOW_BUILD)/cts.def
route:     $(FLOW_BUILD)/route.def
final:     $(FLOW_BUILD)/final.def
gds:       $(FLOW_BUILD)/taranto_dsa.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so stages follow content rather than dates.
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

CONFIG_FILES = flow/config.mk flow/grade_config.mk $(filter-out flow/grade_config.mk,$(GRADE_CONFIG))

$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_INCLUDES) constraints/func.sdc tools/synth.tcl tools/flow.mk,$(RTL_FILES) $(CLK_PERIOD_PS) $(THREADS) $(TOOL_VERSIONS)$(if $(SYNTH_DEFINES), $(SYNTH_DEFINES) $(SYNTH_MACROS))))
$(eval $(call stamp,floorplan,$(NETLIST) $(PLAN) $(GRADE_PINS) constraints/func.sdc $(CONFIG_FILES) tools/flow.mk flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl flow/grade_pins.tcl flow/report.tcl,$(DONT_USE) $(CLK_PERIOD_PS)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb $(CONFIG_FILES) flow/pass_regions.tcl flow/scan_stitch.tcl flow/grade_first_place.tcl flow/spares.tcl flow/place_repair.tcl flow/report.tcl,))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb constraints/func.sdc $(CONFIG_FILES) flow/clock.mk flow/clock_prepare.tcl flow/clock_repair.tcl flow/scan_restitch.tcl tools/layout.mk $(COMPACT_CTS_FILES),))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb $(CONFIG_FILES) flow/route.mk flow/route_prepare.tcl flow/route_repair.tcl tools/layout.mk tools/route_layers.tcl,))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb $(CONFIG_FILES) flow/final.mk flow/final_prepare.tcl $(COMPACT_FINAL_FILES),$(COMPACT_ECO)))

$(STAMPS)/floorplan.sum: $(NETLIST) $(BASE_BUILD)/place.def $(if $(filter compact,$(GRADE)),$(GRADE_PINS)) \
  $(if $(filter parity,$(GRADE)),$(PLAN))
$(STAMPS)/place.sum:     $(FLOW_BUILD)/floorplan.def
$(STAMPS)/cts.sum:       $(FLOW_BUILD)/place.def
$(STAMPS)/route.sum:     $(FLOW_BUILD)/cts.def
$(STAMPS)/final.sum:     $(FLOW_BUILD)/route.def

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$@,$(FLOW_BUILD)/synth,$(RTL_FILES))

ifeq ($(GRADE),compact)
$(eval $(call stamp,plan,$(NETLIST) flow/floorplan.py flow/compact_pins.py $(BASE_BUILD)/plan/floorplan.json,$(COMPACT_DIE_HEIGHT)))

$(STAMPS)/plan.sum: $(NETLIST) $(BASE_BUILD)/place.def

$(PLAN) $(GRADE_PINS) &: $(STAMPS)/plan.sum
	python3 flow/floorplan.py --netlist $(NETLIST) --out $(PLAN_DIR) --lef $(LEFS) --die-height $(COMPACT_DIE_HEIGHT)
	python3 flow/compact_pins.py --pins $(RELEASE_PINS) --old-plan $(BASE_BUILD)/plan/floorplan.json \
	  --plan $(PLAN_DIR)/floorplan.json --out $(GRADE_PINS)
endif

ifeq ($(GRADE),parity)
$(eval $(call stamp,plan,$(NETLIST) flow/floorplan.py $(BASE_BUILD)/plan/floorplan.json,$(PARITY_DIE_HEIGHT) $(PARITY_BANK_CHANNEL)))

$(STAMPS)/plan.sum: $(NETLIST) $(BASE_BUILD)/place.def

$(PLAN): $(STAMPS)/plan.sum
	python3 flow/floorplan.py --netlist $(NETLIST) --out $(PLAN_DIR) --lef $(LEFS) --die-height $(PARITY_DIE_HEIGHT) \
	  --bank-channel $(PARITY_BANK_CHANNEL) --pin-plan $(BASE_BUILD)/plan/floorplan.json
endif

$(FLOW_BUILD)/floorplan.def: $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS) $(FLOW_BUILD)/reports
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(layout_flow) do-1_synth do-floorplan
	STAGE=floorplan ODB=2_floorplan.odb SDC=2_floorplan.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/floorplan.txt

$(FLOW_BUILD)/place.def: $(STAMPS)/place.sum
	$(layout_flow) do-place
	cp $(RESULTS)/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt
	STAGE=place ODB=3_place.odb SDC=3_place.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/place.txt

# Each later stage starts from the database that the stage before it saved,
# so a change to its own settings reruns it and the stages after it only.
$(FLOW_BUILD)/cts.def: $(STAMPS)/cts.sum
	$(layout_flow) do-cts
	cp $(RESULTS)/scan_chains_tree.txt $(FLOW_BUILD)/scan_chains_tree.txt
	STAGE=cts ODB=4_cts.odb SDC=4_cts.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/cts.txt

# Global route alone, from the tree's database, to judge congestion before
# a detailed route; the route stage makes it again.
.PHONY: global-route

global-route: $(FLOW_BUILD)/cts.def
	$(layout_flow) do-5_1_grt
	grep -iE 'overflow|congest' $(FLOW_BUILD)/orfs/logs/asap7/taranto_dsa/$(GRADE_VARIANT)/5_1_grt.log | tail -20

$(FLOW_BUILD)/route.def: $(STAMPS)/route.sum
	$(layout_flow) do-route
	STAGE=route ODB=5_route.odb SDC=5_route.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/route.txt

ifeq ($(GRADE),compact)
# The derivative's routed layout gets a scripted repair of slew and load
# (flow/eco_electrical.tcl) between fill and the final report. Its input is
# kept as 6_1_eco_start.odb.
$(FLOW_BUILD)/final.def: $(STAMPS)/final.sum
	$(layout_flow) do-6_1_fill do-6_1_fill.sdc
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_eco_start.odb
	$(COMPACT_ECO) $(call layout_run,flow/eco_electrical.tcl) > $(FLOW_BUILD)/reports/eco.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/reports/eco.log; false)
	grep -E '^(before|after) repair|^ECO' $(FLOW_BUILD)/reports/eco.log
	$(layout_flow) do-6_final.sdc do-6_report
	STAGE=final ODB=6_final.odb SDC=6_final.sdc $(call layout_run,flow/report.tcl)
	cp $(RESULTS)/6_final.def $@
	cat $(FLOW_BUILD)/reports/final.txt
else
$(FLOW_BUILD)/final.def: $(STAMPS)/final.sum
	$(layout_flow) do-finish
	STAGE=final ODB=6_final.odb SDC=6_final.sdc $(call layout_run,flow/report.tcl)
	cp $(RESULTS)/6_final.def $@
	cat $(FLOW_BUILD)/reports/final.txt
endif

$(FLOW_BUILD)/taranto_dsa.gds: $(FLOW_BUILD)/final.def
	$(layout_flow) do-gds
	cp $(RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

picture: $(FLOW_BUILD)/place.png
route-picture: $(FLOW_BUILD)/route.png

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.def flow/picture.tcl
	DEF=$< PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(SYNTH_MACROS)" QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/reports/picture.log 2>&1

# The routed picture shows cells and clock nets, cut to 32 colours.
$(FLOW_BUILD)/route.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	DEF=$< PNG=$@.full.png CELLS=1 PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(SYNTH_MACROS)" QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/reports/route_picture.log 2>&1
	convert $@.full.png -colors 32 PNG8:$@
	rm $@.full.png

clean:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# Worst setup slack at SS of each class of path (flow/path_classes.tcl), on
# a saved stage's database with that stage's parasitics: STAGE = place, cts,
# route or final.
STAGE ?= place

path-classes:
	@mkdir -p $(FLOW_BUILD)/reports
	STAGE=$(STAGE) CLASS_REPORT=$(abspath $(FLOW_BUILD)/reports/$(STAGE).classes.txt) \
	  $(call layout_run,flow/path_classes.tcl) > $(FLOW_BUILD)/reports/$(STAGE).classes.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/reports/$(STAGE).classes.log; false)
	cat $(FLOW_BUILD)/reports/$(STAGE).classes.txt

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------

# Each grade's LEF must keep release 1.2's outline and pins, so that either
# grade can be placed in the same slot. Release 1.2's LEF is R12's, since its
# metal-only patch left outline and pins alone (the two LEFs are equal byte
# for byte), and R12's views are made by release 1.1's own rules.
RELEASE_LEF = $(BASE_BUILD)/views/taranto_dsa.lef

.PHONY: lef-check release-views

# The check itself rebuilds nothing and fails when the reference is missing.
release-views:
	$(MAKE) --no-print-directory -f Makefile base-views

# Each configuration's layout targets: utilization, bank orientations, and
# whether its LEF keeps release 1.2's outline and pins or moves them into
# its own plan
LAYOUT_TARGETS = flow/targets/$(GRADE_VARIANT).toml

lef-check:
	python3 scripts/check_lef_pins.py --reference $(RELEASE_LEF) --lef $(VIEWS_DIR)/taranto_dsa.lef \
	  --targets $(LAYOUT_TARGETS) --plan $(PLAN_DIR)/floorplan.json

# ============================================================================
# Checks beyond sign-off
# ============================================================================

LAYOUT_DEF  = $(FLOW_BUILD)/final.def
LAYOUT_SPEF = $(RESULTS)/6_final.spef
SCAN_CHAINS = $(FLOW_BUILD)/scan_chains_tree.txt

.PHONY: signoff signoff-function signoff-early check flow-checks scan-sim four-state equivalence \
  layout-targets clock-report clock-stages spare-check

# The whole sign-off of the grade's final layout, then the project's own
# checks on it. SIGNOFF_ARGS=--release makes it the grade's release run.
# Release 1.2's views are made first, since the LEF check and its fault
# compare the grade's LEF with release 1.2's.
signoff: $(NETLIST) $(FLOW_BUILD)/taranto_dsa.gds views release-views
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -f flow/grade.mk GRADE=$(GRADE) scan-sim four-state equivalence layout-targets \
	  spare-check check flow-checks lef-check views-top

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_ONLY) --out $(FUNCTION_OUT)

signoff-early: $(FLOW_BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(EARLY_OUT)

# These read the layout as it stands and never rebuild it.
check:
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --lef $(LEFS) \
	  --chains $(FLOW_BUILD)/scan_chains.txt --config flow/config.mk --targets $(LAYOUT_TARGETS) \
	  --plan $(PLAN_DIR)/floorplan.json

# Each mode's SDC is checked in a session of its own, since exceptions add up
# across reads.
flow-checks:
	@mkdir -p $(FLOW_BUILD)/reports
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  CHECK_SDC=$(CURDIR)/$$sdc ODB=3_place.odb $(call layout_run,flow/flow_checks.tcl) || exit 1; \
	done

scan-sim:
	python3 scripts/scan_shift_sim.py --def $(LAYOUT_DEF) --chains $(SCAN_CHAINS) --build $(CHECKS)/scan

four-state:
	python3 scripts/four_state.py --build $(CHECKS)/four_state $(if $(PARITY_DESIGN),--design $(PARITY_DESIGN))

# The synthesized netlist is proved first, then the one written from the
# final database (EQ_ODB) with its scan chains, tree and repair buffers.
EQ_ODB ?= 6_final.odb

equivalence:
	@mkdir -p $(CHECKS)/eq/layout
	ODB=$(EQ_ODB) LAYOUT_NETLIST=$(abspath $(CHECKS)/eq/layout/taranto_dsa.v) $(call layout_run,flow/layout_netlist.tcl) \
	  LOG_DIR=$(abspath $(CHECKS)/eq/layout) NUM_CORES=$(PROOF_THREADS)
	$(call equivalence_check,$(NETLIST),$(CHECKS)/eq/layout/taranto_dsa.v,$(CHECKS)/eq,$(RTL_FILES))

layout-targets:
	python3 scripts/check_layout_targets.py --def $(LAYOUT_DEF) --spef $(LAYOUT_SPEF) \
	  --start-def $(FLOW_BUILD)/floorplan.def --build $(CHECKS)/layout --clk-period $(CLK_PERIOD_PS) \
	  --targets $(LAYOUT_TARGETS)

clock-report:
	@mkdir -p $(CHECKS)
	CORNER=slow ODB=6_final.odb SDC=6_final.sdc SPEF=$(abspath $(RESULTS))/6_final.spef \
	  REPORT=$(abspath $(CHECKS))/clock_report.txt $(call layout_run,flow/clock_report.tcl) > $(CHECKS)/clock_report.log 2>&1
	grep -v '^macro' $(CHECKS)/clock_report.txt

# Mean clk arrival at the ungated registers level by level, at SS with the
# final parasitics
clock-stages:
	@mkdir -p $(CHECKS)
	STAGES_REPORT=$(abspath $(CHECKS))/clock_stages.txt $(call layout_run,flow/clock_stages.tcl) \
	  > $(CHECKS)/clock_stages.log 2>&1 || (tail -20 $(CHECKS)/clock_stages.log; false)
	cat $(CHECKS)/clock_stages.txt

# Every spare of release 1.1's plan is placed, tied, unused and out of the
# chains.
spare-check:
	python3 scripts/check_spares.py --def $(LAYOUT_DEF) --netlist $(RESULTS)/6_final.v \
	  --chains $(SCAN_CHAINS) --lef $(LEFS)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

CLOCK_TREES     ?= $(CHECKS)/clock_trees
CLOCK_TREES_ODB ?= 6_final.odb

# The func trees are held to the configuration's targets where these have a
# [tree] table.
CLOCK_TREES_TARGETS = $(if $(shell grep -Els '^[[:space:]]*\[[[:space:]]*tree[[:space:]]*[].]' $(LAYOUT_TARGETS)),\
  --targets $(LAYOUT_TARGETS))

.PHONY: clock-trees

# One session for each mode, since each mode's SDC names its own clocks.
clock-trees:
	@mkdir -p $(CLOCK_TREES)
	for mode in func shift; do \
	  rm -f $(CLOCK_TREES)/$$mode.tsv; \
	  MODE_SDC=$(CURDIR)/constraints/$$mode.sdc ODB=$(CLOCK_TREES_ODB) TREE_TABLE=$(abspath $(CLOCK_TREES))/$$mode.tsv \
	    $(call layout_run,flow/clock_trees.tcl) LOG_DIR=$(abspath $(CLOCK_TREES)) RUN_LOG_NAME_STEM=$$mode \
	    NUM_CORES=4 > /dev/null || exit 1; \
	done
	python3 scripts/clock_trees.py --name $(GRADE_VARIANT) --func $(CLOCK_TREES)/func.tsv \
	  --shift $(CLOCK_TREES)/shift.tsv $(CLOCK_TREES_TARGETS) > $(CLOCK_TREES)/clock_trees.txt; \
	  status=$$?; cat $(CLOCK_TREES)/clock_trees.txt; exit $$status
