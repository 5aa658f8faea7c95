# ============================================================================
# compact.mk  Compact derivative, from its sources to the layout
# ============================================================================

COMPACT_DESIGN   := $(DESIGN)_compact
COMPACT_OUT      := $(BUILD)/$(COMPACT_DESIGN)
COMPACT_LOGS     := $(COMPACT_OUT)/logs
COMPACT_STAMPS   := $(COMPACT_OUT)/stamps
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_SETUP    := $(COMPACT_SETTINGS) $(FLOW)/sram_leads.tcl $(SETUP)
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

# Survivor 101 of the derivative's mutation check, start stuck at 1 in the
# data path clock enable, refused by the gate rules and passed by the
# testbench alone
.PHONY: compact-gate-rules-bad

compact-gate-rules-bad: $(COMPACT_SRC)/copied $(ARMING_BENCH)
	$(call gate_always_on,$(COMPACT_RTL),$(COMPACT_OUT)/bad/gate_always_on,8)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
COMPACT_FLOORPLAN := compact/floorplan.tcl $(FLOW)/floorplan_outline.tcl $(FLOW)/floorplan_edges.tcl

$(COMPACT_STAMPS)/floorplan: $(COMPACT_OUT)/1_synth.v FORCE
	$(call stamp,$< $(COMPACT_SETUP) $(COMPACT_FLOORPLAN) $(FLOW)/scan.tcl $(FLOW)/pdn.tcl,$(PNR_VERSION))

$(COMPACT_OUT)/2_floorplan.odb: $(COMPACT_STAMPS)/floorplan
	SYNTH_NETLIST=$(abspath $(COMPACT_OUT)/1_synth.v) \
	    $(call compact_run,compact/floorplan.tcl,$(COMPACT_LOGS)/2_floorplan.log)

compact-floorplan: $(COMPACT_OUT)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement to routing, on the base revision's stage scripts
# ----------------------------------------------------------------------------
# $(call compact_stage,DATABASE,FROM,SCRIPT,STEP)
define compact_stage
$(COMPACT_STAMPS)/$(1): $(COMPACT_OUT)/$(2).odb FORCE
	$$(call stamp,$$< $(COMPACT_SETUP) $(3) $(FLOW)/scan.tcl,$$(PNR_VERSION))

$(COMPACT_OUT)/$(1).odb: $(COMPACT_STAMPS)/$(1)
	$(4) $$(call compact_run,$(3),$(COMPACT_LOGS)/$(1).log)
endef

$(eval $(call compact_stage,3_global,2_floorplan,$(FLOW)/place.tcl,PLACE_STEP=global))
$(eval $(call compact_stage,4_place,3_global,$(FLOW)/place.tcl,PLACE_STEP=detail))
$(eval $(call compact_stage,5_cts,4_place,$(FLOW)/cts.tcl,))
$(eval $(call compact_stage,6_groute,5_cts,$(FLOW)/route.tcl,ROUTE_STEP=global))
$(eval $(call compact_stage,7_route,6_groute,$(FLOW)/route.tcl,ROUTE_STEP=detail))

.PHONY: compact-floorplan compact-global compact-place compact-cts compact-groute compact-route

compact-global: $(COMPACT_OUT)/3_global.odb
compact-place:  $(COMPACT_OUT)/4_place.odb
compact-cts:    $(COMPACT_OUT)/5_cts.odb
compact-groute: $(COMPACT_OUT)/6_groute.odb
compact-route:  $(COMPACT_OUT)/7_route.odb

$(COMPACT_OUT)/3_global.v $(COMPACT_OUT)/placed.def $(COMPACT_OUT)/scan_chains.txt: $(COMPACT_OUT)/3_global.odb ;
$(COMPACT_OUT)/4_place.def: $(COMPACT_OUT)/4_place.odb ;

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------
.PHONY: compact-check-floorplan compact-check-floorplan-bad compact-equivalence compact-signoff-early compact-ci

COMPACT_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --plan $(COMPACT_OUT)/floorplan.json \
                          --chains $(COMPACT_OUT)/scan_chains.txt $(foreach lef,$(CELL_LEFS),--lef $(lef))

