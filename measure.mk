# Measurement of a grade on the 1,422 MHz netlist and floorplan: the netlist
# and power grid of build/flow are placed, clock-built and globally routed
# under this grade's functional constraints, and the setup endpoints are
# counted by path class (scripts/path_classes.tcl). With the routed 1,422 MHz
# layout at hand, measure-layout reads that layout under the same constraints
# and lists the classes under each clock's loss screen.
MEASURE := $(dir $(BUILD))measure
MEASURE_SCREEN ?= 0 0
MEASURE_ENV = RESULTS_DIR=$(MEASURE)/results REPORTS_DIR=$(MEASURE)/reports

.PHONY: measure measure-layout measure-own
measure:
	$(MAKE) --no-print-directory GRADE=anvil_rae pdn
	@mkdir -p $(MEASURE)/results $(MEASURE)/reports $(MEASURE)/logs
	$(MEASURE_ENV) STAGE_INPUT=build/flow/results/3_pdn.odb \
	  $(call layout_script,flow/place.tcl,$(MEASURE)/logs/place.log) > /dev/null
	$(MEASURE_ENV) STAGE_INPUT=$(MEASURE)/results/4_place.odb \
	  $(call layout_script,flow/cts.tcl,$(MEASURE)/logs/cts.log) > /dev/null
	$(MEASURE_ENV) CLASS_DESIGN=$(MEASURE)/results/5_cts.odb CLASS_SDC=$(FUNC_SDC) CLASS_ROUTE=1 \
	  CLASS_SCREEN="$(MEASURE_SCREEN)" CLASS_REPORT=$(MEASURE)/reports/classes_route.rpt \
	  $(call layout_script,scripts/path_classes.tcl,$(MEASURE)/logs/classes_route.log) > /dev/null
	head -60 $(MEASURE)/reports/classes_route.rpt

# These two read a routed layout as it stands and build nothing.
# $(call read_classes,RESULTS,REPORT): the classes of RESULTS/8_final.odb with
# its own parasitics, under this grade's constraints and MEASURE_SCREEN
read_classes = for file in $(1)/8_final.odb $(1)/8_final.spef; do \
    test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done && \
  mkdir -p $(MEASURE)/reports $(MEASURE)/logs && \
  CLASS_DESIGN=$(1)/8_final.odb CLASS_SDC=$(FUNC_SDC) CLASS_ROUTE=spef CLASS_SPEF=$(1)/8_final.spef \
    CLASS_SCREEN="$(MEASURE_SCREEN)" CLASS_REPORT=$(MEASURE)/reports/$(2).rpt \
    $(call layout_script,scripts/path_classes.tcl,$(MEASURE)/logs/$(2).log) > /dev/null && \
  head -60 $(MEASURE)/reports/$(2).rpt

# the routed 1,422 MHz layout
measure-layout:
	$(call read_classes,build/flow/results,classes_layout)

# this grade's own routed layout
measure-own:
	$(call read_classes,$(RESULTS_DIR),classes_own)

# Hold buffers of a routed layout, read as it stands (these build nothing):
# hold-count counts them from the final DEF (scripts/hold_count.py);
# hold-classes reads the hold path through each one in both modes at the fast
# and slow corners, one corner a session, and the stage databases that hold
# it, and classifies them (scripts/hold_classes.py). HOLD_RESULTS names
# another layout's results folder.
HOLD_RESULTS ?= $(RESULTS_DIR)
HOLD := $(dir $(BUILD))hold
HOLD_SESSIONS := func:fast func:slow shift:fast shift:slow
HOLD_STAGES := 5_cts 6_route 7_eco
HOLD_MARGIN := $(shell sed -n "s/^set hold_margin //p" flow/settings.tcl)
# $(call need_files,FILES): stop unless each file exists
need_files = for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done

.PHONY: hold-count hold-count-bad hold-classes
hold-count:
	@$(call need_files,$(HOLD_RESULTS)/8_final.def)
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/hold_count.py $(HOLD_RESULTS)/8_final.def $(REPORTS_DIR)/hold_count.rpt

