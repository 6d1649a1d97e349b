# Simulation and equivalence of the RTL and the final netlist, on four threads

# a folder for each grade, beside its flow folder
VERIFY := $(dir $(BUILD))verify
VERIFY_THREADS := 4
simulate = poppy sim --threads $(VERIFY_THREADS) --seed 1 --timescale 1ns/1ps

.PHONY: scan-sim check-scan-bad scan-capture scan-capture-bad xcheck xcheck-bad equiv equiv-bad units units-bad

# scan shift through every chain
# $(call scan_shift,DIR): simulates DIR/netlist.v; the chain lengths come from
# the netlist itself, the cell models from the kit's, renamed at run time.
scan_shift = scripts/scan_chains.py $(1)/netlist.v $(1)/chains.hex | tee $(1)/chains.log && \
  scripts/cell_models.sh $(1)/models $(1)/netlist.v && \
  $(simulate) --top scan_shift_tb -nospecify -f $(1)/models/models.f \
    tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv \
    $(1)/netlist.v tb/scan_shift_tb.sv +chains=$(1)/chains.hex 2>&1 | tee $(1)/sim.log

scan-sim: $(RESULTS_DIR)/8_final.odb
	rm -rf $(VERIFY)/scan && mkdir -p $(VERIFY)/scan
	cp $(RESULTS_DIR)/8_final.v $(VERIFY)/scan/netlist.v
	$(call scan_shift,$(VERIFY)/scan)
	grep -q "^SCAN PASS" $(VERIFY)/scan/sim.log

# two links exchanged between chains 3 and 9
check-scan-bad: $(RESULTS_DIR)/8_final.odb
	rm -rf $(VERIFY)/scan_bad && mkdir -p $(VERIFY)/scan_bad
	scripts/swap_scan_links.py $(RESULTS_DIR)/8_final.v $(VERIFY)/scan_bad/netlist.v
	@if $(call scan_shift,$(VERIFY)/scan_bad); then \
	  echo "check-scan-bad: the shift passed with two chains crossed"; exit 1; fi
	@grep -q "^SCAN chain  3: .* [1-9][0-9]* mismatches" $(VERIFY)/scan_bad/sim.log && \
	  grep -q "^SCAN chain  9: .* [1-9][0-9]* mismatches" $(VERIFY)/scan_bad/sim.log || \
	  { echo "check-scan-bad: chains 3 and 9 were not failed"; exit 1; }
	@echo "check-scan-bad: rejected as expected"

# scan capture: one functional edge between two shifts, each chained flop
# compared with the synthesized netlist before scan, whose flops are loaded by name
CAPTURE := $(VERIFY)/capture
CAPTURE_PATTERNS := 8
CAPTURE_TIMEOUT := 1800
CAPTURE_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv

# $(call scan_capture,DIR): shifts patterns through DIR/netlist.v, then loads
# each into the reference and compares the captured bits with its own
scan_capture = scripts/scan_chains.py $(1)/netlist.v $(1)/chains.hex > $(1)/chains.log && \
  scripts/scan_map.py $(1)/netlist.v $(1)/scan_map.txt --reference $(RESULTS_DIR)/1_synth.v \
    --include $(1)/reference_flops.svh | tee $(1)/scan_map.log && \
  scripts/cell_models.sh $(1)/models $(1)/netlist.v && \
  start=$$(date +%s) && \
  timeout $(CAPTURE_TIMEOUT) $(simulate) --top scan_capture_tb -nospecify -f $(1)/models/models.f $(CAPTURE_MODELS) \
    $(1)/netlist.v -I tests tests/scan_capture_tb.sv +chains=$(1)/chains.hex +patterns=$(CAPTURE_PATTERNS) \
    +responses=$(1)/responses.txt 2>&1 | tee $(1)/capture.log && \
  middle=$$(date +%s) && \
  timeout $(CAPTURE_TIMEOUT) $(simulate) --top scan_capture_reference_tb -nospecify -f $(1)/models/models.f \
    $(CAPTURE_MODELS) $(RESULTS_DIR)/1_synth.v -I $(1) -I tests tests/scan_capture_reference_tb.sv \
    +responses=$(1)/responses.txt 2>&1 | tee $(1)/reference.log && \
  echo "scan capture: $$((middle - start)) s for the netlist, $$(($$(date +%s) - middle)) s for the reference"

