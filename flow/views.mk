# ============================================================================
# views.mk: hand-off views of the final layout
# ============================================================================

# Rules below expand these paths as they are read, so this file comes after
# the Makefile's own paths.
$(if $(and $(FLOW_BUILD),$(RESULTS)),,$(error views.mk needs FLOW_BUILD and RESULTS set before it))

VIEWS_DIR   ?= $(FLOW_BUILD)/views
VIEW_WORK    = $(VIEWS_DIR)/work
VIEW_STAMPS  = $(VIEW_WORK)/stamps
VIEW_THREADS = 4

FINAL_ODB  = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef
CELL_LEFS  = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(SYNTH_MACROS)))

# Parasitics of each corner. The kit has one set of extraction rules, so
# both corners read the one SPEF of the flow.
VIEW_SPEF    = $(VIEWS_DIR)/taranto_dsa.spef
VIEW_SPEF_ss = $(VIEW_SPEF)
VIEW_SPEF_ff = $(VIEW_SPEF)
VIEW_CORNER_ss = slow
VIEW_CORNER_ff = fast

VIEW_FILES  = $(addprefix $(VIEWS_DIR)/taranto_dsa,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
VIEW_CHECKS = $(addprefix $(VIEW_WORK)/check_,lef.txt lib.txt shift.txt netlist.txt)

# view_run SCRIPT [LOG], a layout session with the views' threads and logs
view_run = $(call layout_run,$(1)) NUM_CORES=$(VIEW_THREADS) LOG_DIR=$(abspath $(VIEW_WORK)/logs) \
  $(if $(2),RUN_LOG_NAME_STEM=$(2))

# view_check TOOL SCRIPT LOG, an OpenSTA or OpenROAD session
view_check = $(1) -no_splash -threads $(VIEW_THREADS) -exit $(2) > $(VIEW_WORK)/logs/$(3).log 2>&1 \
  || (tail -5 $(VIEW_WORK)/logs/$(3).log; false)

# view_model CORNER MODE LIB LIBRARY, a timing model from the mode's SDC
# without port drivers, in a session with that corner alone
view_model = VIEW_CORNER=$(VIEW_CORNER_$(1)) VIEW_LIBRARY=$(4) VIEW_LIB=$(abspath $(3)) \
  VIEW_SPEF=$(abspath $(VIEW_SPEF_$(1))) VIEW_SDC=$(abspath $(VIEW_WORK)/model_$(2).sdc) \
  VIEW_WORK=$(abspath $(VIEW_WORK)) $(call view_run,flow/views_timing.tcl,views_timing_$(2)_$(1))

.PHONY: views views-top views-top-bad

views: $(VIEW_FILES) $(VIEW_CHECKS)
	@for report in $(VIEW_CHECKS); do sed '/^$$/q' $$report; done

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The views read the layout as it stands and never rebuild it, so each one
# follows the content of the files that it reads.
define view_stamp
$(VIEW_STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D) $(VIEW_WORK)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

$(eval $(call view_stamp,gds,$(FLOW_BUILD)/taranto_dsa.gds))
$(eval $(call view_stamp,lef,$(FINAL_ODB) flow/views_lef.tcl))
$(eval $(call view_stamp,netlist,$(FINAL_ODB) flow/views_netlist.tcl))
$(eval $(call view_stamp,spef,$(FINAL_SPEF)))
$(eval $(call view_stamp,func,constraints/func.sdc))
$(eval $(call view_stamp,shift,constraints/shift.sdc))
$(foreach corner,ss ff,$(foreach mode,func shift,$(eval $(call view_stamp,$(mode)_$(corner),\
  $(FINAL_ODB) $(VIEW_SPEF_$(corner)) $(VIEW_WORK)/model_$(mode).sdc flow/views_timing.tcl))))
$(eval $(call view_stamp,check_lef,$(VIEWS_DIR)/taranto_dsa.lef $(FLOW_BUILD)/final.def flow/views_check_lef.tcl))
$(eval $(call view_stamp,check_lib,$(VIEWS_DIR)/taranto_dsa_ss.lib $(VIEWS_DIR)/taranto_dsa_ff.lib $(VIEWS_DIR)/taranto_dsa.lef flow/views_check_lib.tcl))
$(eval $(call view_stamp,check_shift,$(VIEWS_DIR)/taranto_dsa_ss.lib $(VIEWS_DIR)/taranto_dsa_ff.lib \
  $(VIEW_WORK)/taranto_dsa_shift_ss.lib $(VIEW_WORK)/taranto_dsa_shift_ff.lib flow/views_check_shift.tcl))
$(eval $(call view_stamp,check_netlist,$(VIEWS_DIR)/taranto_dsa.v $(VIEW_SPEF) $(VIEW_WORK)/taranto_dsa_ss.libs flow/views_check_netlist.tcl))

$(VIEW_STAMPS)/func_ss.sum $(VIEW_STAMPS)/func_ff.sum:   $(VIEW_SPEF) $(VIEW_WORK)/model_func.sdc
$(VIEW_STAMPS)/shift_ss.sum $(VIEW_STAMPS)/shift_ff.sum: $(VIEW_SPEF) $(VIEW_WORK)/model_shift.sdc
$(VIEW_STAMPS)/check_lef.sum:     $(VIEWS_DIR)/taranto_dsa.lef
$(VIEW_STAMPS)/check_lib.sum:     $(VIEWS_DIR)/taranto_dsa_ss.lib $(VIEWS_DIR)/taranto_dsa_ff.lib $(VIEWS_DIR)/taranto_dsa.lef
$(VIEW_STAMPS)/check_shift.sum:   $(VIEWS_DIR)/taranto_dsa_ss.lib $(VIEWS_DIR)/taranto_dsa_ff.lib \
                                  $(VIEW_WORK)/taranto_dsa_shift_ss.lib $(VIEW_WORK)/taranto_dsa_shift_ff.lib
$(VIEW_STAMPS)/check_netlist.sum: $(VIEWS_DIR)/taranto_dsa.v $(VIEW_SPEF) $(VIEWS_DIR)/taranto_dsa_ss.lib

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/taranto_dsa.gds: $(VIEW_STAMPS)/gds.sum
	cp $(FLOW_BUILD)/taranto_dsa.gds $@

$(VIEW_SPEF): $(VIEW_STAMPS)/spef.sum
	cp $(FINAL_SPEF) $@

# A speed grade whose period differs from the SDC's default sets it at the
# top of its hand-off SDCs (VIEW_PERIOD_PS).
$(VIEWS_DIR)/taranto_dsa_func.sdc $(VIEWS_DIR)/taranto_dsa_shift.sdc: $(VIEWS_DIR)/taranto_dsa_%.sdc: $(VIEW_STAMPS)/%.sum
	$(if $(VIEW_PERIOD_PS),{ printf '# Compute clock period of this speed grade in ps\nset ::env(CLK_PERIOD_PS) %s\n\n' $(VIEW_PERIOD_PS); cat constraints/$*.sdc; } > $@,cp constraints/$*.sdc $@)

$(VIEWS_DIR)/taranto_dsa.lef: $(VIEW_STAMPS)/lef.sum
	VIEW_LEF=$(abspath $@) $(call view_run,flow/views_lef.tcl)

$(VIEWS_DIR)/taranto_dsa.v: $(VIEW_STAMPS)/netlist.sum
	VIEW_NETLIST=$(abspath $@) $(call view_run,flow/views_netlist.tcl)

# The models are written without the SDC's port drivers, so that no arc
# carries the delay of the buffer on the clock port.
$(VIEW_WORK)/model_func.sdc $(VIEW_WORK)/model_shift.sdc: $(VIEW_WORK)/model_%.sdc: $(VIEW_STAMPS)/%.sum
	sed '/set_driving_cell/d' constraints/$*.sdc > $@

$(VIEWS_DIR)/taranto_dsa_ss.lib $(VIEWS_DIR)/taranto_dsa_ff.lib: $(VIEWS_DIR)/taranto_dsa_%.lib: $(VIEW_STAMPS)/func_%.sum
	$(call view_model,$*,func,$@,taranto_dsa_$*)

# The shift models stay in the work folder. They only prove that the func
# models' scan port arcs hold in shift too (check_shift).
$(VIEW_WORK)/taranto_dsa_shift_ss.lib $(VIEW_WORK)/taranto_dsa_shift_ff.lib: $(VIEW_WORK)/taranto_dsa_shift_%.lib: $(VIEW_STAMPS)/shift_%.sum
	$(call view_model,$*,shift,$@,taranto_dsa_shift_$*)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

$(VIEW_WORK)/check_lef.txt: $(VIEW_STAMPS)/check_lef.sum
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CELL_LEFS="$(CELL_LEFS)" VIEW_DEF=$(FLOW_BUILD)/final.def \
	  VIEW_LEF=$(VIEWS_DIR)/taranto_dsa.lef VIEW_REPORT=$@ \
	  $(call view_check,openroad,flow/views_check_lef.tcl,check_lef)

$(VIEW_WORK)/check_lib.txt: $(VIEW_STAMPS)/check_lib.sum
	VIEWS=$(VIEWS_DIR) VIEW_WORK=$(VIEW_WORK) VIEW_REPORT=$@ \
	  $(call view_check,sta,flow/views_check_lib.tcl,check_lib)

$(VIEW_WORK)/check_shift.txt: $(VIEW_STAMPS)/check_shift.sum
	VIEWS=$(VIEWS_DIR) VIEW_WORK=$(VIEW_WORK) VIEW_REPORT=$@ \
	  tclsh flow/views_check_shift.tcl > $(VIEW_WORK)/logs/check_shift.log 2>&1 \
	  || (tail -5 $(VIEW_WORK)/logs/check_shift.log; false)

$(VIEW_WORK)/check_netlist.txt: $(VIEW_STAMPS)/check_netlist.sum
	VIEW_LIBS=$(VIEW_WORK)/taranto_dsa_ss.libs VIEW_NETLIST=$(VIEWS_DIR)/taranto_dsa.v \
	  VIEW_SPEF=$(VIEW_SPEF) VIEW_REPORT=$@ \
	  $(call view_check,sta,flow/views_check_netlist.tcl,check_netlist)

# ============================================================================
# Test top on the views
# ============================================================================

TOP_CASE    = tests/cases/views_top
TOP_DIR     = $(VIEWS_DIR)/top
TOP_BAD_DIR = $(VIEWS_DIR)/top_bad
TOP_BAD_PIN = fill_data[100]

# top_run SCRIPT FOLDER LOG, a layout session whose log stays in the folder
top_run = $(call layout_run,$(1)) NUM_CORES=$(VIEW_THREADS) LOG_DIR=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) \
  > /dev/null || (tail -3 $(2)/$(3).log; false)