compact-check-floorplan: $(COMPACT_OUT)/3_global.odb
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_OUT)/placed.def

# The bad case turns the upper ring SRAM upright, so that its pins face the
# south edge, and the check has to refuse it.
compact-check-floorplan-bad: $(COMPACT_OUT)/3_global.odb
	@mkdir -p $(COMPACT_OUT)/bad
	sed 's/^\( *- u_ring.u_ring_ram_upper.u_macro .*\) FS + HALO/\1 N + HALO/' \
	    $(COMPACT_OUT)/placed.def > $(COMPACT_OUT)/bad/upper_upright.def
	@grep -q 'u_ring_ram_upper.u_macro .* N + HALO' $(COMPACT_OUT)/bad/upper_upright.def \
	    || { echo "placed.def holds no mirrored u_ring_ram_upper to turn"; false; }
	@if $(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_OUT)/bad/upper_upright.def > $(COMPACT_OUT)/bad/check.log 2>&1; then \
	    cat $(COMPACT_OUT)/bad/check.log; echo "the floorplan check passed an upright ring SRAM"; false; \
	elif grep -q 'u_ring_ram_upper.u_macro is N, the south row wants FS' $(COMPACT_OUT)/bad/check.log; then \
	    grep -A2 FAIL $(COMPACT_OUT)/bad/check.log; echo "the floorplan check refused the upright ring SRAM, as it should"; \
	else \
	    cat $(COMPACT_OUT)/bad/check.log; echo "the floorplan check failed, but not on the ring SRAM"; false; \
	fi

$(COMPACT_OUT)/equivalence/passed: $(COMPACT_OUT)/3_global.odb $(EQUIV_SCRIPT)
	RTL_FILES="$(COMPACT_RTL)" SYNTH_DIR=$(abspath $(COMPACT_OUT))/synth \
	    $(call equiv_run,$(COMPACT_OUT)/3_global.v,$(COMPACT_OUT)/equivalence,$(COMPACT_LOGS)/equivalence.log)
	touch $@

compact-equivalence: $(COMPACT_OUT)/equivalence/passed

compact-signoff-early: $(COMPACT_OUT)/3_global.odb
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_OUT)/placed.def --out $(BUILD)/signoff/$(COMPACT_DESIGN).early

compact-ci: compact-lock compact-sources-check compact-sources-check-bad compact-signoff-function \
            compact-gate-rules compact-gate-rules-bad compact-global compact-check-floorplan compact-check-floorplan-bad \
            compact-equivalence compact-signoff-early compact-ring-cases compact-ring-cases-bad

# ----------------------------------------------------------------------------
# Timing by path class and pictures
# ----------------------------------------------------------------------------
.PHONY: compact-classes

$(COMPACT_OUT)/reports/classes_%.rpt: $(COMPACT_OUT)/%.odb grade/classes.tcl
	CLASS_STAGE=$* $(call compact_run,grade/classes.tcl,$(COMPACT_LOGS)/classes_$*.log)

$(COMPACT_OUT)/4_place.png: $(COMPACT_OUT)/4_place.def $(FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(COMPACT_LOGS)/4_place_image.log)

# Global route of the placed design before the tree, for overflow. The
# viewer draws the map from its own global route of the placed DEF with the
# same layers and shares.
$(COMPACT_OUT)/reports/4_place_groute.log: $(COMPACT_OUT)/4_place.odb compact/groute_trial.tcl
	$(call compact_run,compact/groute_trial.tcl,$@)

$(COMPACT_OUT)/4_place_congestion.png: $(COMPACT_OUT)/4_place.def compact/congestion.tcl compact/heatmap.py
	BUILD_DIR=$(abspath $(COMPACT_OUT)) CONGESTION_DEF=$< CONGESTION_CSV=$(COMPACT_OUT)/reports/4_place_congestion.csv \
	    $(call gui_run,compact/congestion.tcl,$(COMPACT_LOGS)/4_place_congestion.log)
	$(PYTHON) compact/heatmap.py --table $(COMPACT_OUT)/reports/4_place_congestion.csv --png $@ \
	    | tee $(COMPACT_OUT)/reports/4_place_congestion.txt