scan-capture: $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/1_synth.v tests/scan_capture_ports.svh
	rm -rf $(CAPTURE) && mkdir -p $(CAPTURE)
	cp $(RESULTS_DIR)/8_final.v $(CAPTURE)/netlist.v
	$(call scan_capture,$(CAPTURE))
	grep -q "^SCAN CAPTURE PASS" $(CAPTURE)/reference.log

# The AND3 in front of the irq register turned into an OR3. The shift path
# does not go through it, so only the capture can fail, and only at that register.
CAPTURE_FAULT := \u_axi_regs.irq$$

scan-capture-bad: $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/1_synth.v
	rm -rf $(CAPTURE)_bad && mkdir -p $(CAPTURE)_bad
	net=$$(grep -A5 -F ' $(CAPTURE_FAULT)' $(RESULTS_DIR)/8_final.v | grep -o -m1 '\.D([^)]*)') && \
	  scripts/change_gate.py --port $${net:3:-1} $(RESULTS_DIR)/8_final.v $(CAPTURE)_bad/netlist.v
	@if $(call scan_capture,$(CAPTURE)_bad); then \
	  echo "scan-capture-bad: the capture passed with a changed gate"; exit 1; fi
	@where=$$(flop='$(CAPTURE_FAULT)' awk 'index($$4, ENVIRON["flop"]) == 1 { print "chain " $$1 " position " $$2 }' \
	  $(CAPTURE)_bad/scan_map.txt); \
	failed=$$(grep -c "^SCAN CAPTURE chain .* [1-9][0-9]* mismatches$$" $(CAPTURE)_bad/reference.log || true); \
	if [ -z "$$where" ] || [ $$failed -ne 1 ] || \
	  ! grep -q "^SCAN CAPTURE mismatch pattern [0-9]* $$where:" $(CAPTURE)_bad/reference.log; then \
	  echo "scan-capture-bad: not failed at $(CAPTURE_FAULT) alone ($$failed chains failed)"; exit 1; fi; \
	echo "scan-capture-bad: rejected as expected, $$where"

# four-state reset check of the RTL
# $(call reset_xcheck,RTL_FILES,LOG)
reset_xcheck = $(simulate) --top xcheck_tb $(1) tb/models/ICGx1_ASAP7_75t_L.sv \
  tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv tb/xcheck_tb.sv 2>&1 | tee $(2)

xcheck: $(RTL_FILES) tb/xcheck_tb.sv
	@mkdir -p $(VERIFY)
	$(call reset_xcheck,$(RTL_FILES),$(VERIFY)/xcheck.log)
	grep -q "^XCHECK PASS" $(VERIFY)/xcheck.log

# the same on a copy of the RTL whose write response valid has no reset
XCHECK_FAULT := tests/faults/xcheck_bvalid_no_reset.patch

xcheck-bad:
	rm -rf $(VERIFY)/xcheck_bad && mkdir -p $(VERIFY)/xcheck_bad
	cp -r rtl $(VERIFY)/xcheck_bad/
	patch -s -d $(VERIFY)/xcheck_bad -p1 < $(XCHECK_FAULT)
	@if $(call reset_xcheck,$(patsubst rtl/%,$(VERIFY)/xcheck_bad/rtl/%,$(RTL_FILES)),$(VERIFY)/xcheck_bad/xcheck.log); then \
	  echo "xcheck-bad: passed an output register without reset"; exit 1; fi
	@grep -q "^XCHECK unknown control output .* bvalid=x" $(VERIFY)/xcheck_bad/xcheck.log || \
	  { echo "xcheck-bad: s_axi_bvalid was not found unknown"; exit 1; }
	@echo "xcheck-bad: rejected as expected"

