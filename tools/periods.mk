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
# The eleven from 5.1 ns on made runs fail at commit 27336bb.
PERIODS        := 8.0 6.666 6.667 5.0 7.3 10.0 7.4 5.48 5.1 5.333 5.5 6.3 6.5 6.6 6.7 7.5 8.7 9.3 9.75
CI_PERIOD      := 6.666
PERIOD_OUT     := $(BUILD)/periods
PERIOD_TIMEOUT := 600
PERIOD_BENCHES := release_1.0 release_1.1

# The 150 MHz grade runs release 1.1's testbench at its own period and at 8 ns.
GRADE_PERIODS  := 8.0 6.666

# The sweep runs 5 to 10 ns in steps of 0.05 ns and a few periods off that
# grid, at two seeds. Grid periods are written as in PERIODS (8.0, 5.05).
SWEEP_PERIODS  := $(shell awk 'BEGIN { for (step = 0; step <= 100; step++) { \
                      period = sprintf("%.2f", 5 + step * 0.05); sub(/0$$/, "", period); printf "%s ", period } }') \
                  6.666 6.6667 6.667 5.48 5.333 5.714 7.777 9.999
SWEEP_SEEDS    := 1 2

PERIOD_TESTS_release_1.0   := $(BENCH_TESTS)
PERIOD_TESTS_release_1.1   := $(ARMING_BENCH_TESTS)
PERIOD_TESTS_release_1.2   := $(ARMING_BENCH_TESTS)
PERIOD_SOURCES_release_1.0  = tb/tb_$(DESIGN).sv $(RTL_FILES)
PERIOD_SOURCES_release_1.1  = $(ARMING_BENCH) $(ARMING_RTL)
PERIOD_SOURCES_release_1.2  = $(ARMING_BENCH) $(GRADE_RTL)
PERIOD_INPUTS_release_1.0   = tb/tb_$(DESIGN).sv $(RTL_FILES)
PERIOD_INPUTS_release_1.1   = $(ARMING_SRC)/applied
PERIOD_INPUTS_release_1.2   = $(ARMING_SRC)/applied $(GRADE_SRC)/copied
PERIOD_DESIGN_release_1.0  := design.json
PERIOD_DESIGN_release_1.1  := eco/arming/design.json
PERIOD_DESIGN_release_1.2  := grade/design.json

# $(call period_logs,BENCH,PERIODS,SEED)
period_logs = $(foreach test,$(PERIOD_TESTS_$(1)),$(foreach period,$(2), \
              $(PERIOD_OUT)/seed_$(3)/$(1)/$(test)_$(period).log))

