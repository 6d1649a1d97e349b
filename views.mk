VIEW_CORNERS := slow fast
VIEW_MODES := func shift
READBACK := $(BUILD)/readback

.PHONY: views readback readback-lef readback-liberty readback-netlist readback-bad picture

VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_$(mode)_%.sdc))

views: $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib)) $(VIEW_SDCS)

# The views are written on four threads, beside other work. Private, so that
# a flow stage built on their behalf keeps its own count.
$(VIEWS)/%: private LAYOUT_THREADS := 4

# layout, netlist and parasitics as signed off
$(VIEWS)/$(DESIGN).gds: $(RESULTS_DIR)/$(DESIGN).gds
$(VIEWS)/$(DESIGN).v: $(RESULTS_DIR)/8_final.v
$(VIEWS)/$(DESIGN).spef: $(RESULTS_DIR)/8_final.spef
$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef:
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(RESULTS_DIR)/8_final.odb flow/abstract.tcl flow/libraries.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_LEF=$@ $(call layout_script,flow/abstract.tcl,$(LOGS)/abstract.log)

# timing models, a corner per session
# They are written from a copy of the functional constraints without the
# driving cells, which the models would count into every arc.
$(BUILD)/view_inputs/func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/8_final.spef $(BUILD)/view_inputs/func.sdc flow/views.tcl \
    flow/libraries.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_CORNER=$* VIEW_SDC=$(BUILD)/view_inputs/func.sdc VIEW_LIBERTY=$@ \
	  $(call layout_script,flow/views.tcl,$(LOGS)/views_$*.log)

# constraints of each mode and corner, as read on the final layout, a corner
# per session
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
.SECONDEXPANSION:
$(VIEWS)/$(DESIGN)_%.sdc: $(RESULTS_DIR)/8_final.def $(RESULTS_DIR)/8_final.spef $$(MODE_SDC_$$(call view_mode,$$*)) \
    flow/view_constraints.tcl flow/libraries.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_SDC=$(MODE_SDC_$(call view_mode,$*)) VIEW_CORNER=$(call view_corner,$*) VIEW_CONSTRAINTS=$@ \
	  openroad -exit -no_splash -threads 4 -log $(LOGS)/views_$*.log flow/view_constraints.tcl

# flat timing of the final layout with the project's constraints, a mode and
# a corner per session, as the reference for the read-back
$(READBACK)/flat_%.txt: $(RESULTS_DIR)/8_final.def $(RESULTS_DIR)/8_final.spef scripts/readback_flat.tcl \
    scripts/readback_common.tcl $(foreach mode,$(VIEW_MODES),$(MODE_SDC_$(mode)))
	@mkdir -p $(@D) $(LOGS)
	READBACK_MODE=$(call view_mode,$*) READBACK_CORNER=$(call view_corner,$*) \
	  READBACK_SDC=$(MODE_SDC_$(call view_mode,$*)) READBACK_DEF=$< READBACK_SPEF=$(RESULTS_DIR)/8_final.spef READBACK_FIGURES=$@ \
	  openroad -exit -no_splash -threads 4 -log $(LOGS)/readback_flat_$*.log scripts/readback_flat.tcl

# $(call readback_lef,LEF,LOG)
readback_lef = klayout -zz -r scripts/readback_lef.py -rd lef=$(1) -rd gds=$(VIEWS)/$(DESIGN).gds \
  -rd settings=flow/settings.tcl -rd platform=$(PLATFORM_DIR) 2>&1 | tee $(2)

# $(call readback_liberty,CORNER,LIBERTY,LOG)
readback_liberty = READBACK_CORNER=$(1) READBACK_LIBERTY=$(2) READBACK_FLAT=$(READBACK)/flat_func_$(1).txt \
  READBACK_LIMITS="signoff/$(GRADE).limits.toml signoff/$(GRADE).toml" READBACK_WORK=$(READBACK)/wrapper_$(1) \
  sta -exit -no_splash -threads 4 scripts/readback_liberty.tcl 2>&1 | tee $(3)

# $(call readback_netlist,MODE,CORNER,SDC,LOG)
readback_netlist = READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_SDC=$(3) READBACK_FLAT=$(READBACK)/flat_$(1)_$(2).txt \
  READBACK_TOP=$(DESIGN) READBACK_NETLIST=$(VIEWS)/$(DESIGN).v READBACK_SPEF=$(VIEWS)/$(DESIGN).spef \
  sta -exit -no_splash -threads 4 scripts/readback_netlist.tcl 2>&1 | tee $(4)