compact-classes: $(COMPACT_OUT)/reports/classes_4_place.rpt $(COMPACT_OUT)/4_place.png \
                 $(COMPACT_OUT)/reports/4_place_groute.log $(COMPACT_OUT)/4_place_congestion.png

include compact/ring_cases.mk

# ----------------------------------------------------------------------------
# Final views, picture and GDS
# ----------------------------------------------------------------------------
.PHONY: compact-final

COMPACT_FINAL_STAGE ?= 7_route

$(COMPACT_STAMPS)/final: $(COMPACT_OUT)/$(COMPACT_FINAL_STAGE).odb FORCE
	$(call stamp,$< $(COMPACT_SETUP) $(FLOW)/final.tcl,$(PNR_VERSION) $(COMPACT_FINAL_STAGE))

$(COMPACT_OUT)/final.def $(COMPACT_OUT)/final.v &: $(COMPACT_STAMPS)/final
	FINAL_STAGE=$(COMPACT_FINAL_STAGE) $(call compact_run,$(FLOW)/final.tcl,$(COMPACT_LOGS)/8_final.log)

$(COMPACT_OUT)/final.png: $(COMPACT_OUT)/final.def $(FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(COMPACT_LOGS)/8_final_image.log)

$(COMPACT_OUT)/final.gds: $(COMPACT_OUT)/final.def $(FLOW)/gds.py $(GDS_FILES)
	$(TIME) -o $(COMPACT_LOGS)/8_gds.log.time $(PYTHON_EXE) $(FLOW)/gds.py --def $< \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(COMPACT_LOGS)/8_gds.log 2>&1 || { tail -20 $(COMPACT_LOGS)/8_gds.log; false; }

compact-final: $(COMPACT_OUT)/final.def $(COMPACT_OUT)/final.png $(COMPACT_OUT)/final.gds

# ----------------------------------------------------------------------------
# Checks of the routed derivative
# ----------------------------------------------------------------------------
.PHONY: compact-final-floorplan compact-final-floorplan-bad compact-clock-report compact-clock-report-bad \
        compact-netlist-checks compact-feed-points compact-signoff

COMPACT_CHECKS := $(COMPACT_OUT)/checks

# Outline, utilization of the routed cells and SRAMs, macros, halos, pins,
# trigger-event registers, chains and layers of the routed layout
compact-final-floorplan: $(COMPACT_OUT)/final.def
	$(COMPACT_FLOORPLAN_CHECK) --routed --def $(COMPACT_OUT)/final.def

# The bad case counts the 8-site fill cells as decoupling cells of the same
# size, and the utilization has to fail.
compact-final-floorplan-bad: $(COMPACT_OUT)/final.def
	@mkdir -p $(COMPACT_OUT)/bad
	sed 's/ sg13g2_fill_8 / sg13g2_decap_8 /' $(COMPACT_OUT)/final.def > $(COMPACT_OUT)/bad/decap.def
	@if $(COMPACT_FLOORPLAN_CHECK) --routed --def $(COMPACT_OUT)/bad/decap.def > $(COMPACT_OUT)/bad/final_check.log 2>&1; then \
	    cat $(COMPACT_OUT)/bad/final_check.log; echo "the floorplan check passed the fill counted as cells"; false; \
	elif grep -q 'routed cells and SRAMs fill' $(COMPACT_OUT)/bad/final_check.log; then \
	    grep -A1 'FAIL  utilization' $(COMPACT_OUT)/bad/final_check.log; \
	    echo "the floorplan check refused the fill counted as cells, as it should"; \
	else \
	    cat $(COMPACT_OUT)/bad/final_check.log; echo "the floorplan check failed, but not on utilization"; false; \
	fi

# Built SRAM leads, gated branches and the ring read's own slack. The bad
# case is the placed database, before the tree has built any lead.
compact_clock_report = CLOCK_STAGE=$(1) CLOCK_REPORT=$(abspath $(2)) \
                       $(call compact_run,grade/clock_report.tcl,$(2:.rpt=.log))

