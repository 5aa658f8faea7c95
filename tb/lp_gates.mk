# ============================================================================
# lp_gates.mk  Low-power clock gate rules through the testbench wrapper
# ============================================================================

# The test list and the version's sources (LP_RTL, written by
# $(LP_SRC)/copied) come from the files before it, so this file is included
# last.
ifndef LP_RTL
$(error tb/lp_gates.mk is included before lp/lp.mk)
endif

.PHONY: lp-gates lp-settings-copies lp-gates-copy-bad lp-gates-read-bad lp-gates-late-bad lp-gates-regs-bad \
        lp-gates-rdata-bad lp-gates-regs-late-bad lp-gates-mutant-11-bad lp-gates-ci

LP_GATES_OUT := $(LP_OUT)/lp_gates

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call lp_gates_sim,RTL FILES,TEST,LOG)
lp_gates_sim = $(call check_sim,tb_lp_gates,tb/tb_lp_gates.sv $(ARMING_BENCH) $(1) tb/cells/*.v, \
               +test=$(2) +seed=1 +period_ns=8,$(3),LP GATES PASS)

# $(call lp_settings_sim,RTL FILES,TEST,LOG)
lp_settings_sim = $(call check_sim,tb_lp_copies,tb/tb_lp_copies.sv $(ARMING_BENCH) $(1) tb/cells/*.v, \
                  +test=$(2) +seed=1 +period_ns=8,$(3),LP COPIES PASS)

LP_GATES_RUNS    := $(addprefix lp-gates-,$(ARMING_BENCH_TESTS))
LP_SETTINGS_RUNS := $(addprefix lp-settings-copies-,$(ARMING_BENCH_TESTS))

lp-gates: $(LP_GATES_RUNS)

$(LP_GATES_RUNS): lp-gates-%: $(LP_SRC)/copied $(ARMING_BENCH)
	@mkdir -p $(LP_GATES_OUT)
	$(call lp_gates_sim,$(LP_RTL),$*,$(LP_GATES_OUT)/$*.log)
	@grep -qx 'BENCH PASS' $(LP_GATES_OUT)/$*.log || { echo "test $* did not end on BENCH PASS"; false; }
	@grep '^lp gates:' $(LP_GATES_OUT)/$*.log

lp-settings-copies: $(LP_SETTINGS_RUNS)

$(LP_SETTINGS_RUNS): lp-settings-copies-%: $(LP_SRC)/copied $(ARMING_BENCH)
	@mkdir -p $(LP_GATES_OUT)/copies
	$(call lp_settings_sim,$(LP_RTL),$*,$(LP_GATES_OUT)/copies/$*.log)
	@grep -qx 'BENCH PASS' $(LP_GATES_OUT)/copies/$*.log || { echo "test $* did not end on BENCH PASS"; false; }
	@grep '^lp copies: test' $(LP_GATES_OUT)/copies/$*.log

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

# $(call lp_bench_fails,FOLDER,TEST,WHAT): the testbench alone on the copy,
# which must end on BENCH FAIL
define lp_bench_fails
	@if $(call bench_sim,$(ARMING_BENCH) $(addprefix $(1)/,$(notdir $(LP_RTL))),$(2),8,$(1)/bench_$(2).log); then \
	    tail -1 $(1)/bench_$(2).log; echo "the testbench alone passed test $(2) with $(3)"; false; \
	elif grep -qx 'BENCH FAIL' $(1)/bench_$(2).log; then \
	    grep -m3 ' ERROR ' $(1)/bench_$(2).log; \
	    echo "the testbench alone failed test $(2) with $(3), which the ports show"; \
	else \
	    tail -5 $(1)/bench_$(2).log; echo "test $(2) did not end with $(3)"; false; \
	fi
endef

# $(call lp_bench_shown,FOLDER,TEST,WHAT): the testbench alone on the copy,
# whose verdict is printed and not judged
define lp_bench_shown
	@$(call bench_sim,$(ARMING_BENCH) $(addprefix $(1)/,$(notdir $(LP_RTL))),$(2),8,$(1)/bench_$(2).log); \
	if tail -1 $(1)/bench_$(2).log | grep -qx 'BENCH PASS'; then \
	    echo "the testbench alone passed test $(2) with $(3)"; \
	elif grep -qx 'BENCH FAIL' $(1)/bench_$(2).log; then \
	    grep -m3 ' ERROR ' $(1)/bench_$(2).log; \
	    echo "the testbench alone failed test $(2) with $(3)"; \
	else \
	    tail -5 $(1)/bench_$(2).log; echo "test $(2) did not end with $(3)"; false; \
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

# $(call lp_gate_tied,GATE,FILE,FOLDER,REFUSAL,WHAT,BENCH): the workload run
# on a copy with the enable of GATE in FILE tied to 1, which the testbench
# alone must pass or fail as BENCH says (passes, fails) and the gate rules
# must refuse with REFUSAL
define lp_gate_tied
	$(call lp_bad_copy,$(3))
	awk '/$(1) \(/ { inside = 1 } \
	     inside && /\.enable / { sub(/\([^)]*\)/, "(1'\''b1)"); inside = 0 } { print }' \
	    $(LP_SRC)/rtl/$(2) > $(3)/$(2)
	$(call lp_bad_check,$(3),$(2),1,1,enable of $(1))
	@grep -qx "> *\.enable *(1'b1)," $(3)/mutant.diff || { echo "$(1) is not tied to 1"; false; }
	$(call lp_bench_$(6),$(3),workload,$(5))
	$(call lp_rules_refuse,$(3),workload,$(4),$(5))
endef

# Copy gates open at every data path edge: the enable of u_copy_gate, the
# same instance in every group of every lane pair, tied to 1 in pt_settings.v
LP_COPY_BAD     := $(LP_GATES_OUT)/bad/copy_always_on
LP_COPY_REFUSAL := ERROR lp gates: g_pair\[[0-3]\]\.g_group\[[0-9]*\]\.u_copy_gate enable asserted at edge [0-9]*, which is not the first edge

lp-gates-copy-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_gate_tied,u_copy_gate,pt_settings.v,$(LP_COPY_BAD),$(LP_COPY_REFUSAL),the copy gates always on,passes)

# Read gate open at every ring clock edge: its enable tied to 1 in pt_ring.v
LP_READ_BAD     := $(LP_GATES_OUT)/bad/read_always_on
LP_READ_REFUSAL := ERROR lp gates: u_read_gate enable asserted at edge [0-9]* with no capture read outstanding

lp-gates-read-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_gate_tied,u_read_gate,pt_ring.v,$(LP_READ_BAD),$(LP_READ_REFUSAL),the read gate always on,passes)

# Copies clocked one data path edge late: every settings gate takes a
# register of the start pulse in pt_settings.v. The datapath test runs the
# cases k6, k10 and k6_again on set 37. The testbench's own verdict is shown
# and not judged, because each case stream reaches the ports long after the
# start edge. The gate rules and the copy comparison must refuse the copy,
# the latter at case k10.
LP_LATE_BAD      := $(LP_GATES_OUT)/bad/copy_late
LP_LATE_REFUSAL  := ERROR lp gates: .* enable not asserted at edge [0-9]*, the first edge of a data path clock run
LP_LATE_REGISTER := reg start_late; always @(posedge clk or negedge rst_n) \
                    if (!rst_n) start_late <= 1'b0; else start_late <= start;

lp-gates-late-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_bad_copy,$(LP_LATE_BAD))
	awk '/^ *genvar pair;/ { print "    $(subst ','\'',$(LP_LATE_REGISTER))"; print "" } \
	     { sub(/\.enable      \(start\),/, ".enable      (start_late),"); print }' \
	    $(LP_SRC)/rtl/pt_settings.v > $(LP_LATE_BAD)/pt_settings.v
	$(call lp_bad_check,$(LP_LATE_BAD),pt_settings.v,5,7,enable of the settings gates)
	$(call lp_bench_shown,$(LP_LATE_BAD),datapath,the copies clocked one edge late)
	$(call lp_rules_refuse,$(LP_LATE_BAD),datapath,$(LP_LATE_REFUSAL),the copies clocked one edge late)
	@if $(call lp_settings_sim,$(addprefix $(LP_LATE_BAD)/,$(notdir $(LP_RTL))),datapath,$(LP_LATE_BAD)/lp_copies.log) \
	        > /dev/null; then \
	    echo "the copy comparison passed the copies clocked one edge late"; false; \
	elif grep 'ERROR lp copies: case k10,' $(LP_LATE_BAD)/lp_copies.log; then \
	    grep '^lp copies: case k\(6\|10\|6_again\),' $(LP_LATE_BAD)/lp_copies.log; \
	    grep '^lp copies: test' $(LP_LATE_BAD)/lp_copies.log; \
	    echo "the copy comparison refused the copies clocked one edge late at case k10, as it should"; \
	else \
	    tail -5 $(LP_LATE_BAD)/lp_copies.log; echo "the copy comparison did not refuse case k10"; false; \
	fi

# Hold limit clocked at every core edge: the enable of u_hold_gate tied to 1
# in pt_core_regs.v. The register then takes the write data of whatever
# access came last, reads included, so the testbench alone must fail.
LP_REGS_BAD     := $(LP_GATES_OUT)/bad/hold_always_on
LP_REGS_REFUSAL := ERROR lp gates: u_core_regs\.u_hold_gate enable asserted at edge [0-9]* outside every write to HOLD_LIMIT

lp-gates-regs-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_gate_tied,u_hold_gate,pt_core_regs.v,$(LP_REGS_BAD),$(LP_REGS_REFUSAL),the hold limit gate always on,fails)

# Read data clocked at every core edge: the enable of u_rdata_gate tied to 1
# in pt_core_regs.v. The register then takes the next edge's zeros before
# the bridge samples it, so the testbench alone must fail.
LP_RDATA_BAD     := $(LP_GATES_OUT)/bad/rdata_always_on
LP_RDATA_REFUSAL := ERROR lp gates: u_core_regs\.u_rdata_gate enable asserted at edge [0-9]* outside every APB access

lp-gates-rdata-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_gate_tied,u_rdata_gate,pt_core_regs.v,$(LP_RDATA_BAD),$(LP_RDATA_REFUSAL),the read data gate always on,fails)

# Hold limit clocked one core edge late: u_hold_gate in pt_core_regs.v takes
# a register of its write strobe. The write data stay on the bus until the
# next request, so the register still takes the written value, and the
# testbench's own verdict is shown and not judged. Rule d must refuse the
# copy at the edge alone, with no error from another rule.
LP_REGS_LATE_BAD      := $(LP_GATES_OUT)/bad/hold_late
LP_REGS_LATE_REFUSAL  := ERROR lp gates: u_core_regs\.u_hold_gate enable asserted at edge [0-9]* of the write of 0010 .*, expected at edge [0-9]*
LP_REGS_LATE_REGISTER := reg hold_late; always @(posedge clk or negedge rst_n) \
                         if (!rst_n) hold_late <= 1'b0; else hold_late <= hold_write;
LP_REGS_LATE_OTHERS   := 0 settings gate errors, 0 read gate errors, 0 test enable errors, 0 unknown, .*, \
                         0 rdata gate errors, [0-9]* register gate errors, 0 model errors

lp-gates-regs-late-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_bad_copy,$(LP_REGS_LATE_BAD))
	awk '{ sub(/\.enable      \(hold_write\),/, ".enable      (hold_late),"); print } \
	     /^ *assign mode_write / { print ""; print "    $(subst ','\'',$(LP_REGS_LATE_REGISTER))" }' \
	    $(LP_SRC)/rtl/pt_core_regs.v > $(LP_REGS_LATE_BAD)/pt_core_regs.v
	$(call lp_bad_check,$(LP_REGS_LATE_BAD),pt_core_regs.v,1,3,enable of u_hold_gate)
	@grep -qx '> *\.enable *(hold_late),' $(LP_REGS_LATE_BAD)/mutant.diff || { echo "u_hold_gate does not take hold_late"; false; }
	$(call lp_bench_shown,$(LP_REGS_LATE_BAD),workload,the hold limit gate one edge late)
	$(call lp_rules_refuse,$(LP_REGS_LATE_BAD),workload,$(LP_REGS_LATE_REFUSAL),the hold limit gate one edge late)
	@grep -q '^lp gates: .*$(LP_REGS_LATE_OTHERS)$$' $(LP_REGS_LATE_BAD)/lp_gates_workload.log \
	    || { echo "the gate rules refused the hold limit gate one edge late on another rule as well"; false; }

# Survivor 11 of the version's mutation check, start inverted at the enable
# of the copy gate of group 2 in lane pair 0. That gate then opens at every
# data path edge but the start edge, so its copies take the new set one
# edge late, which the testbench alone passes, and rule a must refuse it.
LP_MUTANT11_BAD     := $(LP_GATES_OUT)/bad/mutant_11
LP_MUTANT11_REFUSAL := ERROR lp gates: g_pair\[0\]\.g_group\[2\]\.u_copy_gate enable

lp-gates-mutant-11-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call lp_bad_copy,$(LP_MUTANT11_BAD))
	awk '/u_copy_gate \(/ { inside = 1 } \
	     inside && /\.enable / { sub(/\(start\)/, "(pair == 0 \\&\\& group == 2 ? ~start : start)"); inside = 0 } { print }' \
	    $(LP_SRC)/rtl/pt_settings.v > $(LP_MUTANT11_BAD)/pt_settings.v
	$(call lp_bad_check,$(LP_MUTANT11_BAD),pt_settings.v,1,1,enable of u_copy_gate)
	$(call lp_bench_passes,$(LP_MUTANT11_BAD),workload,the start inverted at one copy gate)
	$(call lp_rules_refuse,$(LP_MUTANT11_BAD),workload,$(LP_MUTANT11_REFUSAL),the start inverted at one copy gate)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
lp-gates-ci: lp-gates lp-settings-copies lp-gates-copy-bad lp-gates-read-bad lp-gates-late-bad lp-gates-regs-bad \
             lp-gates-rdata-bad lp-gates-regs-late-bad lp-gates-mutant-11-bad
