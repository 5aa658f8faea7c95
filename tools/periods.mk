# ============================================================================
# periods.mk  Testbench runs at several clk_core periods
# ============================================================================

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each testbench runs every test of its design file at every period, with
# clk_apb at 20 ns. A run that fails or times out keeps its log, and
# scripts/period_table.py judges all logs at the end. 7.4 ns puts rising edges
# of clk_apb on rising edges of clk_core, and 5.48 ns falling edges of clk_apb.
PERIODS        := 8.0 6.666 6.667 5.0 7.3 10.0 7.4 5.48
CI_PERIOD      := 6.666
PERIOD_OUT     := $(BUILD)/periods
PERIOD_TIMEOUT := 600
PERIOD_BENCHES := release_1.0 release_1.1

PERIOD_TESTS_release_1.0   := $(BENCH_TESTS)
PERIOD_TESTS_release_1.1   := $(ARMING_BENCH_TESTS)
PERIOD_SOURCES_release_1.0  = tb/tb_$(DESIGN).sv $(RTL_FILES)
PERIOD_SOURCES_release_1.1  = $(ARMING_BENCH) $(ARMING_RTL)
PERIOD_DESIGN_release_1.0  := design.json
PERIOD_DESIGN_release_1.1  := eco/arming/design.json

# $(call period_logs,BENCH,PERIODS)
period_logs = $(foreach test,$(PERIOD_TESTS_$(1)),$(foreach period,$(2),$(PERIOD_OUT)/$(1)/$(test)_$(period).log))

# $(call period_sim,SOURCES,TEST,PERIOD,LOG)
period_sim = timeout $(PERIOD_TIMEOUT) $(SIMULATOR) sim +define+FUNCTIONAL --top tb_puppis_trig --seed 1 \
             --threads 1 --build-threads 1 $(1) tb/cells/*.v $(SRAM_MODELS) +test=$(2) +seed=1 +period_ns=$(3) > $(4) 2>&1 || true

# The log name holds the test and the period, split at the last underscore.
period_of = $(lastword $(subst _, ,$(1)))
test_of   = $(patsubst %_$(call period_of,$(1)),%,$(1))

$(PERIOD_OUT)/release_1.0/%.log: tb/tb_$(DESIGN).sv $(RTL_FILES)
	@mkdir -p $(@D)
	$(call period_sim,$(PERIOD_SOURCES_release_1.0),$(call test_of,$*),$(call period_of,$*),$@)

$(PERIOD_OUT)/release_1.1/%.log: $(ARMING_SRC)/applied
	@mkdir -p $(@D)
	$(call period_sim,$(PERIOD_SOURCES_release_1.1),$(call test_of,$*),$(call period_of,$*),$@)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# $(call period_table,BENCHES,PERIODS,COMMAND,TABLE,LOG FOLDER)
period_table = $(PYTHON) scripts/period_table.py --logs $(5) --periods $(2) \
               $(foreach bench,$(1),--bench $(bench)=$(PERIOD_DESIGN_$(bench))) \
               --command '$(3)' --out $(4)

.PHONY: periods periods-ci periods-bad

periods: $(foreach bench,$(PERIOD_BENCHES),$(call period_logs,$(bench),$(PERIODS)))
	$(call period_table,$(PERIOD_BENCHES),$(PERIODS),make periods,runs/period_table.rst,$(PERIOD_OUT))

# Continuous integration runs the twelve tests of release 1.1 at 6.666 ns.
periods-ci: $(call period_logs,release_1.1,$(CI_PERIOD))
	$(call period_table,release_1.1,$(CI_PERIOD),make periods-ci,$(PERIOD_OUT)/ci_table.rst,$(PERIOD_OUT))

# The bad case marks the first aim of the arming run as missed in a copy of its
# log and leaves out the log of the drain run, and the table has to refuse both.
PERIOD_BAD := $(PERIOD_OUT)/bad

periods-bad: $(call period_logs,release_1.1,$(CI_PERIOD))
	@rm -rf $(PERIOD_BAD)
	@mkdir -p $(PERIOD_BAD)/release_1.1
	cp $(filter-out %/drain_$(CI_PERIOD).log,$^) $(PERIOD_BAD)/release_1.1/
	sed -i '0,/^AIM \(.*\) hit$$/s//AIM \1 missed/' $(PERIOD_BAD)/release_1.1/arming_$(CI_PERIOD).log
	@grep -q '^AIM .* missed$$' $(PERIOD_BAD)/release_1.1/arming_$(CI_PERIOD).log \
	    || { echo "the arming log holds no aim to mark"; false; }
	@if $(call period_table,release_1.1,$(CI_PERIOD),make periods-bad,$(PERIOD_BAD)/table.rst,$(PERIOD_BAD)) \
	        > $(PERIOD_BAD)/table.log 2>&1; then \
	    cat $(PERIOD_BAD)/table.log; echo "the period table passed a missed aim and a missing log"; false; \
	elif grep -q 'missed' $(PERIOD_BAD)/table.log && grep -q 'no log' $(PERIOD_BAD)/table.log; then \
	    cat $(PERIOD_BAD)/table.log; echo "the period table refused the missed aim and the missing log, as it should"; \
	else \
	    cat $(PERIOD_BAD)/table.log; echo "the period table failed, but not on both faults"; false; \
	fi
