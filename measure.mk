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