FLAT_FIGURES := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(READBACK)/flat_$(mode)_%.txt))

# Each step records a failure and goes on, so that one does not hide the next.
readback_lef_steps = $(call readback_lef,$(VIEWS)/$(DESIGN).lef,$(LOGS)/readback_lef.log) || failed=1;
readback_liberty_steps = for corner in $(VIEW_CORNERS); do \
  $(call readback_liberty,$${corner},$(VIEWS)/$(DESIGN)_$${corner}.lib,$(LOGS)/readback_liberty_$${corner}.log) || failed=1; \
  done;
readback_netlist_steps = for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
  $(call readback_netlist,$${mode},$${corner},$(VIEWS)/$(DESIGN)_$${mode}_$${corner}.sdc,$(LOGS)/readback_netlist_$${mode}_$${corner}.log) || failed=1; \
  done; done;

LEF_READBACK_INPUTS := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds
LIBERTY_READBACK_INPUTS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(READBACK)/flat_func_%.txt)
NETLIST_READBACK_INPUTS := $(addprefix $(VIEWS)/$(DESIGN),.v .spef) $(VIEW_SDCS) $(FLAT_FIGURES)

readback: $(LEF_READBACK_INPUTS) $(LIBERTY_READBACK_INPUTS) $(NETLIST_READBACK_INPUTS)
	@mkdir -p $(LOGS)
	@failed=0; $(readback_lef_steps) $(readback_liberty_steps) $(readback_netlist_steps) exit $$failed

# the abstract against the layout
readback-lef: $(LEF_READBACK_INPUTS)
	@mkdir -p $(LOGS)
	@failed=0; $(readback_lef_steps) exit $$failed

# the timing models in a wrapper with the port budgets, against flat timing
readback-liberty: $(LIBERTY_READBACK_INPUTS)
	@mkdir -p $(LOGS)
	@failed=0; $(readback_liberty_steps) exit $$failed

# the netlist with its parasitics and constraints, against flat timing
readback-netlist: $(NETLIST_READBACK_INPUTS)
	@mkdir -p $(LOGS)
	@failed=0; $(readback_netlist_steps) exit $$failed

# The same read-back on broken copies of the views, each of which it must
# reject: a pin moved off its edge, a model with the setup of a box port input
# raised, and constraints with a shorter core clock period.
readback-bad: $(addprefix $(VIEWS)/$(DESIGN),.lef .gds _slow.lib .v .spef _func_slow.sdc) \
    $(READBACK)/flat_func_slow.txt
	@mkdir -p $(LOGS) $(READBACK)/bad
	tests/cases/break_views.tcl $(VIEWS) $(READBACK)/bad $(DESIGN)
	@$(call expect_rejection,$@,$(call readback_lef,$(READBACK)/bad/$(DESIGN).lef,$(LOGS)/readback_lef_bad.log), \
	  $(LOGS)/readback_lef_bad.log,pin_edge pin_match)
	@$(call expect_rejection,$@,$(call readback_liberty,slow,$(READBACK)/bad/$(DESIGN)_slow.lib,$(LOGS)/readback_liberty_bad.log), \
	  $(LOGS)/readback_liberty_bad.log,port_slack)
	@$(call expect_rejection,$@,$(call readback_netlist,func,slow,$(READBACK)/bad/$(DESIGN)_func_slow.sdc,$(LOGS)/readback_netlist_bad.log), \
	  $(LOGS)/readback_netlist_bad.log,setup)

# layout pictures for the documents, from the final DEF
# pictures of the grade's layout: doc/layout.png and doc/placement_units.png
# for anvil_rae, with the grade's name appended for another grade
PICTURE_SUFFIX := $(if $(filter anvil_rae,$(GRADE)),,_$(GRADE))
picture: $(RESULTS_DIR)/8_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=doc/layout$(PICTURE_SUFFIX).png \
	  openroad -exit -no_splash scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< UNITS_PICTURE=doc/placement_units$(PICTURE_SUFFIX).png \
	  openroad -exit -no_splash -threads 4 scripts/placement_picture.tcl
