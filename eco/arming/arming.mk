# ============================================================================
# arming.mk  Release 1.1 revisions with pre-trigger arming
# ============================================================================

ARMING_DESIGN     := $(DESIGN)_arming
ECO_ARMING_DESIGN := $(DESIGN)_eco_arming
ARMING_OUT        := $(BUILD)/$(ARMING_DESIGN)
ECO_ARMING_OUT    := $(BUILD)/$(ECO_ARMING_DESIGN)
ARMING_STAMPS     := $(ARMING_OUT)/stamps
ARMING_LOGS       := $(ARMING_OUT)/logs

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release 1.0 RTL and testbench stay as they are. The change is kept as
# patches, applied to copies under the build folder.
ARMING_SRC      := $(ARMING_OUT)/src
ARMING_PATCHES  := $(sort $(wildcard eco/arming/*.patch))
ARMING_RTL      := $(addprefix $(ARMING_SRC)/,$(RTL_FILES))
ARMING_BENCH    := $(ARMING_SRC)/tb/tb_$(DESIGN).sv

.PHONY: arming-src arming-synth

$(ARMING_STAMPS)/src: FORCE
	$(call stamp,$(RTL_FILES) tb/tb_$(DESIGN).sv $(ARMING_PATCHES),)

$(ARMING_SRC)/applied: $(ARMING_STAMPS)/src
	rm -rf $(ARMING_SRC)
	mkdir -p $(ARMING_SRC)/rtl $(ARMING_SRC)/tb
	cp $(RTL_FILES) $(ARMING_SRC)/rtl/
	cp tb/tb_$(DESIGN).sv $(ARMING_SRC)/tb/
	for patch in $(ARMING_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(ARMING_SRC) < $$patch || exit 1; \
	done
	touch $@

$(ARMING_RTL) $(ARMING_BENCH): $(ARMING_SRC)/applied ;

arming-src: $(ARMING_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The reference netlist of the change: the ECO netlists of both revisions
# must prove equivalent to it.
$(ARMING_STAMPS)/synth: $(ARMING_SRC)/applied FORCE
	$(call stamp,$(ARMING_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS),$(SYNTH_VERSION) $(SYNTH_FLAGS))

$(ARMING_OUT)/1_synth.v: $(ARMING_STAMPS)/synth
	@mkdir -p $(ARMING_OUT)/synth $(ARMING_LOGS)
	RTL_FILES="$(ARMING_RTL)" SYNTH_DIR=$(abspath $(ARMING_OUT))/synth SYNTH_NETLIST=$(abspath $@) \
	    $(call synth_run,$(ARMING_LOGS)/1_synth.log)

arming-synth: $(ARMING_OUT)/1_synth.v
