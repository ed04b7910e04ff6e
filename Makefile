# ============================================================================
# Makefile: taranto_dsa from RTL to GDS
# ============================================================================

FLOW_BUILD ?= build/flow

include tools/flow.mk tools/layout.mk

RTL_FILES ?= rtl/dsa_pkg.sv $(filter-out rtl/dsa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES = $(wildcard rtl/*.svh)

# The layout is R12 of release 1.1 with a metal-only patch. R12 is built
# from that release's commit (flow/base.mk), and the patch is a variant of
# the flow on R12's routed database.
ECO_VARIANT = eco1
ECO_PLAN    = flow/eco/status_drop.plan
ECO_REGISTERS = flow/eco/status_drop.registers
layout_flow += FLOW_VARIANT=$(ECO_VARIANT) FLOORPLAN_DIR=$(abspath $(BASE_BUILD)/plan)

NETLIST  = $(FLOW_BUILD)/synth/taranto_dsa.v
RESULTS  = $(FLOW_BUILD)/orfs/results/asap7/taranto_dsa/$(ECO_VARIANT)
STAMPS   = $(FLOW_BUILD)/stamps
LEFS     = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

.DEFAULT_GOAL := synth

include flow/views.mk
include flow/base.mk

PLAN = $(BASE_BUILD)/plan/floorplan.tcl

# base_layout_run SCRIPT, in the flow's environment on R12's databases
base_layout_run = $(call layout_run,$(1)) WORK_HOME=$(abspath $(BASE_BUILD)/orfs) FLOW_VARIANT=base

.PHONY: synth floorplan place cts route final gds check picture route-picture patch-picture clean
.DELETE_ON_ERROR:

# The stages up to routing are R12's.
synth:     $(NETLIST)
floorplan place cts route: base
final:     $(FLOW_BUILD)/final.def
gds:       $(FLOW_BUILD)/taranto_dsa.gds

# ----------------------------------------------------------------------------
# The 1.1 GHz speed grade
# ----------------------------------------------------------------------------

# 'make grade-TARGET' makes TARGET of the grade's own layout (flow/grade.mk)
# in build/g1100: grade-gds, grade-signoff and the grade's checks.
.PHONY: grade

grade: grade-gds

grade-%:
	$(MAKE) --no-print-directory -f flow/grade.mk $*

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

$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_INCLUDES) constraints/func.sdc tools/synth.tcl tools/flow.mk,$(RTL_FILES) $(THREADS) $(TOOL_VERSIONS)))
$(eval $(call stamp,eco,$(BASE_BUILD)/final.def $(BASE_BUILD)/scan_chains_tree.txt $(ECO_PLAN) flow/eco.tcl flow/config.mk flow/final.mk flow/final_prepare.tcl flow/report.tcl tools/flow.mk,$(ECO_VARIANT) $(TOOL_VERSIONS)))

$(STAMPS)/eco.sum: $(BASE_BUILD)/final.def

# ----------------------------------------------------------------------------
# Synthesis of the current RTL
# ----------------------------------------------------------------------------

# The netlist is sign-off's reference for the patched layout. No layout
# is built from it.
$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$@,$(FLOW_BUILD)/synth,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Metal-only patch
# ----------------------------------------------------------------------------

# The patch starts from copies of R12's final database and writes the
# fill stage's database of its own variant, from which the flow's final
# report and GDS steps run as usual.
$(FLOW_BUILD)/final.def: $(STAMPS)/eco.sum
	mkdir -p $(RESULTS) $(FLOW_BUILD)/reports
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/6_0_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_0_start.sdc
	ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_CHAINS_IN=$(abspath $(BASE_BUILD)/scan_chains_tree.txt) \
	  ECO_CHAINS_OUT=$(abspath $(FLOW_BUILD)/scan_chains_tree.txt) $(call layout_run,flow/eco.tcl)
	$(layout_flow) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	STAGE=final ODB=6_final.odb SDC=6_final.sdc $(call layout_run,flow/report.tcl)
	cp $(RESULTS)/6_final.def $@
	cat $(FLOW_BUILD)/reports/final.txt

$(FLOW_BUILD)/taranto_dsa.gds: $(FLOW_BUILD)/final.def
	$(layout_flow) do-gds
	cp $(RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Checks and pictures of the layout
# ----------------------------------------------------------------------------

# The floorplan, placement and chains as placed are R12's.
check: $(BASE_BUILD)/place.def
	python3 scripts/check_floorplan.py --def $< --lef $(LEFS) \
	  --chains $(BASE_BUILD)/scan_chains.txt --config flow/config.mk

picture: $(FLOW_BUILD)/place.png
route-picture: $(FLOW_BUILD)/route.png

$(FLOW_BUILD)/place.png: $(BASE_BUILD)/place.def flow/picture.tcl
	@mkdir -p $(FLOW_BUILD)/reports
	DEF=$< PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/reports/picture.log 2>&1

# The routed picture shows cells and clock nets, cut to 32 colours.
$(FLOW_BUILD)/route.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	DEF=$< PNG=$@.full.png CELLS=1 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/reports/route_picture.log 2>&1
	convert $@.full.png -colors 32 PNG8:$@
	rm $@.full.png

# The ring node's corner of the patched layout, with its used spares boxed
# and the patch's new nets highlighted
PATCH_AREA = 50 62 98 90

patch-picture: $(FLOW_BUILD)/patch.png

$(FLOW_BUILD)/patch.png: $(FLOW_BUILD)/final.def $(ECO_PLAN) flow/picture_patch.tcl scripts/mark_spares.py
	@mkdir -p $(FLOW_BUILD)/reports
	DEF=$< PNG=$@.full.png AREA='$(PATCH_AREA)' ECO_PLAN=$(ECO_PLAN) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/picture_patch.tcl > $(FLOW_BUILD)/reports/patch_picture.log 2>&1
	python3 scripts/mark_spares.py --png $@.full.png --out $@ --def $< --plan $(ECO_PLAN) --area '$(PATCH_AREA)' --resolution 0.06
	rm $@.full.png

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/orfs $(FLOW_BUILD)/stamps $(FLOW_BUILD)/reports $(FLOW_BUILD)/*.def $(FLOW_BUILD)/views $(FLOW_BUILD)/*.gds $(FLOW_BUILD)/scan_chains_tree.txt

# ----------------------------------------------------------------------------
# Tests and flow checks
# ----------------------------------------------------------------------------

.PHONY: test flow-checks signoff signoff-function signoff-early lanes

# The model's unit tests and every bench run in the simulator that sign-off
# uses.
test:
	python3 -m pytest -q model/test_model.py
	python3 scripts/run_bench.py --build build/bench

# Each mode's SDC is checked in a session of its own, since exceptions add up
# across reads. The placed database is R12's.
flow-checks: $(BASE_BUILD)/place.def
	@mkdir -p $(FLOW_BUILD)/reports
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  CHECK_SDC=$(CURDIR)/$$sdc ODB=3_place.odb $(call base_layout_run,flow/flow_checks.tcl) || exit 1; \
	done

# The whole sign-off of the final layout, then the project's own checks.
# Every result is rebuilt from committed files where its inputs changed.
# SIGNOFF_ARGS=--release makes it the release run.
signoff: $(NETLIST) $(FLOW_BUILD)/taranto_dsa.gds views
	signoff run signoff/taranto_dsa.toml --out build/signoff/full $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory scan-sim four-state equivalence layout-targets spare-check check flow-checks views-top ring-mutants

signoff-function:
	signoff run signoff/taranto_dsa.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(BASE_BUILD)/place.def
	signoff run signoff/taranto_dsa.toml --early $(BASE_BUILD)/place.def --out build/signoff/early

# The bench at every supported LANES value, outside sign-off.
lanes:
	python3 scripts/lanes_bench.py

# ============================================================================
# Checks beyond sign-off
# ============================================================================

CHECKS      = build/checks
LAYOUT_DEF  = $(FLOW_BUILD)/final.def
LAYOUT_SPEF = $(RESULTS)/6_final.spef
SCAN_CHAINS = $(FLOW_BUILD)/scan_chains_tree.txt

.PHONY: scan-sim four-state equivalence layout-targets clock-report spare-check spare-map

# These read the layout as it stands and never rebuild it.
scan-sim:
	python3 scripts/scan_shift_sim.py --def $(LAYOUT_DEF) --chains $(SCAN_CHAINS) --build $(CHECKS)/scan

four-state:
	python3 scripts/four_state.py --build $(CHECKS)/four_state

# The synthesized netlist is proved first, then the one written from the
# final, patched database with its scan chains, tree and repair buffers.
equivalence:
	@mkdir -p $(CHECKS)/eq/layout
	ODB=6_final.odb LAYOUT_NETLIST=$(abspath $(CHECKS)/eq/layout/taranto_dsa.v) $(call layout_run,flow/layout_netlist.tcl) \
	  LOG_DIR=$(abspath $(CHECKS)/eq/layout) NUM_CORES=$(PROOF_THREADS)
	REGISTERS=$(abspath $(ECO_REGISTERS)) $(call equivalence_check,$(NETLIST),$(CHECKS)/eq/layout/taranto_dsa.v,$(CHECKS)/eq,$(RTL_FILES))

# Clock arrival by branch class, macro path slacks and hold cells by end
# pin, on the final layout at SS with its extracted parasitics
clock-report:
	@mkdir -p $(CHECKS)
	CORNER=slow ODB=6_final.odb SDC=6_final.sdc SPEF=$(abspath $(RESULTS))/6_final.spef \
	  REPORT=$(abspath $(CHECKS))/clock_report.txt $(call layout_run,flow/clock_report.tcl) > $(CHECKS)/clock_report.log 2>&1
	grep -v '^macro' $(CHECKS)/clock_report.txt

# Spare cells of the final layout: planned masters, fixed and within reach
# of every logic cell; the patch plan's spares wired as it says, and every
# other spare tied, unused and out of the chains
spare-check:
	python3 scripts/check_spares.py --def $(LAYOUT_DEF) --netlist $(RESULTS)/6_final.v \
	  --chains $(SCAN_CHAINS) --lef $(LEFS) --patch $(ECO_PLAN)

# The spare map of the integration notes, generated from the final layout
spare-map: $(FLOW_BUILD)/final.def
	python3 scripts/spare_map.py --def $< --plan $(PLAN) --patch $(ECO_PLAN) --release 1.2 > doc/spare_map.rst

# Nets whose wiring the patch changed, and their length by layer
.PHONY: route-change

route-change: $(FLOW_BUILD)/final.def
	python3 scripts/route_change.py --start $(BASE_BUILD)/final.def --final $< --plan $(ECO_PLAN)

# LEF and Liberty arcs of the patched layout's views against R12's
.PHONY: views-compare

views-compare: views base-views
	python3 scripts/compare_views.py --old $(BASE_BUILD)/views --new $(VIEWS_DIR)

# Setup and hold of every path into a flop pin that the patch connects, and
# out of its new flop, at each corner in each mode, on the final layout
.PHONY: eco-paths

eco-paths:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/eco_paths.txt
	for corner in slow fast; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc ODB=6_final.odb \
	  SPEF=$(abspath $(RESULTS))/6_final.spef ECO_PLAN=$(abspath $(ECO_PLAN)) REPORT=$(abspath $(CHECKS))/eco_paths.txt \
	  $(call layout_run,flow/eco_paths.tcl) > $(CHECKS)/eco_paths_$${corner}_$$mode.log 2>&1 || exit 1; \
	done; done
	cat $(CHECKS)/eco_paths.txt

.PHONY: ring-mutants

# Hand-written mutants of the ring node's packet-dropped logic against the
# ring bench runs
ring-mutants:
	python3 scripts/ring_mutants.py --build build/ring_mutants

layout-targets:
	python3 scripts/check_layout_targets.py --def $(LAYOUT_DEF) $(if $(LAYOUT_SPEF),--spef $(LAYOUT_SPEF)) \
	  --start-def $(BASE_BUILD)/floorplan.def --build $(CHECKS)/layout
