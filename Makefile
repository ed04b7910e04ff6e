# ============================================================================
# Makefile: taranto_dsa from RTL to GDS
# ============================================================================

FLOW_BUILD ?= build/flow

include tools/flow.mk tools/layout.mk

RTL_FILES ?= rtl/dsa_pkg.sv $(filter-out rtl/dsa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES = $(wildcard rtl/*.svh)

NETLIST  = $(FLOW_BUILD)/synth/taranto_dsa.v
PLAN     = $(FLOW_BUILD)/plan/floorplan.tcl
RESULTS  = $(FLOW_BUILD)/orfs/results/asap7/taranto_dsa/base
STAMPS   = $(FLOW_BUILD)/stamps
LEFS     = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

.DEFAULT_GOAL := synth

include flow/views.mk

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

$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_INCLUDES) constraints/func.sdc tools/synth.tcl tools/flow.mk,$(RTL_FILES) $(THREADS) $(TOOL_VERSIONS)))
$(eval $(call stamp,plan,$(NETLIST) flow/floorplan.py,))
$(eval $(call stamp,floorplan,$(NETLIST) $(PLAN) constraints/func.sdc flow/config.mk tools/flow.mk flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl flow/report.tcl,$(DONT_USE)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb flow/config.mk flow/pass_regions.tcl flow/scan_stitch.tcl flow/spares.tcl flow/pins.tcl flow/place_repair.tcl flow/report.tcl,))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb constraints/func.sdc flow/clock.mk flow/clock_prepare.tcl flow/clock_repair.tcl flow/scan_restitch.tcl tools/layout.mk,))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb flow/route.mk flow/route_prepare.tcl flow/route_repair.tcl tools/layout.mk tools/route_layers.tcl,))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb flow/final.mk flow/final_prepare.tcl,))

$(STAMPS)/plan.sum:      $(NETLIST)
$(STAMPS)/floorplan.sum: $(NETLIST) $(PLAN)
$(STAMPS)/place.sum:     $(FLOW_BUILD)/floorplan.def
$(STAMPS)/cts.sum:       $(FLOW_BUILD)/place.def
$(STAMPS)/route.sum:     $(FLOW_BUILD)/cts.def
$(STAMPS)/final.sum:     $(FLOW_BUILD)/route.def

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$@,$(FLOW_BUILD)/synth,$(RTL_FILES))

$(PLAN): $(STAMPS)/plan.sum
	python3 flow/floorplan.py --netlist $(NETLIST) --out $(@D) --lef $(LEFS)

$(FLOW_BUILD)/floorplan.def: $(STAMPS)/floorplan.sum $(PLAN)
	mkdir -p $(RESULTS) $(FLOW_BUILD)/reports
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(layout_flow) do-1_synth do-floorplan
	STAGE=floorplan ODB=2_floorplan.odb SDC=2_floorplan.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/floorplan.txt

$(FLOW_BUILD)/place.def: $(STAMPS)/place.sum $(FLOW_BUILD)/floorplan.def
	$(layout_flow) do-place
	cp $(RESULTS)/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt
	STAGE=place ODB=3_place.odb SDC=3_place.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/place.txt

# Each later stage starts from the database that the stage before it saved,
# so a change to its own settings reruns it and the stages after it only.
$(FLOW_BUILD)/cts.def: $(STAMPS)/cts.sum $(FLOW_BUILD)/place.def
	$(layout_flow) do-cts
	cp $(RESULTS)/scan_chains_tree.txt $(FLOW_BUILD)/scan_chains_tree.txt
	STAGE=cts ODB=4_cts.odb SDC=4_cts.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/cts.txt

$(FLOW_BUILD)/route.def: $(STAMPS)/route.sum $(FLOW_BUILD)/cts.def
	$(layout_flow) do-route
	STAGE=route ODB=5_route.odb SDC=5_route.sdc $(call layout_run,flow/report.tcl)
	cat $(FLOW_BUILD)/reports/route.txt

$(FLOW_BUILD)/final.def: $(STAMPS)/final.sum $(FLOW_BUILD)/route.def
	$(layout_flow) do-finish
	STAGE=final ODB=6_final.odb SDC=6_final.sdc $(call layout_run,flow/report.tcl)
	cp $(RESULTS)/6_final.def $@
	cat $(FLOW_BUILD)/reports/final.txt

$(FLOW_BUILD)/taranto_dsa.gds: $(FLOW_BUILD)/final.def
	$(layout_flow) do-gds
	cp $(RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Checks and pictures of the layout
# ----------------------------------------------------------------------------

check: $(FLOW_BUILD)/place.def
	python3 scripts/check_floorplan.py --def $< --lef $(LEFS) \
	  --chains $(FLOW_BUILD)/scan_chains.txt --config flow/config.mk

picture: $(FLOW_BUILD)/place.png
route-picture: $(FLOW_BUILD)/route.png

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.def flow/picture.tcl
	DEF=$< PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/reports/picture.log 2>&1

# The routed picture shows cells and clock nets, cut to 32 colours.
$(FLOW_BUILD)/route.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	DEF=$< PNG=$@.full.png CELLS=1 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/reports/route_picture.log 2>&1
	convert $@.full.png -colors 32 PNG8:$@
	rm $@.full.png

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/plan $(FLOW_BUILD)/orfs $(FLOW_BUILD)/stamps $(FLOW_BUILD)/reports $(FLOW_BUILD)/*.def $(FLOW_BUILD)/views $(FLOW_BUILD)/*.gds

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
# across reads.
flow-checks: $(FLOW_BUILD)/place.def
	@mkdir -p $(FLOW_BUILD)/reports
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  CHECK_SDC=$(CURDIR)/$$sdc ODB=3_place.odb $(call layout_run,flow/flow_checks.tcl) || exit 1; \
	done

# The whole sign-off of the final layout, then the project's own checks.
# Every result is rebuilt from committed files where its inputs changed.
# SIGNOFF_ARGS=--release makes it the release run.
signoff: $(FLOW_BUILD)/taranto_dsa.gds views
	signoff run signoff/taranto_dsa.toml --out build/signoff/full $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory scan-sim four-state equivalence layout-targets spare-check check flow-checks views-top

signoff-function:
	signoff run signoff/taranto_dsa.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(FLOW_BUILD)/place.def
	signoff run signoff/taranto_dsa.toml --early $(FLOW_BUILD)/place.def --out build/signoff/early

# The bench at every supported LANES value, outside sign-off.
lanes:
	python3 scripts/lanes_bench.py

# ============================================================================
# Checks beyond sign-off
# ============================================================================

CHECKS      = build/checks
LAYOUT_DEF  = $(firstword $(wildcard $(FLOW_BUILD)/final.def $(FLOW_BUILD)/route.def $(FLOW_BUILD)/cts.def) $(FLOW_BUILD)/place.def)
LAYOUT_SPEF = $(wildcard $(RESULTS)/6_final.spef)
SCAN_CHAINS = $(firstword $(wildcard $(FLOW_BUILD)/scan_chains_tree.txt) $(FLOW_BUILD)/scan_chains.txt)

.PHONY: scan-sim four-state equivalence layout-targets clock-report spare-check spare-map

# These read the layout as it stands and never rebuild it.
scan-sim:
	python3 scripts/scan_shift_sim.py --def $(LAYOUT_DEF) --chains $(SCAN_CHAINS) --build $(CHECKS)/scan

four-state:
	python3 scripts/four_state.py --build $(CHECKS)/four_state

# The synthesized netlist is proved first, then the one written from the
# placed database with its scan chains and repair buffers.
equivalence:
	@mkdir -p $(CHECKS)/eq/layout
	PLACED_NETLIST=$(abspath $(CHECKS)/eq/layout/taranto_dsa.v) $(call layout_run,flow/placed_netlist.tcl) \
	  LOG_DIR=$(abspath $(CHECKS)/eq/layout) NUM_CORES=$(PROOF_THREADS)
	$(call equivalence_check,$(NETLIST),$(CHECKS)/eq/layout/taranto_dsa.v,$(CHECKS)/eq,$(RTL_FILES))

# Clock arrival by branch class, macro path slacks and hold cells by end
# pin, on the final layout at SS with its extracted parasitics
clock-report:
	@mkdir -p $(CHECKS)
	CORNER=slow ODB=6_final.odb SDC=6_final.sdc SPEF=$(abspath $(RESULTS))/6_final.spef \
	  REPORT=$(abspath $(CHECKS))/clock_report.txt $(call layout_run,flow/clock_report.tcl) > $(CHECKS)/clock_report.log 2>&1
	grep -v '^macro' $(CHECKS)/clock_report.txt

# Spare cells of the final layout: planned masters, fixed, tied, unused,
# out of the chains and within reach of every logic cell
spare-check:
	python3 scripts/check_spares.py --def $(LAYOUT_DEF) --netlist $(RESULTS)/6_final.v \
	  --chains $(SCAN_CHAINS) --lef $(LEFS)

# The spare map of the integration notes, generated from the final layout
spare-map: $(FLOW_BUILD)/final.def
	python3 scripts/spare_map.py --def $< --plan $(PLAN) > doc/spare_map.rst

.PHONY: ring-mutants

# Hand-written mutants of the ring node's packet-dropped logic against the
# ring bench runs
ring-mutants:
	python3 scripts/ring_mutants.py --build build/ring_mutants

layout-targets:
	python3 scripts/check_layout_targets.py --def $(LAYOUT_DEF) $(if $(LAYOUT_SPEF),--spef $(LAYOUT_SPEF)) \
	  --start-def $(FLOW_BUILD)/floorplan.def --build $(CHECKS)/layout
