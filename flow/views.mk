# ============================================================================
# views.mk: hand-off views of the final layout
# ============================================================================

# Rules below expand these paths as they are read, so this file comes after
# the Makefile's own paths.
$(if $(and $(FLOW_BUILD),$(RESULTS)),,$(error views.mk needs FLOW_BUILD and RESULTS set before it))

VIEWS        = $(FLOW_BUILD)/views
VIEW_WORK    = $(VIEWS)/work
VIEW_STAMPS  = $(VIEW_WORK)/stamps
VIEW_THREADS = 4

FINAL_ODB  = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef
CELL_LEFS  = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

VIEW_FILES  = $(addprefix $(VIEWS)/taranto_dsa,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
VIEW_CHECKS = $(addprefix $(VIEW_WORK)/check_,lef.txt lib.txt netlist.txt)

# view_run SCRIPT [LOG], a layout session with the views' threads and logs
view_run = $(call layout_run,$(1)) NUM_CORES=$(VIEW_THREADS) LOG_DIR=$(abspath $(VIEW_WORK)/logs) \
  $(if $(2),RUN_LOG_NAME_STEM=$(2))

# view_check TOOL SCRIPT LOG, an OpenSTA or OpenROAD session
view_check = $(1) -no_splash -threads $(VIEW_THREADS) -exit $(2) > $(VIEW_WORK)/logs/$(3).log 2>&1 \
  || (tail -5 $(VIEW_WORK)/logs/$(3).log; false)

.PHONY: views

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
$(eval $(call view_stamp,ss,$(FINAL_ODB) $(VIEWS)/taranto_dsa.spef $(VIEW_WORK)/model.sdc flow/views_timing.tcl))
$(eval $(call view_stamp,ff,$(FINAL_ODB) $(VIEWS)/taranto_dsa.spef $(VIEW_WORK)/model.sdc flow/views_timing.tcl))
$(eval $(call view_stamp,check_lef,$(VIEWS)/taranto_dsa.lef $(FLOW_BUILD)/final.def flow/views_check_lef.tcl))
$(eval $(call view_stamp,check_lib,$(VIEWS)/taranto_dsa_ss.lib $(VIEWS)/taranto_dsa_ff.lib $(VIEWS)/taranto_dsa.lef flow/views_check_lib.tcl))
$(eval $(call view_stamp,check_netlist,$(VIEWS)/taranto_dsa.v $(VIEWS)/taranto_dsa.spef $(VIEW_WORK)/taranto_dsa_ss.libs flow/views_check_netlist.tcl))

$(VIEW_STAMPS)/ss.sum $(VIEW_STAMPS)/ff.sum: $(VIEWS)/taranto_dsa.spef $(VIEW_WORK)/model.sdc
$(VIEW_STAMPS)/check_lef.sum:     $(VIEWS)/taranto_dsa.lef
$(VIEW_STAMPS)/check_lib.sum:     $(VIEWS)/taranto_dsa_ss.lib $(VIEWS)/taranto_dsa_ff.lib $(VIEWS)/taranto_dsa.lef
$(VIEW_STAMPS)/check_netlist.sum: $(VIEWS)/taranto_dsa.v $(VIEWS)/taranto_dsa.spef $(VIEWS)/taranto_dsa_ss.lib

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(VIEWS)/taranto_dsa.gds: $(VIEW_STAMPS)/gds.sum
	cp $(FLOW_BUILD)/taranto_dsa.gds $@

$(VIEWS)/taranto_dsa.spef: $(VIEW_STAMPS)/spef.sum
	cp $(FINAL_SPEF) $@

$(VIEWS)/taranto_dsa_func.sdc $(VIEWS)/taranto_dsa_shift.sdc: $(VIEWS)/taranto_dsa_%.sdc: $(VIEW_STAMPS)/%.sum
	cp constraints/$*.sdc $@

$(VIEWS)/taranto_dsa.lef: $(VIEW_STAMPS)/lef.sum
	VIEW_LEF=$(abspath $@) $(call view_run,flow/views_lef.tcl)

$(VIEWS)/taranto_dsa.v: $(VIEW_STAMPS)/netlist.sum
	VIEW_NETLIST=$(abspath $@) $(call view_run,flow/views_netlist.tcl)

# The models are written from the func SDC without its port drivers, so that
# no arc can carry the delay of the buffer on the clock port.
$(VIEW_WORK)/model.sdc: $(VIEW_STAMPS)/func.sum
	sed '/set_driving_cell/d' constraints/func.sdc > $@

$(VIEWS)/taranto_dsa_ss.lib $(VIEWS)/taranto_dsa_ff.lib: $(VIEWS)/taranto_dsa_%.lib: $(VIEW_STAMPS)/%.sum
	VIEW_CORNER=$(if $(filter ss,$*),slow,fast) VIEW_LIBRARY=taranto_dsa_$* VIEW_LIB=$(abspath $@) \
	  VIEW_SPEF=$(abspath $(VIEWS)/taranto_dsa.spef) VIEW_SDC=$(abspath $(VIEW_WORK)/model.sdc) \
	  VIEW_WORK=$(abspath $(VIEW_WORK)) $(call view_run,flow/views_timing.tcl,views_timing_$*)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

$(VIEW_WORK)/check_lef.txt: $(VIEW_STAMPS)/check_lef.sum
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CELL_LEFS="$(CELL_LEFS)" VIEW_DEF=$(FLOW_BUILD)/final.def \
	  VIEW_LEF=$(VIEWS)/taranto_dsa.lef VIEW_REPORT=$@ \
	  $(call view_check,openroad,flow/views_check_lef.tcl,check_lef)

$(VIEW_WORK)/check_lib.txt: $(VIEW_STAMPS)/check_lib.sum
	VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_REPORT=$@ \
	  $(call view_check,sta,flow/views_check_lib.tcl,check_lib)

$(VIEW_WORK)/check_netlist.txt: $(VIEW_STAMPS)/check_netlist.sum
	VIEW_LIBS=$(VIEW_WORK)/taranto_dsa_ss.libs VIEW_NETLIST=$(VIEWS)/taranto_dsa.v \
	  VIEW_SPEF=$(VIEWS)/taranto_dsa.spef VIEW_REPORT=$@ \
	  $(call view_check,sta,flow/views_check_netlist.tcl,check_netlist)
