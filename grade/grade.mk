# ============================================================================
# grade.mk  150 MHz grade, what-if of release 1.1 at 6.666 ns
# ============================================================================

GRADE_DESIGN := $(DESIGN)_150
GRADE_OUT    := $(BUILD)/$(GRADE_DESIGN)
GRADE_LOGS   := $(GRADE_OUT)/logs
GRADE_STAMPS := $(GRADE_OUT)/stamps
GRADE_SDCS   := $(sort $(wildcard grade/constraints/*.sdc))
GRADE_SETUP  := grade/setup.tcl $(SETUP) $(GRADE_SDCS)

# $(call grade_run,SCRIPT,LOG)
grade_run = BUILD_DIR=$(abspath $(GRADE_OUT)) BASE_BUILD_DIR=$(abspath $(OUT)) $(call pnr_run,$(1),$(2))

.PHONY: grade-synth grade-floorplan grade-global grade-place grade-whatif

# ----------------------------------------------------------------------------
# Synthesis of release 1.1 at 6.666 ns
# ----------------------------------------------------------------------------
$(GRADE_STAMPS)/synth: $(ARMING_SRC)/applied FORCE
	$(call stamp,$(ARMING_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(GRADE_SDCS) $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS),$(SYNTH_VERSION) $(SYNTH_FLAGS))

$(GRADE_OUT)/1_synth.v: $(GRADE_STAMPS)/synth
	@mkdir -p $(GRADE_OUT)/synth $(GRADE_LOGS)
	RTL_FILES="$(ARMING_RTL)" SYNTH_DIR=$(abspath $(GRADE_OUT))/synth SYNTH_NETLIST=$(abspath $@) \
	    SDC_FILE=$(abspath grade/constraints/$(GRADE_DESIGN)_func.sdc) \
	    $(call synth_run,$(GRADE_LOGS)/1_synth.log)

grade-synth: $(GRADE_OUT)/1_synth.v

# ----------------------------------------------------------------------------
# Base floorplan with the grade netlist
# ----------------------------------------------------------------------------
GRADE_MACROS := $(addprefix --macro ,$(SRAMS))

$(GRADE_OUT)/base_floorplan.def: $(OUT)/2_floorplan.odb grade/floorplan_def.py
	@mkdir -p $(GRADE_LOGS)
	$(PYTHON) grade/floorplan_def.py --def $(OUT)/2_floorplan.def $(GRADE_MACROS) --out $@ \
	    > $(GRADE_LOGS)/base_floorplan.log

$(GRADE_STAMPS)/floorplan: $(GRADE_OUT)/1_synth.v $(GRADE_OUT)/base_floorplan.def FORCE
	$(call stamp,$(GRADE_OUT)/1_synth.v $(GRADE_OUT)/base_floorplan.def $(GRADE_SETUP) grade/floorplan.tcl \
	    $(FLOW)/scan.tcl $(FLOW)/pdn.tcl,$(PNR_VERSION))

$(GRADE_OUT)/2_floorplan.odb: $(GRADE_STAMPS)/floorplan
	SYNTH_NETLIST=$(abspath $(GRADE_OUT)/1_synth.v) FLOORPLAN_DEF=$(abspath $(GRADE_OUT)/base_floorplan.def) \
	    $(call grade_run,grade/floorplan.tcl,$(GRADE_LOGS)/2_floorplan.log)

grade-floorplan: $(GRADE_OUT)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(GRADE_STAMPS)/global: $(GRADE_OUT)/2_floorplan.odb FORCE
	$(call stamp,$< $(GRADE_SETUP) grade/place.tcl $(FLOW)/scan.tcl,$(PNR_VERSION))

$(GRADE_OUT)/3_global.odb: $(GRADE_STAMPS)/global
	PLACE_STEP=global $(call grade_run,grade/place.tcl,$(GRADE_LOGS)/3_global.log)

grade-global: $(GRADE_OUT)/3_global.odb

$(GRADE_STAMPS)/place: $(GRADE_OUT)/3_global.odb FORCE
	$(call stamp,$< $(GRADE_SETUP) grade/place.tcl,$(PNR_VERSION))

$(GRADE_OUT)/4_place.odb: $(GRADE_STAMPS)/place
	PLACE_STEP=detail $(call grade_run,grade/place.tcl,$(GRADE_LOGS)/4_place.log)

grade-place: $(GRADE_OUT)/4_place.odb

# ----------------------------------------------------------------------------
# What-if reports and picture
# ----------------------------------------------------------------------------
$(GRADE_OUT)/reports/whatif.rpt: $(GRADE_OUT)/4_place.odb grade/whatif.tcl
	$(call grade_run,grade/whatif.tcl,$(GRADE_LOGS)/whatif.log)

$(GRADE_OUT)/4_place.png: $(GRADE_OUT)/4_place.odb $(FLOW)/image.tcl
	IMAGE_DEF=$(GRADE_OUT)/4_place.def IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(GRADE_LOGS)/4_place_image.log)

grade-whatif: $(GRADE_OUT)/reports/whatif.rpt $(GRADE_OUT)/4_place.png grade-floorplan-check grade-floorplan-check-bad

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
.PHONY: grade-floorplan-check grade-floorplan-check-bad

grade-floorplan-check: $(GRADE_OUT)/2_floorplan.odb grade/compare_floorplan.py
	$(PYTHON) grade/compare_floorplan.py $(OUT)/2_floorplan.def $(GRADE_OUT)/2_floorplan.def

# The bad case moves trig_valid along the north edge, and the check has to
# refuse it.
grade-floorplan-check-bad: $(GRADE_OUT)/2_floorplan.odb grade/compare_floorplan.py
	@mkdir -p $(GRADE_OUT)/bad
	awk '/^ *- trig_valid \+ NET/ { pin = 1 } \
	     pin && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9]+ /, "( 100000 "); pin = 0 } { print }' \
	    $(GRADE_OUT)/2_floorplan.def > $(GRADE_OUT)/bad/pin_moved.def
	@if $(PYTHON) grade/compare_floorplan.py $(OUT)/2_floorplan.def $(GRADE_OUT)/bad/pin_moved.def \
	        > $(GRADE_OUT)/bad/check.log 2>&1; then \
	    cat $(GRADE_OUT)/bad/check.log; echo "the floorplan comparison passed a moved pin"; false; \
	else \
	    grep -E 'DIFFERENT|FAIL' $(GRADE_OUT)/bad/check.log; \
	    echo "the floorplan comparison refused the moved pin, as it should"; \
	fi
