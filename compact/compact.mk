# ============================================================================
# compact.mk  Compact derivative, from its sources to the layout
# ============================================================================

COMPACT_DESIGN   := $(DESIGN)_compact
COMPACT_OUT      := $(BUILD)/$(COMPACT_DESIGN)
COMPACT_LOGS     := $(COMPACT_OUT)/logs
COMPACT_STAMPS   := $(COMPACT_OUT)/stamps
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_SETUP    := $(COMPACT_SETTINGS) $(SETUP)
COMPACT_CONFIG   := signoff/$(COMPACT_DESIGN).toml

# $(call compact_run,SCRIPT,LOG): a layout stage with the derivative's settings
compact_run = BUILD_DIR=$(abspath $(COMPACT_OUT)) FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS)) \
              $(call pnr_run,$(1),$(2))

.PHONY: compact-src compact-sources-check compact-sources-check-bad compact-synth

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.1's patched copy with the derivative's ring unit laid over it
COMPACT_UNITS := $(sort $(wildcard compact/rtl/*.v))
COMPACT_SRC   := $(COMPACT_OUT)/src
COMPACT_RTL   := $(addprefix $(COMPACT_SRC)/rtl/,$(notdir $(ARMING_RTL)))

$(COMPACT_STAMPS)/src: $(ARMING_SRC)/applied FORCE
	$(call stamp,$(ARMING_RTL) $(COMPACT_UNITS),)

$(COMPACT_SRC)/copied: $(COMPACT_STAMPS)/src
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)/rtl
	cp $(ARMING_RTL) $(COMPACT_SRC)/rtl/
	cp $(COMPACT_UNITS) $(COMPACT_SRC)/rtl/
	touch $@

$(COMPACT_RTL): $(COMPACT_SRC)/copied ;

compact-src: $(COMPACT_SRC)/copied

COMPACT_SOURCE_CHECK = $(PYTHON) grade/check_sources.py --owner derivative \
                       --release $(ARMING_SRC)/rtl --own compact/rtl

compact-sources-check: $(COMPACT_SRC)/copied
	$(COMPACT_SOURCE_CHECK) --copy $(COMPACT_SRC)/rtl

# The bad case changes one character of pt_loader.v, which the derivative
# does not own, in a copy of the sources, and the check has to refuse it.
compact-sources-check-bad: $(COMPACT_SRC)/copied
	@rm -rf $(COMPACT_OUT)/bad/src && mkdir -p $(COMPACT_OUT)/bad/src
	cp $(COMPACT_SRC)/rtl/*.v $(COMPACT_OUT)/bad/src/
	sed -i '0,/coef/s//coex/' $(COMPACT_OUT)/bad/src/pt_loader.v
	@if $(COMPACT_SOURCE_CHECK) --copy $(COMPACT_OUT)/bad/src > $(COMPACT_OUT)/bad/sources.log 2>&1; then \
	    cat $(COMPACT_OUT)/bad/sources.log; echo "the source check passed a changed pt_loader.v"; false; \
	elif grep -q '^pt_loader.v .*DIFFERENT' $(COMPACT_OUT)/bad/sources.log; then \
	    grep DIFFERENT $(COMPACT_OUT)/bad/sources.log; echo "the source check refused the changed pt_loader.v, as it should"; \
	else \
	    cat $(COMPACT_OUT)/bad/sources.log; echo "the source check failed, but not on pt_loader.v"; false; \
	fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(COMPACT_STAMPS)/synth: $(COMPACT_SRC)/copied FORCE
	$(call stamp,$(COMPACT_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS),$(SYNTH_VERSION) $(SYNTH_FLAGS))

$(COMPACT_OUT)/1_synth.v: $(COMPACT_STAMPS)/synth
	@mkdir -p $(COMPACT_OUT)/synth $(COMPACT_LOGS)
	RTL_FILES="$(COMPACT_RTL)" SYNTH_DIR=$(abspath $(COMPACT_OUT))/synth SYNTH_NETLIST=$(abspath $@) \
	    $(call synth_run,$(COMPACT_LOGS)/1_synth.log)

compact-synth: $(COMPACT_OUT)/1_synth.v

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
.PHONY: compact-signoff-function compact-gate-rules compact-lock

compact-signoff-function: $(COMPACT_SRC)/copied $(ARMING_BENCH)
	$(SIGNOFF) run $(COMPACT_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$(COMPACT_DESIGN).function

compact-lock:
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock --out $(BUILD)/signoff/$(COMPACT_DESIGN).lock

COMPACT_GATE_RULES := $(COMPACT_OUT)/gate_rules

compact-gate-rules: $(addprefix compact-gate-rules-,$(ARMING_BENCH_TESTS))

compact-gate-rules-%: $(COMPACT_SRC)/copied $(ARMING_BENCH)
	@mkdir -p $(COMPACT_GATE_RULES)
	$(call check_sim,tb_gate_rules,tb/tb_gate_rules.sv $(ARMING_BENCH) $(COMPACT_RTL) tb/cells/*.v, \
	    +test=$* +seed=1 +period_ns=8,$(COMPACT_GATE_RULES)/$*.log,BENCH PASS)
	@grep 'data path gate:' $(COMPACT_GATE_RULES)/$*.log
