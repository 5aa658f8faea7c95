# ============================================================================
# core_reset.mk  Core reset races and SRAM input timing
# ============================================================================

# The sources of every configuration and RING_LANE_SRAMS come from the files
# before it, so this file is included last.
ifndef LP_RTL
$(error tb/core_reset.mk is included before lp/lp.mk)
endif

.PHONY: core-reset arming-core-reset grade-core-reset compact-core-reset lp-core-reset core-reset-ci

CORE_RESET_TESTS := start settings sram reset_capture

# $(call core_reset_sim,RTL FILES,OPTIONS,TEST,PERIOD,LOG)
core_reset_sim = $(call check_sim,tb_core_reset,tb/tb_core_reset.sv $(1) tb/cells/*.v, \
                 +define+SRAM_INPUTS $(2) +test=$(3) +seed=1 +period_ns=$(4),$(5),BENCH PASS)

# $(call core_reset_run,RTL FILES,OPTIONS,PERIOD,FOLDER): the recipe of one
# run, test $*
define core_reset_run
	@mkdir -p $(4)
	$(call core_reset_sim,$(1),$(2),$*,$(3),$(4)/$*.log)
	@grep -h ' placements: \|^sram inputs:\|^reset_capture:' $(4)/$*.log
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
CORE_RESET_RUNS         := $(addprefix core-reset-,$(CORE_RESET_TESTS))
ARMING_CORE_RESET_RUNS  := $(addprefix arming-core-reset-,$(CORE_RESET_TESTS))
GRADE_CORE_RESET_RUNS   := $(addprefix grade-core-reset-,$(CORE_RESET_TESTS))
COMPACT_CORE_RESET_RUNS := $(addprefix compact-core-reset-,$(CORE_RESET_TESTS))
LP_CORE_RESET_RUNS      := $(addprefix lp-core-reset-,$(CORE_RESET_TESTS))

.PHONY: $(CORE_RESET_RUNS) $(ARMING_CORE_RESET_RUNS) $(GRADE_CORE_RESET_RUNS) $(COMPACT_CORE_RESET_RUNS) \
        $(LP_CORE_RESET_RUNS)

core-reset: $(CORE_RESET_RUNS)

$(CORE_RESET_RUNS): core-reset-%:
	$(call core_reset_run,$(RTL_FILES),$(RING_LANE_SRAMS),8,$(OUT)/core_reset)

arming-core-reset: $(ARMING_CORE_RESET_RUNS)

$(ARMING_CORE_RESET_RUNS): arming-core-reset-%: $(ARMING_SRC)/applied
	$(call core_reset_run,$(ARMING_RTL),$(RING_LANE_SRAMS),8,$(ARMING_OUT)/core_reset)

grade-core-reset: $(GRADE_CORE_RESET_RUNS)

$(GRADE_CORE_RESET_RUNS): grade-core-reset-%: $(GRADE_SRC)/copied
	$(call core_reset_run,$(GRADE_RTL),$(RING_LANE_SRAMS),6.666,$(GRADE_OUT)/core_reset)

# The derivative's ring is two SRAMs, so it runs without RING_LANE_SRAMS.
compact-core-reset: $(COMPACT_CORE_RESET_RUNS)

$(COMPACT_CORE_RESET_RUNS): compact-core-reset-%: $(COMPACT_SRC)/copied
	$(call core_reset_run,$(COMPACT_RTL),,8,$(COMPACT_OUT)/core_reset)

lp-core-reset: $(LP_CORE_RESET_RUNS)

$(LP_CORE_RESET_RUNS): lp-core-reset-%: $(LP_SRC)/copied
	$(call core_reset_run,$(LP_RTL),$(RING_LANE_SRAMS),8,$(LP_OUT)/core_reset)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
core-reset-ci: core-reset arming-core-reset grade-core-reset compact-core-reset lp-core-reset

ci: core-reset-ci

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# $(call core_reset_bad,NAME,FILE,SED SCRIPT,TEST,WHAT): a copy of the base
# RTL with FILE changed by the sed script, on which test TEST has to fail
# with its own error
define core_reset_bad
	@rm -rf $(OUT)/bad/$(1) && mkdir -p $(OUT)/bad/$(1)
	cp $(RTL_FILES) $(OUT)/bad/$(1)/
	sed -i '$(3)' $(OUT)/bad/$(1)/$(2)
	@cmp -s $(2) $(OUT)/bad/$(1)/$(2) && { echo "rtl/$(2) holds nothing that the bad case changes"; false; } || true
	@if $(call core_reset_sim,$(addprefix $(OUT)/bad/$(1)/,$(notdir $(RTL_FILES))),$(RING_LANE_SRAMS),$(4),8,$(OUT)/bad/$(1)/$(4).log) \
	        > /dev/null; then \
	    echo "the core reset testbench passed $(5)"; false; \
	elif grep -q '$(6)' $(OUT)/bad/$(1)/$(4).log; then \
	    grep -h ' placements: \|^sram inputs:' $(OUT)/bad/$(1)/$(4).log; \
	    echo "the core reset testbench refused $(5), as it should"; \
	else \
	    tail -5 $(OUT)/bad/$(1)/$(4).log; echo "the run failed, but not on $(5)"; false; \
	fi
endef

.PHONY: core-reset-early-arm-bad core-reset-sram-reset-bad core-reset-early-release-bad

# The core port arms as soon as its synchronizers have refilled, without
# waiting for the bridge to see the reset.
core-reset-early-arm-bad:
	$(call core_reset_bad,early_arm,pt_core_port.v,s/if (flag_seen \&\& released_synced) begin/if (settle[1]) begin/,start,a core port that arms before the bridge has seen the reset,placements: .* [1-9][0-9]* failed)

# The loader's sequencer, which drives the coefficient and offset SRAM pins,
# takes the core reset at once.
core-reset-sram-reset-bad:
	$(call core_reset_bad,sram_reset,pt_loader.v,s/negedge rst_clocked_n/negedge rst_n/;s/!rst_clocked_n/!rst_n/,sram,a loader cleared between clock edges,^sram inputs: .* [1-9][0-9]* between edges)

# The core reset is released at once, ahead of the clocked reset of the
# registers that take capture requests.
core-reset-early-release-bad:
	$(call core_reset_bad,early_release,pt_reset_sync.v,s/assign released = second_stage \& clocked_stages\[1\];/assign released = rst_in_n;/,reset_capture,a core reset released ahead of the clocked reset,reset_capture placement .* responses for)

core-reset-ci: core-reset-early-arm-bad core-reset-sram-reset-bad core-reset-early-release-bad