$(COMPACT_CHECKS)/clock_network.rpt: $(COMPACT_OUT)/$(COMPACT_FINAL_STAGE).odb grade/clock_report.tcl $(COMPACT_SETUP)
	@mkdir -p $(@D)
	$(call compact_clock_report,$(COMPACT_FINAL_STAGE),$@)

compact-clock-report: $(COMPACT_CHECKS)/clock_network.rpt

compact-clock-report-bad: $(COMPACT_OUT)/4_place.odb grade/clock_report.tcl $(COMPACT_SETUP)
	@mkdir -p $(COMPACT_OUT)/bad
	@if $(call compact_clock_report,4_place,$(COMPACT_OUT)/bad/clock_network.rpt) > /dev/null 2>&1; then \
	    echo "the clock report passed the ring read without a built lead"; false; \
	elif grep -q 'CLOCK REPORT FAIL' $(COMPACT_OUT)/bad/clock_network.rpt; then \
	    tail -2 $(COMPACT_OUT)/bad/clock_network.rpt; \
	    echo "the clock report refused the ring read without a built lead, as it should"; \
	else \
	    tail -5 $(COMPACT_OUT)/bad/clock_network.log; echo "the clock report failed, but not on the ring read"; false; \
	fi

# Scan shift, four-state reset and idle power on the netlist and parasitics
# that the derivative's sign-off run extracted
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/$(COMPACT_DESIGN)
compact_netlist_checks = CHECK_NETLIST=$(COMPACT_SIGNOFF_OUT)/layout/final.v CHECK_CHAINS=$(COMPACT_OUT)/scan_chains.txt \
                         POWER_NETLIST=$(COMPACT_SIGNOFF_OUT)/layout/final.v \
                         POWER_SPEF=$(COMPACT_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                         CHECKS=$(COMPACT_CHECKS) WORKLOAD_BENCH=$(ARMING_BENCH) \
                         FOUR_STATE_RTL="scripts/four_state_tb.sv $(COMPACT_RTL) tb/cells/*.v"

compact-netlist-checks: $(COMPACT_SRC)/copied $(ARMING_BENCH)
	@status=0; \
	for check in scan-sim four-state idle-power scan-sim-bad four-state-bad idle-power-bad; do \
	    $(MAKE) --no-print-directory $(compact_netlist_checks) $$check || status=1; \
	done; \
	exit $$status

# Feed points of the drop analysis where the chip's straps cross the
# derivative's own grid
compact-feed-points: $(COMPACT_OUT)/$(COMPACT_FINAL_STAGE).odb
	FEED_ODB=$(abspath $<) FEED_TOML=$(abspath signoff/$(COMPACT_DESIGN)_power.toml) \
	    $(call compact_run,$(FLOW)/feed_points.tcl,$(COMPACT_LOGS)/feed_points.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Named after the derivative and written from the base revision's
# constraints, which it keeps. The cell inside is puppis_trig, and the scan
# chain order goes with the views.
$(eval $(call revision_views,compact,$(COMPACT_DESIGN),$(COMPACT_OUT),$(COMPACT_FINAL_STAGE),constraints,,$(DESIGN)))
$(eval $(call views_check_bad,compact,$(COMPACT_DESIGN),views-check-compact-bad))

$(COMPACT_OUT)/views/scan_chains.txt: $(COMPACT_OUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: compact-views

compact-views: views-compact $(COMPACT_OUT)/views/scan_chains.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
COMPACT_BAD_CASES := compact-sources-check-bad compact-check-floorplan-bad compact-final-floorplan-bad \
                     compact-clock-report-bad compact-ring-cases-bad compact-gate-rules-bad views-check-compact-bad

# The whole sign-off run of the derivative, then its own checks and bad cases
compact-signoff: compact-final compact-views
	@status=0; \
	$(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in compact-netlist-checks compact-sources-check compact-final-floorplan compact-clock-report \
	        compact-ring-cases compact-gate-rules views-check-compact $(COMPACT_BAD_CASES); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
