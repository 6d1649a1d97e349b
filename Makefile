DESIGN := anvil_rae

# Speed grade: the sign-off configuration signoff/$(GRADE).toml. The 1,422 MHz
# grade anvil_rae builds in build/flow with the constraints in constraints/;
# another grade builds in build/$(GRADE)/flow with the functional constraints
# in constraints/$(GRADE)/. Both grades share the shift constraints (the tester
# rate is the same). A grade whose flow needs settings of its own would hold
# them in flow/grade_$(GRADE).tcl, which is read where it exists; neither
# grade has one.
GRADES := anvil_rae anvil_rae_1600
GRADE ?= anvil_rae
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
ifeq ($(GRADE),anvil_rae)
BUILD := build/flow
FUNC_SDC := constraints/func.sdc
else
BUILD := build/$(GRADE)/flow
FUNC_SDC := constraints/$(GRADE)/func.sdc
endif
SHIFT_SDC := constraints/shift.sdc
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
GRADE_SETTINGS := $(wildcard flow/grade_$(GRADE).tcl)
export FLOW_FUNC_SDC := $(FUNC_SDC)
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views
export RESULTS_DIR := $(BUILD)/results
export REPORTS_DIR := $(BUILD)/reports
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

# $(call run_stage,STAGE,INPUT)
run_stage = mkdir -p $(LOGS) $(REPORTS_DIR) && STAGE_INPUT=$(2) $(call layout_stage,$(1))

RTL_FILES := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl flow/libraries.tcl flow/constraints.tcl $(FUNC_SDC) tools/tools.mk

# stage inputs, hashed by content
INPUTS_synth := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
INPUTS_floorplan := $(RESULTS_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON)
INPUTS_pdn := $(RESULTS_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
INPUTS_place := $(RESULTS_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
INPUTS_cts := $(RESULTS_DIR)/4_place.odb flow/cts.tcl flow/port_registers.tcl flow/scan_reorder.tcl $(FLOW_COMMON)
INPUTS_route := $(RESULTS_DIR)/5_cts.odb flow/route.tcl flow/vt_recovery.tcl flow/reset_paths.tcl $(FLOW_COMMON)
INPUTS_eco := $(RESULTS_DIR)/6_route.odb flow/eco.tcl $(FLOW_COMMON)
INPUTS_finish := $(RESULTS_DIR)/7_eco.odb flow/finish.tcl $(FLOW_COMMON)
INPUTS_gds := $(RESULTS_DIR)/8_final.def flow/merge_gds.py

.PHONY: all synth floorplan pdn place cts route eco finish gds views clocks clocks-bad check check-bad early clean FORCE
all: gds views clocks

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/3_pdn.odb
place: $(RESULTS_DIR)/4_place.odb
cts: $(RESULTS_DIR)/5_cts.odb
route: $(RESULTS_DIR)/6_route.odb
eco: $(RESULTS_DIR)/7_eco.odb
finish: $(RESULTS_DIR)/8_final.odb
gds: $(RESULTS_DIR)/$(DESIGN).gds

# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage runs again when the content of an input changed and
# not when a file was merely touched.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: $(RESULTS_DIR)/1_synth.v
$(STAMPS)/pdn.sum: $(RESULTS_DIR)/2_floorplan.odb
$(STAMPS)/place.sum: $(RESULTS_DIR)/3_pdn.odb
$(STAMPS)/cts.sum: $(RESULTS_DIR)/4_place.odb
$(STAMPS)/route.sum: $(RESULTS_DIR)/5_cts.odb
$(STAMPS)/eco.sum: $(RESULTS_DIR)/6_route.odb
$(STAMPS)/finish.sum: $(RESULTS_DIR)/7_eco.odb
$(STAMPS)/gds.sum: $(RESULTS_DIR)/8_final.odb

$(RESULTS_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(RESULTS_DIR)/synth
	$(call synthesize,$(RESULTS_DIR)/synth,$(FUNC_SDC),$(RTL_FILES)) 2>&1 | tee $(LOGS)/synth.log
	cp $(RESULTS_DIR)/synth/$(DESIGN).v $@

$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,$(RESULTS_DIR)/1_synth.v)

$(RESULTS_DIR)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn,$(RESULTS_DIR)/2_floorplan.odb)

$(RESULTS_DIR)/4_place.odb: $(STAMPS)/place.sum
	$(call run_stage,place,$(RESULTS_DIR)/3_pdn.odb)

$(RESULTS_DIR)/5_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts,$(RESULTS_DIR)/4_place.odb)

$(RESULTS_DIR)/6_route.odb: $(STAMPS)/route.sum
	$(call run_stage,route,$(RESULTS_DIR)/5_cts.odb)

$(RESULTS_DIR)/7_eco.odb: $(STAMPS)/eco.sum
	$(call run_stage,eco,$(RESULTS_DIR)/6_route.odb)

$(RESULTS_DIR)/8_final.odb: $(STAMPS)/finish.sum
	$(call run_stage,finish,$(RESULTS_DIR)/7_eco.odb)

$(RESULTS_DIR)/8_final.def $(RESULTS_DIR)/8_final.v $(RESULTS_DIR)/8_final.spef: $(RESULTS_DIR)/8_final.odb

