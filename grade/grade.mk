# ============================================================================
# grade.mk  150 MHz grade, from the grade's sources to the layout
# ============================================================================

GRADE_DESIGN   := $(DESIGN)_150
GRADE_OUT      := $(BUILD)/$(GRADE_DESIGN)
GRADE_LOGS     := $(GRADE_OUT)/logs
GRADE_STAMPS   := $(GRADE_OUT)/stamps
GRADE_SDCS     := $(sort $(wildcard grade/constraints/*.sdc))
GRADE_SETTINGS := grade/settings.tcl
GRADE_SETUP    := $(GRADE_SETTINGS) $(FLOW)/sram_leads.tcl $(SETUP) $(GRADE_SDCS)
GRADE_CONFIG   := signoff/$(GRADE_DESIGN).toml

# $(call grade_run,SCRIPT,LOG): a layout stage with the grade's settings
grade_run = BUILD_DIR=$(abspath $(GRADE_OUT)) FLOW_SETTINGS=$(abspath $(GRADE_SETTINGS)) \
            $(call pnr_run,$(1),$(2))

.PHONY: grade-src grade-sources-check grade-sources-check-bad grade-synth grade-floorplan \
        grade-global grade-place grade-cts grade-groute grade-route grade-final grade-classes \
        grade-floorplan-check grade-floorplan-check-bad grade-check-floorplan grade-equivalence \
        grade-signoff-early grade-signoff-function grade-ci

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.1's patched copy with the grade's own units laid over it
GRADE_UNITS := $(sort $(wildcard grade/rtl/*.v))
GRADE_SRC   := $(GRADE_OUT)/src
GRADE_RTL   := $(addprefix $(GRADE_SRC)/rtl/,$(notdir $(ARMING_RTL)))

$(GRADE_STAMPS)/src: $(ARMING_SRC)/applied FORCE
	$(call stamp,$(ARMING_RTL) $(GRADE_UNITS),)

$(GRADE_SRC)/copied: $(GRADE_STAMPS)/src
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/rtl
	cp $(ARMING_RTL) $(GRADE_SRC)/rtl/
	cp $(GRADE_UNITS) $(GRADE_SRC)/rtl/
	touch $@

$(GRADE_RTL): $(GRADE_SRC)/copied ;

grade-src: $(GRADE_SRC)/copied

SOURCE_CHECK = $(PYTHON) grade/check_sources.py --release $(ARMING_SRC)/rtl --own grade/rtl

grade-sources-check: $(GRADE_SRC)/copied
	$(SOURCE_CHECK) --copy $(GRADE_SRC)/rtl

# The bad case changes one character of pt_ring.v, which the grade does not
# own, in a copy of the sources, and the check has to refuse it.
grade-sources-check-bad: $(GRADE_SRC)/copied
	@rm -rf $(GRADE_OUT)/bad/src && mkdir -p $(GRADE_OUT)/bad/src
	cp $(GRADE_SRC)/rtl/*.v $(GRADE_OUT)/bad/src/
	sed -i '0,/ring/s//rung/' $(GRADE_OUT)/bad/src/pt_ring.v
	@if $(SOURCE_CHECK) --copy $(GRADE_OUT)/bad/src > $(GRADE_OUT)/bad/sources.log 2>&1; then \
	    cat $(GRADE_OUT)/bad/sources.log; echo "the source check passed a changed pt_ring.v"; false; \
	elif grep -q '^pt_ring.v .*DIFFERENT' $(GRADE_OUT)/bad/sources.log; then \
	    grep DIFFERENT $(GRADE_OUT)/bad/sources.log; echo "the source check refused the changed pt_ring.v, as it should"; \
	else \
	    cat $(GRADE_OUT)/bad/sources.log; echo "the source check failed, but not on pt_ring.v"; false; \
	fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(GRADE_STAMPS)/synth: $(GRADE_SRC)/copied FORCE
	$(call stamp,$(GRADE_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(GRADE_SDCS) $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS),$(SYNTH_VERSION) $(SYNTH_FLAGS))

$(GRADE_OUT)/1_synth.v: $(GRADE_STAMPS)/synth
	@mkdir -p $(GRADE_OUT)/synth $(GRADE_LOGS)
	RTL_FILES="$(GRADE_RTL)" SYNTH_DIR=$(abspath $(GRADE_OUT))/synth SYNTH_NETLIST=$(abspath $@) \
	    SDC_FILE=$(abspath grade/constraints/$(GRADE_DESIGN)_func.sdc) \
	    $(call synth_run,$(GRADE_LOGS)/1_synth.log)

grade-synth: $(GRADE_OUT)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan of the base revision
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
# Placement to routing, on the base revision's stage scripts
# ----------------------------------------------------------------------------
# $(call grade_stage,DATABASE,FROM,SCRIPT,STEP)
define grade_stage
$(GRADE_STAMPS)/$(1): $(GRADE_OUT)/$(2).odb FORCE
	$$(call stamp,$$< $(GRADE_SETUP) $(3) $(FLOW)/scan.tcl,$$(PNR_VERSION))

$(GRADE_OUT)/$(1).odb: $(GRADE_STAMPS)/$(1)
	$(4) $$(call grade_run,$(3),$(GRADE_LOGS)/$(1).log)
endef

$(eval $(call grade_stage,3_global,2_floorplan,$(FLOW)/place.tcl,PLACE_STEP=global))
$(eval $(call grade_stage,4_place,3_global,$(FLOW)/place.tcl,PLACE_STEP=detail))
$(eval $(call grade_stage,5_cts,4_place,$(FLOW)/cts.tcl,))
$(eval $(call grade_stage,6_groute,5_cts,$(FLOW)/route.tcl,ROUTE_STEP=global))
$(eval $(call grade_stage,7_route,6_groute,$(FLOW)/route.tcl,ROUTE_STEP=detail))

grade-global: $(GRADE_OUT)/3_global.odb
grade-place:  $(GRADE_OUT)/4_place.odb
grade-cts:    $(GRADE_OUT)/5_cts.odb
grade-groute: $(GRADE_OUT)/6_groute.odb
grade-route:  $(GRADE_OUT)/7_route.odb

$(GRADE_OUT)/3_global.v $(GRADE_OUT)/placed.def $(GRADE_OUT)/scan_chains.txt: $(GRADE_OUT)/3_global.odb ;
$(GRADE_OUT)/4_place.def: $(GRADE_OUT)/4_place.odb ;

# ----------------------------------------------------------------------------
# Final views, picture and GDS
# ----------------------------------------------------------------------------
GRADE_FINAL_STAGE ?= 7_route

$(GRADE_STAMPS)/final: $(GRADE_OUT)/$(GRADE_FINAL_STAGE).odb FORCE
	$(call stamp,$< $(GRADE_SETUP) $(FLOW)/final.tcl,$(PNR_VERSION) $(GRADE_FINAL_STAGE))

$(GRADE_OUT)/final.def $(GRADE_OUT)/final.v &: $(GRADE_STAMPS)/final
	FINAL_STAGE=$(GRADE_FINAL_STAGE) $(call grade_run,$(FLOW)/final.tcl,$(GRADE_LOGS)/8_final.log)

$(GRADE_OUT)/final.png: $(GRADE_OUT)/final.def $(FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(GRADE_LOGS)/8_final_image.log)

$(GRADE_OUT)/4_place.png: $(GRADE_OUT)/4_place.def $(FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(GRADE_LOGS)/4_place_image.log)

$(GRADE_OUT)/final.gds: $(GRADE_OUT)/final.def $(FLOW)/gds.py $(GDS_FILES)
	$(TIME) -o $(GRADE_LOGS)/8_gds.log.time $(PYTHON_EXE) $(FLOW)/gds.py --def $< \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(GRADE_LOGS)/8_gds.log 2>&1 || { tail -20 $(GRADE_LOGS)/8_gds.log; false; }

grade-final: $(GRADE_OUT)/final.def $(GRADE_OUT)/final.png $(GRADE_OUT)/final.gds

# ----------------------------------------------------------------------------
# Timing by path class
# ----------------------------------------------------------------------------
$(GRADE_OUT)/reports/classes_%.rpt: $(GRADE_OUT)/%.odb grade/classes.tcl
	CLASS_STAGE=$* $(call grade_run,grade/classes.tcl,$(GRADE_LOGS)/classes_$*.log)

grade-classes: $(GRADE_OUT)/reports/classes_4_place.rpt $(GRADE_OUT)/4_place.png

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------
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

# The placed grade held to the plan's floorplan and scan targets
grade-check-floorplan: $(GRADE_OUT)/3_global.odb $(OUT)/3_global.odb
	$(PYTHON) scripts/check_floorplan.py --plan $(OUT)/floorplan.json --chains $(GRADE_OUT)/scan_chains.txt \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --def $(GRADE_OUT)/placed.def

$(GRADE_OUT)/equivalence/passed: $(GRADE_OUT)/3_global.odb $(EQUIV_SCRIPT)
	RTL_FILES="$(GRADE_RTL)" SYNTH_DIR=$(abspath $(GRADE_OUT))/synth \
	    $(call equiv_run,$(GRADE_OUT)/3_global.v,$(GRADE_OUT)/equivalence,$(GRADE_LOGS)/equivalence.log)
	touch $@

grade-equivalence: $(GRADE_OUT)/equivalence/passed

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
grade-signoff-early: $(GRADE_OUT)/3_global.odb
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_OUT)/placed.def

grade-signoff-function: $(GRADE_SRC)/copied $(ARMING_BENCH)
	$(SIGNOFF) run $(GRADE_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$(GRADE_DESIGN).function

grade-ci: grade-signoff-function grade-gate-rules grade-gate-rules-bad grade-sources-check grade-sources-check-bad \
          grade-global grade-floorplan-check grade-floorplan-check-bad grade-check-floorplan grade-equivalence \
          grade-signoff-early grade-assertion-bad

# ----------------------------------------------------------------------------
# Two-cycle read assertion
# ----------------------------------------------------------------------------
# The bad case is a copy of the loader that loads its word registers one edge
# early. Data still match in a zero-delay simulation, so the testbench's apb
# run has to fail on the assertion alone.
GRADE_BAD_LOADER  := $(GRADE_OUT)/bad/early_load
GRADE_BAD_SOURCES  = $(ARMING_BENCH) $(addprefix $(GRADE_BAD_LOADER)/,$(notdir $(GRADE_RTL)))

grade-assertion-bad: $(GRADE_SRC)/copied $(ARMING_BENCH)
	@rm -rf $(GRADE_BAD_LOADER) && mkdir -p $(GRADE_BAD_LOADER)
	cp $(GRADE_RTL) $(GRADE_BAD_LOADER)/
	sed -i 's/assign word_load   = (step == 3.d3);/assign word_load   = (step == 3'"'"'d2);/' \
	    $(GRADE_BAD_LOADER)/pt_loader.v
	@grep -q "word_load   = (step == 3'd2)" $(GRADE_BAD_LOADER)/pt_loader.v \
	    || { echo "the loader holds no word load to move"; false; }
	@if $(call bench_sim,$(GRADE_BAD_SOURCES),apb,6.666,$(GRADE_BAD_LOADER)/apb.log); then \
	    tail -3 $(GRADE_BAD_LOADER)/apb.log; echo "the testbench passed a loader that loads one edge early"; false; \
	elif grep -q 'two-cycle read rule broken' $(GRADE_BAD_LOADER)/apb.log; then \
	    grep -m2 'two-cycle read rule broken' $(GRADE_BAD_LOADER)/apb.log; \
	    echo "the assertion refused the early load, as it should"; \
	else \
	    tail -5 $(GRADE_BAD_LOADER)/apb.log; echo "the run failed, but not on the assertion"; false; \
	fi

# ----------------------------------------------------------------------------
# Checks of the routed grade
# ----------------------------------------------------------------------------
.PHONY: grade-assertion-bad grade-area grade-area-bad grade-final-floorplan grade-final-floorplan-bad \
        grade-clock-report grade-clock-report-bad grade-netlist-checks grade-signoff grade-views

GRADE_CHECKS := $(GRADE_OUT)/checks

# Standard cells of the routed grade, fill left out, against 53% of the
# core with the SRAMs
GRADE_AREA = $(PYTHON) grade/check_area.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) --budget 417900 --core 0.53

grade-area: $(GRADE_OUT)/final.def grade/check_area.py
	$(GRADE_AREA) --def $(GRADE_OUT)/final.def

# The bad case counts the 8-site fill cells as decoupling cells of the same
# size, and the area has to fail.
grade-area-bad: $(GRADE_OUT)/final.def grade/check_area.py
	@mkdir -p $(GRADE_OUT)/bad
	sed 's/ sg13g2_fill_8 / sg13g2_decap_8 /' $(GRADE_OUT)/final.def > $(GRADE_OUT)/bad/decap.def
	@if $(GRADE_AREA) --def $(GRADE_OUT)/bad/decap.def > $(GRADE_OUT)/bad/area.log 2>&1; then \
	    cat $(GRADE_OUT)/bad/area.log; echo "the area check passed the fill counted as cells"; false; \
	else \
	    tail -1 $(GRADE_OUT)/bad/area.log; echo "the area check refused the fill counted as cells, as it should"; \
	fi

# Outline, rows, tracks, pins in order, supply straps, macros and the
# trigger-event region of the routed grade against the routed base revision
grade-final-floorplan: $(GRADE_OUT)/final.def $(OUT)/final.def grade/compare_floorplan.py
	$(PYTHON) grade/compare_floorplan.py $(OUT)/final.def $(GRADE_OUT)/final.def

grade-final-floorplan-bad: $(GRADE_OUT)/final.def $(OUT)/final.def grade/compare_floorplan.py
	@mkdir -p $(GRADE_OUT)/bad
	awk '/^ *- trig_valid \+ NET/ { pin = 1 } \
	     pin && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9]+ /, "( 100000 "); pin = 0 } { print }' \
	    $(GRADE_OUT)/final.def > $(GRADE_OUT)/bad/final_pin_moved.def
	@if $(PYTHON) grade/compare_floorplan.py $(OUT)/final.def $(GRADE_OUT)/bad/final_pin_moved.def \
	        > $(GRADE_OUT)/bad/final_check.log 2>&1; then \
	    cat $(GRADE_OUT)/bad/final_check.log; echo "the floorplan comparison passed a moved pin"; false; \
	else \
	    grep -E 'DIFFERENT|FAIL' $(GRADE_OUT)/bad/final_check.log; \
	    echo "the floorplan comparison refused the moved pin, as it should"; \
	fi

# Built SRAM leads, gated branches and the ring read's own slack. The bad
# case is the placed database, before the tree has built any lead, and the
# ring read has to fail.
# $(call clock_report,STAGE,REPORT)
clock_report = CLOCK_STAGE=$(1) CLOCK_REPORT=$(abspath $(2)) $(call grade_run,grade/clock_report.tcl,$(2:.rpt=.log))

$(GRADE_CHECKS)/clock_network.rpt: $(GRADE_OUT)/$(GRADE_FINAL_STAGE).odb grade/clock_report.tcl $(GRADE_SETUP)
	@mkdir -p $(@D)
	$(call clock_report,$(GRADE_FINAL_STAGE),$@)

grade-clock-report: $(GRADE_CHECKS)/clock_network.rpt

grade-clock-report-bad: $(GRADE_OUT)/4_place.odb grade/clock_report.tcl $(GRADE_SETUP)
	@mkdir -p $(GRADE_OUT)/bad
	@if $(call clock_report,4_place,$(GRADE_OUT)/bad/clock_network.rpt) > /dev/null 2>&1; then \
	    echo "the clock report passed the ring read without a built lead"; false; \
	elif grep -q 'CLOCK REPORT FAIL' $(GRADE_OUT)/bad/clock_network.rpt; then \
	    tail -2 $(GRADE_OUT)/bad/clock_network.rpt; \
	    echo "the clock report refused the ring read without a built lead, as it should"; \
	else \
	    tail -5 $(GRADE_OUT)/bad/clock_network.log; echo "the clock report failed, but not on the ring read"; false; \
	fi

# Scan shift, four-state reset and idle power on the netlist and parasitics
# that the grade's sign-off run extracted, with the workload at 6.666 ns
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/$(GRADE_DESIGN)
grade_netlist_checks = CHECK_NETLIST=$(GRADE_SIGNOFF_OUT)/layout/final.v CHECK_CHAINS=$(GRADE_OUT)/scan_chains.txt \
                       POWER_NETLIST=$(GRADE_SIGNOFF_OUT)/layout/final.v \
                       POWER_SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                       CHECKS=$(GRADE_CHECKS) WORKLOAD_BENCH=$(ARMING_BENCH) WORKLOAD_PERIOD=6.666 \
                       SDC_FILE=$(abspath grade/constraints/$(GRADE_DESIGN)_func.sdc) \
                       FOUR_STATE_RTL="scripts/four_state_tb.sv $(GRADE_RTL) tb/cells/*.v"

grade-netlist-checks: $(GRADE_SRC)/copied $(ARMING_BENCH)
	@status=0; \
	for check in scan-sim four-state idle-power scan-sim-bad four-state-bad idle-power-bad; do \
	    $(MAKE) --no-print-directory $(grade_netlist_checks) $$check || status=1; \
	done; \
	exit $$status

GRADE_BAD_CASES := grade-sources-check-bad grade-assertion-bad grade-floorplan-check-bad grade-area-bad \
                   grade-final-floorplan-bad grade-clock-report-bad grade-gate-rules-bad

# The whole sign-off run of the grade, then its own checks and bad cases
grade-signoff: grade-final grade-views $(OUT)/final.def
	@status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in grade-netlist-checks grade-sources-check grade-area grade-final-floorplan \
	        grade-clock-report views-check-grade grade-gate-rules $(GRADE_BAD_CASES); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Named after the grade, with the cell puppis_trig inside, as for the base
# revision, so that the grade's files take the base revision's place.
$(eval $(call revision_views,grade,$(GRADE_DESIGN),$(GRADE_OUT),$(GRADE_FINAL_STAGE),grade/constraints))

grade-views: views-grade

# ----------------------------------------------------------------------------
# Data path clock gate rules on the grade's RTL
# ----------------------------------------------------------------------------
GRADE_GATE_RULES := $(GRADE_OUT)/gate_rules
GRADE_GATE_RTL   ?= $(GRADE_RTL)

.PHONY: grade-gate-rules grade-gate-rules-bad

# $(call grade_gate_sim,RTL FILES,TEST,LOG)
grade_gate_sim = $(call check_sim,tb_gate_rules,tb/tb_gate_rules.sv $(ARMING_BENCH) $(1) tb/cells/*.v, \
                 +test=$(2) +seed=1 +period_ns=6.666,$(3),BENCH PASS)

grade-gate-rules: $(addprefix grade-gate-rules-,$(ARMING_BENCH_TESTS))

grade-gate-rules-%: $(GRADE_SRC)/copied $(ARMING_BENCH)
	@mkdir -p $(GRADE_GATE_RULES)
	$(call grade_gate_sim,$(GRADE_GATE_RTL),$*,$(GRADE_GATE_RULES)/$*.log)
	@grep 'data path gate:' $(GRADE_GATE_RULES)/$*.log

# The bad case is the survivor of the sign-off's mutation check (mutant 102),
# start stuck at 1 in the data path clock enable of pt_acq_ctrl.v. The
# workload run through the wrapper has to fail on the gate rules, and the same
# run of the testbench alone has to pass, since the ports cannot show it.
# $(call gate_always_on,RTL FILES,FOLDER,PERIOD) runs it on any copy of
# release 1.1's control unit.
define gate_always_on
	@rm -rf $(2) && mkdir -p $(2)
	cp $(1) $(2)/
	sed -i 's/assign datapath_clock_enable = run | drain | start;/assign datapath_clock_enable = run | drain | 1'"'"'b1;/' \
	    $(2)/pt_acq_ctrl.v
	@diff $(filter %/pt_acq_ctrl.v,$(1)) $(2)/pt_acq_ctrl.v > $(2)/mutant.diff; \
	grep -qx "> *assign datapath_clock_enable = run | drain | 1'b1;" $(2)/mutant.diff \
	    && test $$(grep -c '^[<>]' $(2)/mutant.diff) -eq 2 \
	    || { echo "pt_acq_ctrl.v holds no run | drain | start to change"; false; }

	@if $(call check_sim,tb_gate_rules,tb/tb_gate_rules.sv $(ARMING_BENCH) $(addprefix $(2)/,$(notdir $(1))) tb/cells/*.v, \
	        +test=workload +seed=1 +period_ns=$(3),$(2)/gate_rules.log,BENCH PASS) > /dev/null; then \
	    echo "the gate rules passed a data path gate that is always on"; false; \
	elif grep -m3 'ERROR .*data path clock gate on for edge' $(2)/gate_rules.log; then \
	    echo "the gate rules refused the data path gate that is always on, as they should"; \
	else \
	    tail -5 $(2)/gate_rules.log; echo "the workload run failed, but not on the gate rules"; false; \
	fi

	@if $(call bench_sim,$(ARMING_BENCH) $(addprefix $(2)/,$(notdir $(1))),workload,$(3),$(2)/bench.log); then \
	    tail -1 $(2)/bench.log; \
	    echo "the testbench alone passed the data path gate that is always on, so the mutant survives there"; \
	else \
	    tail -5 $(2)/bench.log; \
	    echo "the testbench alone failed the data path gate that is always on, so the mutant is no survivor"; false; \
	fi
endef

grade-gate-rules-bad: $(GRADE_SRC)/copied $(ARMING_BENCH)
	$(call gate_always_on,$(GRADE_RTL),$(GRADE_OUT)/bad/gate_always_on,6.666)
