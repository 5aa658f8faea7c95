# ============================================================================
# lp_gates.mk  Low-power clock gate rules through the testbench wrapper
# ============================================================================

# The test list and release 1.1's sources come from the files before it, so
# this file is included last.
ifndef ARMING_BENCH_TESTS
$(error tb/lp_gates.mk is included before eco/arming/arming.mk)
endif

.PHONY: lp-gates lp-gates-copy-bad lp-gates-read-bad lp-gates-ci

LP_GATES_OUT := $(BUILD)/$(DESIGN)_lp/lp_gates

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.1's patched copy with the version's units laid over it. lp/lp.mk
# defines the same names and takes over where it is included first.
ifndef LP_RTL
LP_SRC   := $(BUILD)/$(DESIGN)_lp/src
LP_UNITS := $(sort $(wildcard lp/rtl/*.v))
LP_RTL   := $(addprefix $(LP_SRC)/rtl/,$(notdir $(ARMING_RTL)))

$(LP_SRC)/copied: $(ARMING_SRC)/applied $(LP_UNITS)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/rtl
	cp $(ARMING_RTL) $(LP_SRC)/rtl/
	cp $(LP_UNITS) $(LP_SRC)/rtl/
	touch $@

$(LP_RTL): $(LP_SRC)/copied ;
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call lp_gates_sim,RTL FILES,TEST,LOG)
lp_gates_sim = $(call check_sim,tb_lp_gates,tb/tb_lp_gates.sv $(ARMING_BENCH) $(1) tb/cells/*.v, \
               +test=$(2) +seed=1 +period_ns=8,$(3),LP GATES PASS)

LP_GATES_RUNS := $(addprefix lp-gates-,$(ARMING_BENCH_TESTS))

lp-gates: $(LP_GATES_RUNS)

$(LP_GATES_RUNS): lp-gates-%: $(LP_SRC)/copied $(ARMING_BENCH)
	@mkdir -p $(LP_GATES_OUT)
	$(call lp_gates_sim,$(LP_RTL),$*,$(LP_GATES_OUT)/$*.log)
	@grep -qx 'BENCH PASS' $(LP_GATES_OUT)/$*.log || { echo "test $* did not end on BENCH PASS"; false; }
	@grep '^lp gates:' $(LP_GATES_OUT)/$*.log

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# $(call lp_bad_copy,FOLDER): a fresh copy of the version's sources
define lp_bad_copy
	@rm -rf $(1) && mkdir -p $(1)
	cp $(LP_RTL) $(1)/
endef

# $(call lp_bad_check,FOLDER,FILE,REMOVED,ADDED,WHAT): the copy of FILE must
# differ from the version's in exactly REMOVED and ADDED lines
define lp_bad_check
	@diff $(LP_SRC)/rtl/$(2) $(1)/$(2) > $(1)/mutant.diff; \
	test $$(grep -c '^<' $(1)/mutant.diff) -eq $(3) && test $$(grep -c '^>' $(1)/mutant.diff) -eq $(4) \
	    || { cat $(1)/mutant.diff; echo "$(2) holds no $(5) to change"; false; }
endef

# $(call lp_bench_passes,FOLDER,TEST,WHAT): the testbench alone on the copy
define lp_bench_passes
	@if $(call bench_sim,$(ARMING_BENCH) $(addprefix $(1)/,$(notdir $(LP_RTL))),$(2),8,$(1)/bench_$(2).log); then \
	    tail -1 $(1)/bench_$(2).log; \
	    echo "the testbench alone passed test $(2) with $(3), since the ports cannot show it"; \
	else \
	    tail -5 $(1)/bench_$(2).log; echo "the testbench alone failed test $(2) with $(3)"; false; \
	fi
endef

# $(call lp_rules_refuse,FOLDER,TEST,MESSAGE,WHAT): the wrapper on the copy
# must fail on the rule whose message matches MESSAGE
define lp_rules_refuse
	@if $(call lp_gates_sim,$(addprefix $(1)/,$(notdir $(LP_RTL))),$(2),$(1)/lp_gates_$(2).log) > /dev/null; then \
	    grep '^lp gates:' $(1)/lp_gates_$(2).log; echo "the gate rules passed $(4)"; false; \
	elif grep -m3 '$(3)' $(1)/lp_gates_$(2).log; then \
	    grep '^lp gates:' $(1)/lp_gates_$(2).log; \
	    echo "the gate rules refused $(4), as they should"; \
	else \
	    tail -5 $(1)/lp_gates_$(2).log; echo "test $(2) failed with $(4), but not on the gate rule"; false; \
	fi
endef

# Copy gates open at every data path edge: the enable of u_copy_gate, the
# same instance in all four lane pairs, tied to 1 in pt_settings.v
LP_COPY_BAD     := $(LP_GATES_OUT)/bad/copy_always_on
LP_COPY_REFUSAL := ERROR lp gates: g_pair\[[0-3]\]\.u_copy_gate enable asserted at edge [0-9]*, which is not the first edge

lp-gates-copy-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_bad_copy,$(LP_COPY_BAD))
	awk '/u_copy_gate \(/ { inside = 1 } \
	     inside && /\.enable / { sub(/\([^)]*\)/, "(1'\''b1)"); inside = 0 } { print }' \
	    $(LP_SRC)/rtl/pt_settings.v > $(LP_COPY_BAD)/pt_settings.v
	$(call lp_bad_check,$(LP_COPY_BAD),pt_settings.v,1,1,enable of u_copy_gate)
	@grep -qx "> *\.enable *(1'b1)," $(LP_COPY_BAD)/mutant.diff || { echo "u_copy_gate is not tied to 1"; false; }
	$(call lp_bench_passes,$(LP_COPY_BAD),workload,the copy gates always on)
	$(call lp_rules_refuse,$(LP_COPY_BAD),workload,$(LP_COPY_REFUSAL),the copy gates always on)

# Read gate open at every ring clock edge: its enable tied to 1 in pt_ring.v
LP_READ_BAD     := $(LP_GATES_OUT)/bad/read_always_on
LP_READ_REFUSAL := ERROR lp gates: u_read_gate enable asserted at edge [0-9]* with no capture read outstanding

lp-gates-read-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_bad_copy,$(LP_READ_BAD))
	awk '/u_read_gate \(/ { inside = 1 } \
	     inside && /\.enable / { sub(/\([^)]*\)/, "(1'\''b1)"); inside = 0 } { print }' \
	    $(LP_SRC)/rtl/pt_ring.v > $(LP_READ_BAD)/pt_ring.v
	$(call lp_bad_check,$(LP_READ_BAD),pt_ring.v,1,1,enable of u_read_gate)
	@grep -qx "> *\.enable *(1'b1)," $(LP_READ_BAD)/mutant.diff || { echo "u_read_gate is not tied to 1"; false; }
	$(call lp_bench_passes,$(LP_READ_BAD),workload,the read gate always on)
	$(call lp_rules_refuse,$(LP_READ_BAD),workload,$(LP_READ_REFUSAL),the read gate always on)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
lp-gates-ci: lp-gates lp-gates-copy-bad lp-gates-read-bad