# top_layout FOLDER LEF
top_layout = TOP_DIR=$(abspath $(1)) TOP_BLOCK_LEF=$(abspath $(2)) \
  TOP_BLOCK_LIB=$(abspath $(VIEWS_DIR)/taranto_dsa_ss.lib) TOP_VERILOG=$(abspath $(TOP_CASE)/views_top.v) \
  TOP_REPORT=$(abspath $(1)/layout.txt) $(call top_run,flow/views_top_layout.tcl,$(1),layout)

# top_timing CORNER, SS judged on setup and FF on hold
top_timing = TOP_CORNER=$(VIEW_CORNER_$(1)) TOP_DIR=$(abspath $(TOP_DIR)) \
  TOP_BLOCK_LIB=$(abspath $(VIEWS_DIR)/taranto_dsa_$(1).lib) TOP_SDC=$(abspath $(TOP_CASE)/views_top.sdc) \
  TOP_REPORT=$(abspath $(TOP_DIR)/timing_$(1).txt) $(call top_run,flow/views_top_timing.tcl,$(TOP_DIR),timing_$(1))

# The block is placed from its abstract in a top of its own, routed to every
# pin and timed across two ports on its models. It reads the views as they
# stand and runs outside CI.
views-top: $(VIEWS_DIR)/taranto_dsa.lef $(VIEWS_DIR)/taranto_dsa_ss.lib $(VIEWS_DIR)/taranto_dsa_ff.lib
	rm -rf $(TOP_DIR)
	mkdir -p $(TOP_DIR)
	$(call top_layout,$(TOP_DIR),$(VIEWS_DIR)/taranto_dsa.lef) || (cat $(TOP_DIR)/layout.txt; false)
	cat $(TOP_DIR)/layout.txt
	$(call top_timing,ss) || (cat $(TOP_DIR)/timing_ss.txt; false)
	cat $(TOP_DIR)/timing_ss.txt
	$(call top_timing,ff) || (cat $(TOP_DIR)/timing_ff.txt; false)
	cat $(TOP_DIR)/timing_ff.txt

# The same top on an abstract without one pin must fail, and name that pin.
views-top-bad: $(VIEWS_DIR)/taranto_dsa.lef $(VIEWS_DIR)/taranto_dsa_ss.lib
	rm -rf $(TOP_BAD_DIR)
	mkdir -p $(TOP_BAD_DIR)
	python3 scripts/views_top_bad_lef.py --lef $(VIEWS_DIR)/taranto_dsa.lef --pin '$(TOP_BAD_PIN)' \
	  --out $(TOP_BAD_DIR)/taranto_dsa.lef
	if $(call top_layout,$(TOP_BAD_DIR),$(TOP_BAD_DIR)/taranto_dsa.lef); then \
	  echo "views-top passed on an abstract without $(TOP_BAD_PIN)"; false; fi
	cat $(TOP_BAD_DIR)/layout.txt
	grep -qF '$(TOP_BAD_PIN)' $(TOP_BAD_DIR)/layout.txt
