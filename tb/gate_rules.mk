# ============================================================================
# gate_rules.mk  Data path clock gate rules through the testbench wrapper
# ============================================================================

# The test list and the simulator run come from the Makefile and tools/,
# so this file is included after them.
ifndef BENCH_TESTS
$(error tb/gate_rules.mk is included before BENCH_TESTS is set)
endif

.PHONY: gate-rules gate-rules-bad

GATE_RULES     := $(OUT)/gate_rules
GATE_RULES_BAD := $(GATE_RULES)/bad

# $(call gate_rules_sim,RTL FILES,TEST,LOG)
gate_rules_sim = $(call check_sim,tb_gate_rules,tb/tb_gate_rules.sv tb/tb_puppis_trig.sv $(1) tb/cells/*.v, \
                 +test=$(2) +seed=1 +period_ns=8,$(3),BENCH PASS)

gate-rules: $(addprefix gate-rules-,$(BENCH_TESTS))

gate-rules-%:
	@mkdir -p $(GATE_RULES)
	$(call gate_rules_sim,$(RTL_FILES),$*,$(GATE_RULES)/$*.log)
	@grep 'data path gate:' $(GATE_RULES)/$*.log

# The bad case ties the enable of u_datapath_gate to 1 in a copy of the RTL,
# and the workload run has to fail on the gate rules.
gate-rules-bad:
	@rm -rf $(GATE_RULES_BAD)
	@mkdir -p $(GATE_RULES_BAD)/rtl
	cp $(RTL_FILES) $(GATE_RULES_BAD)/rtl/
	awk '/u_datapath_gate \(/ { inside = 1 } \
	     inside && /\.enable / { sub(/\([^)]*\)/, "(1'\''b1)"); inside = 0 } { print }' \
	    rtl/$(DESIGN).v > $(GATE_RULES_BAD)/rtl/$(DESIGN).v
	@diff rtl/$(DESIGN).v $(GATE_RULES_BAD)/rtl/$(DESIGN).v | grep -q "^> *\.enable *(1'b1)" \
	    || { echo "u_datapath_gate has no enable connection to tie"; false; }
	@if $(call gate_rules_sim,$(GATE_RULES_BAD)/rtl/*.v,workload,$(GATE_RULES_BAD)/workload.log) > /dev/null; then \
	    echo "the gate rules passed a data path gate that is always on"; false; \
	elif grep -m3 'ERROR .*data path clock gate on for edge' $(GATE_RULES_BAD)/workload.log; then \
	    echo "the gate rules refused the data path gate that is always on, as they should"; \
	else \
	    tail -5 $(GATE_RULES_BAD)/workload.log; echo "the workload run failed, but not on the gate rules"; false; \
	fi