# equivalence of the final netlist with the RTL
# The job is tools/equiv.yaml. control_rule is off because there are two
# clocks. golden_x is free, so the netlist must agree whatever value an x of
# the reference holds; no RTL read leaves its array.
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
comma := ,

# $(call prove,NAME,NETLIST,BUDGET): the checker refuses links and inputs
# beside its job, so it runs in the real folder of build/verify/NAME with its
# inputs in in/; the scan outputs are taken off both designs.
prove = mkdir -p $(VERIFY) && dir=$$(realpath -e $(VERIFY))/$(1) && rm -rf $$dir && mkdir -p $$dir/in && \
  gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
    --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(RTL_FILES) > $$dir/ref.log 2>&1 && \
  perl -0pe 's/,\s*scan_out(\s*[,)])/$$1/; s/^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out;/$$1wire$$2 scan_out;/m' \
    $(2) > $$dir/in/net.v && \
  cp -r $(RESULTS_DIR)/synth/stages $$dir/in/stages && \
  sed -e 's|@LIBS@|$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@BUDGET@|$(3)|' tools/equiv.yaml > $$dir/job.yaml && \
  cd $$dir && eqcheck --config job.yaml 2>&1 | tee $$dir/run.log

equiv: $(RESULTS_DIR)/8_final.odb $(RTL_FILES) tools/equiv.yaml
	$(call prove,equiv,$(RESULTS_DIR)/8_final.v,900)

# The gate that drives box_ready changed from AND3 to OR3. Only exit 1, a
# difference found, counts. The checker first tries to pair the registers,
# which takes about 12 minutes here before it reports the difference, so the
# budget is twice that of the proof.
equiv-bad: $(RESULTS_DIR)/8_final.odb $(RTL_FILES) tools/equiv.yaml
	@mkdir -p $(VERIFY)
	scripts/change_gate.py --port box_ready $(RESULTS_DIR)/8_final.v $(VERIFY)/equiv_bad.v
	@status=0; ( $(call prove,equiv_bad,$(VERIFY)/equiv_bad.v,1800) ) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(VERIFY)/equiv_bad/run.log; then \
	  echo "equiv-bad: exit $$status, where a difference (exit 1) was expected"; exit 1; fi; \
	echo "equiv-bad: rejected as expected"

# unit testbenches and smoke runs, each in a folder of its own
UNITS := $(VERIFY)/units
UNIT_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv
UNIT_TIMEOUT := 300
unit_sim = timeout $(UNIT_TIMEOUT) $(simulate) --top $(1) $(RTL_FILES) $(UNIT_MODELS) tb/unit/$(1).sv

# $(call unit_run,RUN,BENCH,OPTIONS,CASE): a run fails on a nonzero exit, the
# time-out or a log without the pass line, and with CASE also when the fill
# requests it traced differ from the case's list. Each run adds a row to the
# summary and the recipe goes on, so that one failure does not hide the next.
unit_run = dir=$(UNITS)/$(1); rm -rf $$dir && mkdir -p $$dir; start=$$(date +%s.%N); \
  status=0; $(call unit_sim,$(2)) $(3) > $$dir/sim.log 2>&1 || status=$$?; \
  result=pass; cause=; \
  if [ $$status -eq 124 ]; then result=FAIL; cause="time-out after $(UNIT_TIMEOUT) s"; \
  elif [ $$status -ne 0 ]; then result=FAIL; cause="exit $$status"; \
  elif grep -q "BENCH FAIL" $$dir/sim.log || ! grep -q "^BENCH PASS$$" $$dir/sim.log; then \
    result=FAIL; cause="no pass line"; fi; \
  if [ -n "$(4)" ] && ! scripts/fill_requests.py $$dir/sim.log tests/cases/$(4).fill.hex > $$dir/fill.log 2>&1; then \
    result=FAIL; cause="$${cause:+$$cause, }fill requests differ"; fi; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
  printf '%s\t%s\t%s\t%s\t%s\n' $(2) $(1) $$result $$seconds "$$cause" >> $(UNITS)/summary.txt; \
  echo "units: $(1) $$result $$seconds s $$cause"; \
  if [ $$result != pass ]; then tail -n 5 $$dir/sim.log; [ -z "$(4)" ] || cat $$dir/fill.log; fi