$(RESULTS_DIR)/$(DESIGN).gds: $(STAMPS)/gds.sum
	klayout -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(RESULTS_DIR)/8_final.def -rd out=$@ 2>&1 | tee $(LOGS)/gds.log

include views.mk

# clock pin slew at the typical corner and port register arrivals at the slow
# and fast ones, each corner in a session of its own
CLOCK_CORNERS := typical slow fast
clocks: $(addprefix $(REPORTS_DIR)/clocks_,$(addsuffix .rpt,$(CLOCK_CORNERS)))

$(REPORTS_DIR)/clocks_%.rpt: $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/8_final.spef flow/clocks.tcl flow/libraries.tcl \
    flow/port_registers.tcl flow/settings.tcl $(GRADE_SETTINGS) $(FUNC_SDC)
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	CLOCKS_DESIGN=$(RESULTS_DIR)/8_final.odb CLOCKS_SPEF=$(RESULTS_DIR)/8_final.spef CLOCKS_CORNER=$* CLOCKS_REPORT=$@ \
	  $(call layout_script,flow/clocks.tcl,$(LOGS)/clocks_$*.log)

# The typical report on a copy with one macro clock unconnected, and the slow
# report on a copy with one axi_clk port register clocked between 30 ps and
# sign-off's share of the period from the mean, each of which it must reject:
# the second report must name that register alone, at the offset that the copy
# was built for, inside the share.
clocks-bad: $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/8_final.spef
	@mkdir -p $(LOGS) $(BUILD)/bad
	rm -f $(BUILD)/bad/clocks_typical.rpt $(BUILD)/bad/clocks_slow.rpt $(BUILD)/bad/port_clock.txt
	BREAK_INPUT=$< BREAK_OUTPUT=$(BUILD)/bad/macro_clock.odb \
	  $(call layout_script,tests/cases/break_macro_clock.tcl,$(LOGS)/break_macro_clock.log)
	@if CLOCKS_DESIGN=$(BUILD)/bad/macro_clock.odb CLOCKS_SPEF=$(RESULTS_DIR)/8_final.spef CLOCKS_CORNER=typical \
	    CLOCKS_REPORT=$(BUILD)/bad/clocks_typical.rpt $(call layout_script,flow/clocks.tcl,$(LOGS)/clocks_bad.log); then \
	  echo "clocks-bad: the report passed a macro without a clock"; exit 1; \
	else grep -q "18 reported of 19 macros" $(BUILD)/bad/clocks_typical.rpt && echo "clocks-bad: macro clock rejected as expected"; fi
	BREAK_INPUT=$< BREAK_SPEF=$(RESULTS_DIR)/8_final.spef BREAK_OUTPUT=$(BUILD)/bad/port_clock.odb \
	  BREAK_NOTE=$(BUILD)/bad/port_clock.txt \
	  $(call layout_script,tests/cases/break_port_clock.tcl,$(LOGS)/break_port_clock.log)
	@if CLOCKS_DESIGN=$(BUILD)/bad/port_clock.odb CLOCKS_SPEF=$(RESULTS_DIR)/8_final.spef CLOCKS_CORNER=slow \
	    CLOCKS_REPORT=$(BUILD)/bad/clocks_slow.rpt $(call layout_script,flow/clocks.tcl,$(LOGS)/clocks_bad_port.log); then \
	  echo "clocks-bad: the report passed a port register late of the mean by more than 30 ps"; exit 1; fi
	@read name built share < $(BUILD)/bad/port_clock.txt; \
	awk -v name="$$name" -v built="$$built" -v share="$$share" ' \
	  $$1 == "axi_clk" && $$2 == name && $$3 == "at" { seen++; offset = $$4 + 0 } \
	  $$1 == "axi_clk" && $$2 == "port" && / 1 outside [+]-30[.]0 ps$$/ { summary++ } \
	  $$3 == "at" && $$6 == "from" && $$8 == "mean" && $$2 != name { other++ } \
	  END { \
	    if (seen != 1 || summary != 1 || other) { print "clocks-bad: the slow report does not fail " name " alone"; exit 1 } \
	    if (offset <= 30 || offset >= share || offset - built > 1 || built - offset > 1) { \
	      printf "clocks-bad: %s at %+.1f ps, built for %+.1f ps, is not between 30 and %.1f ps\n", name, offset, built, share; exit 1 } \
	    printf "clocks-bad: port register %s at %+.1f ps rejected as expected (inside the share of %.1f ps)\n", name, offset, share }' \
	  $(BUILD)/bad/clocks_slow.rpt

# floorplan and scan targets on the placed design
check: $(RESULTS_DIR)/4_place.odb
	CHECK_DESIGN=$< $(call layout_script,scripts/check_floorplan.tcl,$(LOGS)/check.log)

# the same check on a known bad floorplan, which it must reject
check-bad:
	@mkdir -p $(LOGS)
	@if CHECK_DESIGN=tests/cases/bad_floorplan.def $(call layout_script,scripts/check_floorplan.tcl,$(LOGS)/check_bad.log); then \
	  echo "check-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-bad: rejected as expected"; fi

# constraints and taps before routing
early: $(RESULTS_DIR)/4_place.odb
	signoff run signoff/$(GRADE).toml --early $(RESULTS_DIR)/4_place.def

clean:
	rm -rf $(BUILD)
include checks.mk
include signoff.mk
include tools/verify.mk
include measure.mk
