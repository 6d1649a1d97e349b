# Simulation and equivalence of the RTL and the final netlist, on four threads

VERIFY := build/verify
VERIFY_THREADS := 4
simulate = poppy sim --threads $(VERIFY_THREADS) --seed 1 --timescale 1ns/1ps

.PHONY: scan-sim check-scan-bad xcheck xcheck-bad equiv equiv-bad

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