units: $(RTL_FILES) $(UNIT_MODELS) $(wildcard tb/unit/*.sv) scripts/fill_requests.py
	@mkdir -p $(UNITS) && rm -f $(UNITS)/summary.txt
	@$(call unit_run,box_sorter,box_sorter_tb)
	@$(call unit_run,fill_bank,fill_bank_tb)
	@$(call unit_run,read_crossbar,read_crossbar_tb)
	@$(call unit_run,read_crossbar_6,read_crossbar_tb,-G LANES=6)
	@$(call unit_run,roi_geometry,roi_geometry_tb)
	@$(call unit_run,roi_lane,roi_lane_tb)
	@$(call unit_run,skid_buffer,skid_buffer_tb)
	@$(call unit_run,smoke,anvil_rae_smoke_tb,+case=smoke +trace,smoke)
	@$(call unit_run,smoke_resets,anvil_rae_smoke_tb,+case=smoke +resets +trace,smoke)
	@$(call unit_run,smoke_stall,anvil_rae_smoke_tb,+case=smoke +stall=30 +trace,smoke)
	@$(call unit_run,same_window,anvil_rae_smoke_tb,+case=same_window +trace,same_window)
	@$(call unit_run,same_window_resets,anvil_rae_smoke_tb,+case=same_window +resets +stall=30 +trace,same_window)
	@awk -F '\t' 'BEGIN { format = "%-18s %-19s %-6s %8s  %s\n"; printf format, "bench", "run", "result", "seconds", "cause" } \
	  { printf format, $$1, $$2, $$3, $$4, $$5; if ($$3 != "pass") failed++ } \
	  END { if (failed) printf "units: %d of %d runs failed\n", failed, NR; exit failed > 0 }' $(UNITS)/summary.txt

# the same_window comparison against its list without the second of two
# equal requests, which it must reject
units-bad: $(RTL_FILES) $(UNIT_MODELS) tb/unit/anvil_rae_smoke_tb.sv scripts/fill_requests.py
	rm -rf $(UNITS)/bad && mkdir -p $(UNITS)/bad
	$(call unit_sim,anvil_rae_smoke_tb) +case=same_window +trace > $(UNITS)/bad/sim.log 2>&1
	grep -q "^BENCH PASS$$" $(UNITS)/bad/sim.log
	scripts/fill_requests.py $(UNITS)/bad/sim.log tests/cases/same_window.fill.hex > $(UNITS)/bad/fill_good.log
	awk 'FNR > 2 && $$0 == previous && !dropped { dropped = 1; next } { previous = $$0; print }' \
	  tests/cases/same_window.fill.hex > $(UNITS)/bad/same_window.fill.hex
	@count=$$(grep -vc '^//' tests/cases/same_window.fill.hex); \
	if scripts/fill_requests.py $(UNITS)/bad/sim.log $(UNITS)/bad/same_window.fill.hex | tee $(UNITS)/bad/fill.log; then \
	  echo "units-bad: the comparison passed a list with a request dropped"; exit 1; fi; \
	grep -q "^FAIL batch 1: $$count requests, $$((count - 1)) expected$$" $(UNITS)/bad/fill.log || \
	  { echo "units-bad: the dropped request was not reported"; exit 1; }; \
	echo "units-bad: rejected as expected"