# the count on a DEF cut off inside its components, which it must refuse
hold-count-bad:
	@$(call need_files,$(HOLD_RESULTS)/8_final.def)
	@mkdir -p $(BUILD)/bad
	awk '/^COMPONENTS/ { cut = NR + 1000 } cut && NR > cut { exit } { print }' $(HOLD_RESULTS)/8_final.def > $(BUILD)/bad/cut.def
	@if python3 scripts/hold_count.py $(BUILD)/bad/cut.def $(BUILD)/bad/hold_count.rpt; then \
	  echo "hold-count-bad: the count read a cut DEF"; exit 1; \
	else echo "hold-count-bad: rejected as expected"; fi

hold-classes:
	@$(call need_files,$(HOLD_RESULTS)/8_final.odb $(HOLD_RESULTS)/8_final.spef $(HOLD_STAGES:%=$(HOLD_RESULTS)/%.odb))
	@rm -rf $(HOLD) && mkdir -p $(HOLD) $(LOGS)
	for stage in $(HOLD_STAGES); do \
	  HOLD_DESIGN=$(HOLD_RESULTS)/$$stage.odb HOLD_NAMES=$(HOLD)/names_$$stage.txt \
	    $(call layout_script,scripts/hold_names.tcl,$(LOGS)/hold_names_$$stage.log) > /dev/null; done
	for session in $(HOLD_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  HOLD_DESIGN=$(HOLD_RESULTS)/8_final.odb HOLD_SPEF=$(HOLD_RESULTS)/8_final.spef HOLD_CORNER=$$corner \
	    HOLD_MODE=$$mode HOLD_SDC=$$sdc HOLD_OUTPUT=$(HOLD) \
	    $(call layout_script,scripts/hold_paths.tcl,$(LOGS)/hold_paths_$${mode}_$$corner.log) > /dev/null; done
	python3 scripts/hold_classes.py $(HOLD) $(HOLD_MARGIN) > /dev/null
	head -50 $(HOLD)/classes.rpt

# Power by part (clock pins, clock tree, gates, flops, logic by name prefix,
# hold buffers among them) from this grade's sign-off run in build/signoff
.PHONY: power-parts
power-parts:
	@$(call need_files,build/signoff/$(GRADE)/report.json $(RESULTS_DIR)/8_final.v)
	python3 scripts/power_parts.py build/signoff/$(GRADE) $(RESULTS_DIR)/8_final.v \
	  signoff/$(GRADE).limits.toml $(dir $(BUILD))power_parts > /dev/null
	head -22 $(dir $(BUILD))power_parts/summary.txt

# Timing at the macros for the macro clock plan (scripts/macro_hold.tcl):
# hold at FF on the flow's extraction and, once this grade's sign-off has
# run, on sign-off's own; setup at SS into and out of the macros and at the
# gates' enables on the flow's extraction. Reads the layout as it stands.
SIGNOFF_FF_SPEF := build/signoff/$(GRADE)/parasitics/FF.spef
# $(call macro_timing,CORNER,SPEF,REPORT)
macro_timing = $(call need_files,$(RESULTS_DIR)/8_final.odb $(2)) && mkdir -p $(REPORTS_DIR) && \
  MACRO_DESIGN=$(RESULTS_DIR)/8_final.odb MACRO_SPEF=$(2) MACRO_SDC=$(FUNC_SDC) MACRO_CORNER=$(1) \
  MACRO_REPORT=$(REPORTS_DIR)/$(3) $(call layout_script,scripts/macro_hold.tcl,$(LOGS)/$(basename $(3)).log) | tail -3

.PHONY: macro-timing macro-timing-signoff
macro-timing:
	@$(call macro_timing,fast,$(RESULTS_DIR)/8_final.spef,macro_fast.rpt)
	@$(call macro_timing,slow,$(RESULTS_DIR)/8_final.spef,macro_slow.rpt)

macro-timing-signoff:
	@$(call macro_timing,fast,$(SIGNOFF_FF_SPEF),macro_fast_signoff.rpt)
