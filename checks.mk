CHECKS := $(BUILD)/checks
ROUTE_MODES := func $(FUNC_SDC) shift $(SHIFT_SDC)
ROUTE_LOGS := $(LOGS)/route.log $(LOGS)/eco.log
ROUTE_INPUTS = CHECK_SPEF=$(RESULTS_DIR)/8_final.spef CHECK_ROUTE_LOGS="$(ROUTE_LOGS)"

.PHONY: check-vt check-vt-bad check-overflow check-overflow-bad check-route check-route-bad ci ci-signoff ci-signoff-bench

# The checks run on four threads. Private, so that a flow stage built on
# their behalf keeps its own count.
check-vt check-vt-bad check-route check-route-bad: private LAYOUT_THREADS := 4

# $(call expect_rejection,TARGET,COMMAND,LOG,ITEMS): the command must fail,
# and fail each of the items.
expect_rejection = if $(2); then echo "$(1): the check passed a bad input"; exit 1; fi; \
  for item in $(4); do \
    grep -q "^FAIL *$$item:" $(3) || { echo "$(1): $$item was not failed"; exit 1; }; \
  done; \
  echo "$(1): rejected as expected"

# threshold flavours of the final cells
check-vt: $(RESULTS_DIR)/8_final.odb
	CHECK_DESIGN=$< $(call layout_script,scripts/check_vt.tcl,$(LOGS)/check_vt.log)

check-vt-bad:
	@mkdir -p $(LOGS)
	@$(call expect_rejection,$@,CHECK_PENDING=/dev/null CHECK_DESIGN=tests/cases/slvt_heavy.def $(call layout_script,scripts/check_vt.tcl,$(LOGS)/check_vt_bad.log),$(LOGS)/check_vt_bad.log,slvt_share slvt_flow_aim)

# global-route overflow, from the route stage's log
check-overflow: $(RESULTS_DIR)/6_route.odb
	scripts/check_overflow $(LOGS)/route.log | tee $(LOGS)/check_overflow.log

check-overflow-bad: $(RESULTS_DIR)/6_route.odb
	tests/cases/congest_route_log.tcl $(LOGS)/route.log $(CHECKS)/congested_route.log
	@$(call expect_rejection,$@,CHECK_PENDING=/dev/null scripts/check_overflow $(CHECKS)/congested_route.log > $(LOGS)/check_overflow_bad.log,$(LOGS)/check_overflow_bad.log,overflow)

# gate on the routed flow
check-route: $(RESULTS_DIR)/8_final.odb
	CHECK_DESIGN=$< $(ROUTE_INPUTS) CHECK_DRC_REPORT=$(REPORTS_DIR)/route_drc.rpt CHECK_MODES="$(ROUTE_MODES)" \
	  $(call layout_script,scripts/check_route.tcl,$(LOGS)/check_route.log)

check-route-bad: $(RESULTS_DIR)/8_final.odb
	BREAK_INPUT=$< BREAK_OUTPUT=$(CHECKS) $(call layout_script,tests/cases/break_route.tcl,$(LOGS)/break_route.log)
	@$(call expect_rejection,$@,CHECK_PENDING=/dev/null CHECK_DESIGN=$(CHECKS)/broken_route.odb $(ROUTE_INPUTS) \
	  CHECK_DRC_REPORT=$(CHECKS)/broken_route_drc.rpt CHECK_MODES="func tests/cases/tight_clock.sdc" \
	  $(call layout_script,scripts/check_route.tcl,$(LOGS)/check_route_bad.log),$(LOGS)/check_route_bad.log, \
	  macros supply routed router_drc unmatched/func unconstrained/func \
	  slack/setup/func/SS slack/hold/func/SS slack/setup/func/FF slack/hold/func/FF)

# continuous integration
CI_SIGNOFF_JOBS := 3
ci-signoff:
	signoff run signoff/$(GRADE).toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage

# the other grade's bench runs at its own clock
ci-signoff-bench:
	rm -rf build/signoff_bench/$(GRADE)
	signoff run signoff/$(GRADE).toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_bench/$(GRADE)

# $(call run_steps,STEPS,RECORD): runs every step, so that one failure does
# not hide the next, prints a summary and fails at the end if any step failed.
# A step GRADE:TARGET makes TARGET for that grade.
run_steps = mkdir -p $(dir $(2)) && rm -f $(2) && failed=0; \
  for step in $(1); do \
    start=$$(date +%s); \
    case $$step in *:*) args="GRADE=$$(cut -d: -f1 <<< $$step) $$(cut -d: -f2 <<< $$step)";; *) args=$$step;; esac; \
    if $(MAKE) --no-print-directory $$args; then result=pass; else result=FAIL; failed=1; fi; \
    echo "$$step $$(( $$(date +%s) - start )) $$result" >> $(2); \
  done; \
  echo "step seconds result"; cat $(2); \
  awk '{ total += $$2 } END { printf "total %d s (%.1f min)\n", total, total / 60 }' $(2); \
  exit $$failed

# Each grade's layout and its checks run side by side with the checks that do
# not depend on a layout, on 6, 6 and 3 threads.
CI_THREADS := 6
CI_GRADE_STEPS := eco check-route check-route-bad check-overflow check-overflow-bad check-vt check early equiv \
  scan-capture scan-capture-bad hold-count hold-count-bad
CI_COMMON_STEPS := units units-bad ci-signoff anvil_rae_1600:ci-signoff-bench check-vt-bad check-bad
CI_LANES := $(GRADES:%=ci-grade-%) ci-common

.PHONY: ci-lanes $(CI_LANES)
ci:
	@rm -rf build/ci && mkdir -p build/ci
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) \
	  LAYOUT_THREADS=$(CI_THREADS) ci-lanes || status=$$?; \
	echo "step seconds result"; cat build/ci/steps_*.txt; \
	echo "ci wall time $$(( $$(date +%s) - start )) s"; exit $$status

ci-lanes: $(CI_LANES)

$(GRADES:%=ci-grade-%): ci-grade-%:
	@( $(call run_steps,$(CI_GRADE_STEPS:%=$*:%),build/ci/steps_$*.txt) ) > build/ci/$*.log 2>&1 || \
	  { tail -20 build/ci/$*.log; exit 1; }

ci-common:
	@( $(call run_steps,$(CI_COMMON_STEPS),build/ci/steps_common.txt) ) > build/ci/common.log 2>&1 || \
	  { tail -20 build/ci/common.log; exit 1; }