# $(call period_sim,SOURCES,TEST,PERIOD,LOG,SEED)
period_sim = timeout $(PERIOD_TIMEOUT) $(SIMULATOR) sim +define+FUNCTIONAL --top tb_puppis_trig --seed $(5) \
             --threads 1 --build-threads 1 $(1) tb/cells/*.v $(SRAM_MODELS) +test=$(2) +seed=$(5) \
             +period_ns=$(3) > $(4) 2>&1 || true

# The log name holds the test and the period, split at the last underscore.
period_of = $(lastword $(subst _, ,$(1)))
test_of   = $(patsubst %_$(call period_of,$(1)),%,$(1))

# $(call period_rule,BENCH,SEED)
define period_rule
$(PERIOD_OUT)/seed_$(2)/$(1)/%.log: $(PERIOD_INPUTS_$(1))
	@mkdir -p $$(@D)
	$$(call period_sim,$$(PERIOD_SOURCES_$(1)),$$(call test_of,$$*),$$(call period_of,$$*),$$@,$(2))
endef

$(foreach bench,$(PERIOD_BENCHES) release_1.2,$(foreach seed,$(SWEEP_SEEDS),$(eval $(call period_rule,$(bench),$(seed)))))

# ----------------------------------------------------------------------------
# Table and sweep summary
# ----------------------------------------------------------------------------
# $(call period_table,BENCHES,PERIODS,SEEDS,COMMAND,OUTPUT,LOG FOLDER[,--summary])
period_table = $(PYTHON) scripts/period_table.py --logs $(6) --periods $(2) --seeds $(3) \
               $(foreach bench,$(1),--bench $(bench)=$(PERIOD_DESIGN_$(bench))) \
               --command '$(4)' --out $(5) $(7)

.PHONY: periods periods-sweep periods-ci periods-bad

periods: $(foreach bench,$(PERIOD_BENCHES),$(call period_logs,$(bench),$(PERIODS),1)) \
         $(call period_logs,release_1.2,$(GRADE_PERIODS),1)
	$(call period_table,$(PERIOD_BENCHES),$(PERIODS),1,make periods,runs/period_table.rst,$(PERIOD_OUT))
	$(call period_table,release_1.2,$(GRADE_PERIODS),1,make periods,runs/period_table_grade.rst,$(PERIOD_OUT))

periods-sweep: $(foreach bench,$(PERIOD_BENCHES),$(foreach seed,$(SWEEP_SEEDS), \
               $(call period_logs,$(bench),$(SWEEP_PERIODS),$(seed))))
	$(call period_table,$(PERIOD_BENCHES),$(SWEEP_PERIODS),$(SWEEP_SEEDS),make periods-sweep, \
	    runs/period_sweep.rst,$(PERIOD_OUT),--summary)

# Continuous integration runs the twelve tests of release 1.1 at 6.666 ns.
periods-ci: $(call period_logs,release_1.1,$(CI_PERIOD),1)
	$(call period_table,release_1.1,$(CI_PERIOD),1,make periods-ci,$(PERIOD_OUT)/ci_table.rst,$(PERIOD_OUT))

# The bad case marks the first aim of the arming run as missed in a copy of its
# log, drops the last aim of the arming_wrap run together with its count, and
# leaves out the log of the drain run. Both the table and the sweep summary
# have to refuse all three.
PERIOD_BAD     := $(PERIOD_OUT)/bad
PERIOD_BAD_LOG  = $(PERIOD_BAD)/seed_1/release_1.1/$(1)_$(CI_PERIOD).log

periods-bad: $(call period_logs,release_1.1,$(CI_PERIOD),1)
	@rm -rf $(PERIOD_BAD)
	@mkdir -p $(PERIOD_BAD)/seed_1/release_1.1
	cp $(filter-out %/drain_$(CI_PERIOD).log,$^) $(PERIOD_BAD)/seed_1/release_1.1/
	sed -i '0,/^AIM \(.*\) hit$$/s//AIM \1 missed/' $(call PERIOD_BAD_LOG,arming)
	awk 'NR == FNR { if (/^AIM .* hit$$/) last = FNR; next } FNR == last { next } \
	     /^AIMS [0-9]+ of [0-9]+ hit$$/ { $$2 = $$2 - 1; $$4 = $$4 - 1 } { print }' \
	    $(call PERIOD_BAD_LOG,arming_wrap) $(call PERIOD_BAD_LOG,arming_wrap) > $(PERIOD_BAD)/arming_wrap.log
	mv $(PERIOD_BAD)/arming_wrap.log $(call PERIOD_BAD_LOG,arming_wrap)
	@grep -q '^AIM .* missed$$' $(call PERIOD_BAD_LOG,arming) \
	    || { echo "the arming log holds no aim to mark"; false; }
	@grep -q '^AIMS 11 of 11 hit$$' $(call PERIOD_BAD_LOG,arming_wrap) \
	    || { echo "the arming_wrap log holds no aim to drop"; false; }
	@for mode in table summary; do \
	    if $(call period_table,release_1.1,$(CI_PERIOD),1,make periods-bad,$(PERIOD_BAD)/$$mode.rst,$(PERIOD_BAD), \
	            $$([ $$mode = summary ] && echo --summary)) > $(PERIOD_BAD)/$$mode.log 2>&1; then \
	        cat $(PERIOD_BAD)/$$mode.log; echo "the period $$mode passed all three faults"; exit 1; \
	    elif grep -q 'missed' $(PERIOD_BAD)/$$mode.log && grep -q 'no log' $(PERIOD_BAD)/$$mode.log \
	            && grep -q 'aims planned' $(PERIOD_BAD)/$$mode.log; then \
	        cat $(PERIOD_BAD)/$$mode.log; echo "the period $$mode refused all three faults, as it should"; \
	    else \
	        cat $(PERIOD_BAD)/$$mode.log; echo "the period $$mode failed, but not on all three faults"; exit 1; \
	    fi; \
	done
