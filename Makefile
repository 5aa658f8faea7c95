# ============================================================================
# Makefile  Synthesis and layout flow of puppis_trig
# ============================================================================

include tools/tools.mk

DESIGN    := puppis_trig
BUILD     ?= build
OUT       := $(BUILD)/$(DESIGN)
LOGS      := $(OUT)/logs
STAMPS    := $(OUT)/stamps
FLOW      := flow/$(DESIGN)
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_512x16_c2_bm_bist

# Views as sign-off reads them: the platform's where it has one, else the
# kit's. $(call view,lef|lib,FILE)
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) \
       $(KIT)/$(if $(filter RM_%,$(2)),sg13g2_sram,sg13g2_stdcell)/$(1)/$(2))

export TECH_LEF  := $(call view,lef,sg13g2_tech.lef)
export CELL_LEFS := $(call view,lef,sg13g2_stdcell.lef) \
                    $(foreach sram,$(SRAMS),$(call view,lef,$(sram).lef))
export SLOW_LIBS := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
                    $(foreach sram,$(SRAMS),$(call view,lib,$(sram)_slow_1p08V_125C.lib))
export FAST_LIBS := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib) \
                    $(foreach sram,$(SRAMS),$(call view,lib,$(sram)_fast_1p32V_m55C.lib))

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/$(DESIGN)_*.sdc))
FLOW_LIB  := $(sort $(wildcard flow/lib/*.tcl))
SETUP     := $(FLOW)/setup.tcl $(FLOW_LIB) $(SDC_FILES) tools/pnr_hooks.tcl

export DESIGN
export RTL_FILES
export BUILD_DIR     = $(abspath $(OUT))
export SYNTH_DIR     = $(abspath $(OUT))/synth
export SYNTH_NETLIST = $(abspath $(OUT))/1_synth.v
export SDC_FILE      = $(abspath constraints/$(DESIGN)_func.sdc)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global place image cts groute route repair final gds \
        ci-flow check-floorplan check-floorplan-bad equivalence signoff-early \
        model-test signoff-function signoff-eco-lock ci clean FORCE

all: place image

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs or settings
# changes, because its stamp is rewritten only when the hash differs. The
# stamp holds the hashes alone, so a build folder reached by another path
# reuses its stages.
# $(call stamp,INPUT FILES,SETTINGS)
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS),$(SYNTH_VERSION) $(SYNTH_FLAGS))

$(OUT)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(OUT)/synth
	$(call synth_run,$(LOGS)/1_synth.log)

synth: $(OUT)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPTS := $(FLOW)/floorplan.tcl $(FLOW)/floorplan_outline.tcl $(FLOW)/floorplan_edges.tcl

$(STAMPS)/floorplan: $(OUT)/1_synth.v FORCE
	$(call stamp,$< $(SETUP) $(FLOORPLAN_SCRIPTS) $(FLOW)/scan.tcl $(FLOW)/pdn.tcl,$(PNR_VERSION))

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call pnr_run,$(FLOW)/floorplan.tcl,$(LOGS)/2_floorplan.log)

floorplan: $(OUT)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Global placement and scan stitching
# ----------------------------------------------------------------------------
$(STAMPS)/global: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,$< $(SETUP) $(FLOW)/place.tcl $(FLOW)/scan.tcl,$(PNR_VERSION))

$(OUT)/3_global.odb: $(STAMPS)/global
	PLACE_STEP=global $(call pnr_run,$(FLOW)/place.tcl,$(LOGS)/3_global.log)

global: $(OUT)/3_global.odb

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
$(STAMPS)/place: $(OUT)/3_global.odb FORCE
	$(call stamp,$< $(SETUP) $(FLOW)/place.tcl,$(PNR_VERSION))

$(OUT)/4_place.odb: $(STAMPS)/place
	PLACE_STEP=detail $(call pnr_run,$(FLOW)/place.tcl,$(LOGS)/4_place.log)

place: $(OUT)/4_place.odb

$(OUT)/4_place.png: $(OUT)/4_place.odb $(FLOW)/image.tcl
	IMAGE_DEF=$(OUT)/4_place.def IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(LOGS)/4_place_image.log)

image: $(OUT)/4_place.png

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
$(STAMPS)/cts: $(OUT)/4_place.odb FORCE
	$(call stamp,$< $(SETUP) $(FLOW)/cts.tcl,$(PNR_VERSION))

$(OUT)/5_cts.odb: $(STAMPS)/cts
	$(call pnr_run,$(FLOW)/cts.tcl,$(LOGS)/5_cts.log)

cts: $(OUT)/5_cts.odb

# ----------------------------------------------------------------------------
# Global routing and antenna repair
# ----------------------------------------------------------------------------
$(STAMPS)/groute: $(OUT)/5_cts.odb FORCE
	$(call stamp,$< $(SETUP) $(FLOW)/route.tcl,$(PNR_VERSION))

$(OUT)/6_groute.odb: $(STAMPS)/groute
	ROUTE_STEP=global $(call pnr_run,$(FLOW)/route.tcl,$(LOGS)/6_groute.log)

groute: $(OUT)/6_groute.odb

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
$(STAMPS)/route: $(OUT)/6_groute.odb FORCE
	$(call stamp,$< $(SETUP) $(FLOW)/route.tcl,$(PNR_VERSION))

$(OUT)/7_route.odb: $(STAMPS)/route
	ROUTE_STEP=detail $(call pnr_run,$(FLOW)/route.tcl,$(LOGS)/7_route.log)

route: $(OUT)/7_route.odb

# ----------------------------------------------------------------------------
# Timing repair on the routed block
# ----------------------------------------------------------------------------
# Used only for violations that remain after routing. make final then needs
# FINAL_STAGE=7_eco.
$(STAMPS)/eco: $(OUT)/7_route.odb FORCE
	$(call stamp,$< $(SETUP) $(FLOW)/eco.tcl,$(PNR_VERSION))

$(OUT)/7_eco.odb: $(STAMPS)/eco
	$(call pnr_run,$(FLOW)/eco.tcl,$(LOGS)/7_eco.log)

repair: $(OUT)/7_eco.odb

# ----------------------------------------------------------------------------
# Final views, picture and GDS
# ----------------------------------------------------------------------------
FINAL_STAGE ?= 7_route

$(STAMPS)/final: $(OUT)/$(FINAL_STAGE).odb FORCE
	$(call stamp,$< $(SETUP) $(FLOW)/final.tcl,$(PNR_VERSION) $(FINAL_STAGE))

$(OUT)/final.def: $(STAMPS)/final
	FINAL_STAGE=$(FINAL_STAGE) $(call pnr_run,$(FLOW)/final.tcl,$(LOGS)/8_final.log)

$(OUT)/final.png: $(OUT)/final.def $(FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(LOGS)/8_final_image.log)

GDS_FILES := $(call view,gds,sg13g2_stdcell.gds) \
             $(foreach sram,$(SRAMS),$(call view,gds,$(sram).gds))

# The SRAM layouts hold a few bit-cell views that are empty on purpose.
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(OUT)/final.gds: $(OUT)/final.def $(FLOW)/gds.py $(GDS_FILES)
	$(TIME) -o $(LOGS)/8_gds.log.time $(PYTHON_EXE) $(FLOW)/gds.py --def $< \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(LOGS)/8_gds.log 2>&1 || { tail -20 $(LOGS)/8_gds.log; false; }

gds: $(OUT)/final.gds

final: $(OUT)/final.def $(OUT)/final.png $(OUT)/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py \
    --plan $(OUT)/floorplan.json --chains $(OUT)/scan_chains.txt \
    $(foreach lef,$(CELL_LEFS),--lef $(lef))

check-floorplan: $(OUT)/3_global.odb
	$(FLOORPLAN_CHECK) --def $(OUT)/placed.def

# The bad case moves trig_valid along the north edge into the span of
# u_coef_ram, and the check has to refuse it.
check-floorplan-bad: $(OUT)/3_global.odb
	@mkdir -p $(OUT)/bad
	awk '/^ *- trig_valid \+ NET/ { pin = 1 } \
	     pin && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9]+ /, "( 100000 "); pin = 0 } { print }' \
	    $(OUT)/placed.def > $(OUT)/bad/pin_in_macro_span.def
	@if $(FLOORPLAN_CHECK) --def $(OUT)/bad/pin_in_macro_span.def > $(OUT)/bad/check.log 2>&1; then \
	    cat $(OUT)/bad/check.log; echo "the floorplan check passed a pin inside a macro span"; false; \
	else \
	    grep -A3 FAIL $(OUT)/bad/check.log; echo "the floorplan check refused the bad case, as it should"; \
	fi

$(OUT)/equivalence/passed: $(OUT)/3_global.odb $(EQUIV_SCRIPT)
	$(call equiv_run,$(OUT)/3_global.v,$(OUT)/equivalence,$(LOGS)/equivalence.log)
	touch $@

equivalence: $(OUT)/equivalence/passed

signoff-early: $(OUT)/3_global.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(OUT)/placed.def

ci-flow: global check-floorplan check-floorplan-bad equivalence

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
BENCH_TESTS      := workload datapath restart capture apb core_reset apb_reset drain seed

sim: $(addprefix sim-,$(BENCH_TESTS))

sim-%:
	@mkdir -p $(LOGS)
	$(call sim_run,$*,$(LOGS)/sim_$*.log)

model-test:
	$(PYTHON) model/test_model.py

signoff-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION)

# The ECO revision is built only by make signoff, so CI checks its
# configuration and locked limits.
signoff-eco-lock:
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only lock --out $(BUILD)/signoff/$(DESIGN)_eco.lock

ci: model-test signoff-function gate-rules ci-flow signoff-early signoff-eco-lock \
    signoff-arming-function arming-gate-rules signoff-eco-arming-lock periods-ci grade-ci grade-eco-ci \
    compact-ci lp-ci lp-gates-ci

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean:
	rm -rf $(OUT)

FORCE:

# ----------------------------------------------------------------------------
# Netlist checks: scan shift, four-state reset, idle power
# ----------------------------------------------------------------------------
include tools/checks.mk

.PHONY: scan-sim scan-sim-bad scan-balance-bad four-state four-state-bad idle-power idle-power-bad

CHECK_NETLIST ?= $(OUT)/4_place.v
CHECK_CHAINS  ?= $(OUT)/scan_chains.txt
CHECKS        := $(OUT)/checks

# Netlists and the chain order are written with the database of their stage.
$(OUT)/3_global.v $(OUT)/scan_chains.txt: $(OUT)/3_global.odb ;
$(OUT)/4_place.v $(OUT)/4_place.def: $(OUT)/4_place.odb ;
$(OUT)/final.v: $(OUT)/final.def ;

# Scan shift through all chains at the shift clock
SCAN_SIM = $(call check_sim,tb_scan_shift,scripts/scan_shift_tb.sv $(1) $(CELL_MODELS), \
           $(NETLIST_SIM_FLAGS) +chains=$(CHECK_CHAINS),$(2),SCAN PASS)

scan-sim: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS)
	$(call SCAN_SIM,$(CHECK_NETLIST),$(CHECKS)/scan_sim.log)
	@sed -n '/^chain /,/^SCAN/p' $(CHECKS)/scan_sim.log

# The bad case ties low the scan input of the flop in the middle of chain 5,
# and the shift has to lose the pattern there.
scan-sim-bad: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS)/bad
	flop=$$(awk '$$1 == 5 && $$2 == 170 { gsub(/\\/, "", $$3); print $$3 }' $(CHECK_CHAINS)); \
	awk -v flop="$$flop" 'index($$0, "\\" flop " ") || index($$0, " " flop " ") { inside = 1 } \
	     inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'\''b0)"); inside = 0 } { print }' \
	    $(CHECK_NETLIST) > $(CHECKS)/bad/broken_chain.v
	@grep -q "SCD(1'b0)" $(CHECKS)/bad/broken_chain.v || { echo "chain 5 has no flop at position 170"; false; }
	@if $(call SCAN_SIM,$(CHECKS)/bad/broken_chain.v,$(CHECKS)/bad/scan_sim.log) > /dev/null; then \
	    echo "the scan shift passed a broken chain"; false; \
	else \
	    grep -m3 '^ERROR' $(CHECKS)/bad/scan_sim.log; grep '^ *5 ' $(CHECKS)/bad/scan_sim.log; \
	    echo "the scan shift refused the broken chain, as it should"; \
	fi

# The floorplan check holds the chains to 10% of the longest. The bad case
# moves 40 flops of chain 7 to the end of chain 0 in a copy of the chain
# order, and the check has to refuse the lengths.
scan-balance-bad: $(OUT)/3_global.odb
	@mkdir -p $(CHECKS)/bad
	awk 'NR == FNR { if ($$1 == 0) length0++; next } \
	     $$1 == 7 && $$2 < 40 { $$1 = 0; $$2 = length0 + $$2 } { print }' \
	    $(OUT)/scan_chains.txt $(OUT)/scan_chains.txt > $(CHECKS)/bad/unbalanced_chains.txt
	@if $(PYTHON) scripts/check_floorplan.py --plan $(OUT)/floorplan.json \
	        --chains $(CHECKS)/bad/unbalanced_chains.txt $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	        --def $(OUT)/placed.def > $(CHECKS)/bad/check.log 2>&1; then \
	    cat $(CHECKS)/bad/check.log; echo "the floorplan check passed unbalanced chains"; false; \
	elif grep 'differ by more than 10%' $(CHECKS)/bad/check.log; then \
	    echo "the floorplan check refused the unbalanced chains, as it should"; \
	else \
	    cat $(CHECKS)/bad/check.log; echo "the floorplan check failed, but not on the chain lengths"; false; \
	fi

# Control outputs known after reset, on the RTL and on a netlist
FOUR_STATE_RTL     = scripts/four_state_tb.sv $(RTL_FILES) tb/cells/*.v
FOUR_STATE_NETLIST = scripts/four_state_tb.sv $(1) $(CELL_MODELS)

four-state: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	$(call check_sim,tb_four_state,$(FOUR_STATE_RTL),,$(CHECKS)/four_state_rtl.log,FOUR-STATE PASS)
	$(call check_sim,tb_four_state,$(call FOUR_STATE_NETLIST,$(CHECK_NETLIST)),$(NETLIST_SIM_FLAGS), \
	    $(CHECKS)/four_state_netlist.log,FOUR-STATE PASS)
	@tail -n 2 $(CHECKS)/four_state_rtl.log $(CHECKS)/four_state_netlist.log

# The bad case cuts apb_pslverr from its driver and drives it with X.
four-state-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)/bad
	awk '{ sub(/\(apb_pslverr\)/, "(apb_pslverr_cut)") } /^endmodule/ { print " assign apb_pslverr = 1'\''bx;" } \
	     { print }' $(CHECK_NETLIST) > $(CHECKS)/bad/pslverr_x.v
	@if $(call check_sim,tb_four_state,$(call FOUR_STATE_NETLIST,$(CHECKS)/bad/pslverr_x.v),$(NETLIST_SIM_FLAGS), \
	        $(CHECKS)/bad/four_state.log,FOUR-STATE PASS) > /dev/null; then \
	    echo "the four-state check passed an unknown apb_pslverr"; false; \
	else \
	    grep -m3 'ERROR' $(CHECKS)/bad/four_state.log; \
	    echo "the four-state check refused the unknown apb_pslverr, as it should"; \
	fi

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# Standard-cell power of the idle window over that of the full-load window,
# both from the testbench's workload run on a netlist. Wire loads come from
# POWER_SPEF, else from the placement estimate on the netlist's DEF
# (POWER_WIRES=none leaves pin loads alone).
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_SPEF    ?=
POWER_WIRES   ?= $(if $(POWER_SPEF),spef,placement)
POWER_DEF     ?= $(basename $(POWER_NETLIST)).def
POWER_CORNER  ?= typ_1p20V_25C

POWER_LIBS    = $(call view,lib,sg13g2_stdcell_$(POWER_CORNER).lib) \
                $(foreach sram,$(SRAMS),$(call view,lib,$(sram)_$(POWER_CORNER).lib))
POWER_INPUTS  = $(POWER_NETLIST) $(POWER_SPEF) $(if $(filter placement,$(POWER_WIRES)),$(POWER_DEF)) \
                scripts/window_power.tcl
ACTIVITY_DIR := $(CHECKS)/activity_$(notdir $(basename $(POWER_NETLIST)))
POWER_DIR    := $(CHECKS)/power_$(notdir $(basename $(POWER_NETLIST)))_$(POWER_WIRES)_$(POWER_CORNER)

# $(call window_power,VCD,REPORT)
window_power = POWER_DESIGN=$(DESIGN) POWER_WIRES=$(POWER_WIRES) POWER_NETLIST=$(POWER_NETLIST) \
               POWER_SPEF=$(POWER_SPEF) POWER_DEF=$(POWER_DEF) POWER_SDC=$(SDC_FILE) \
               POWER_RC=$(PLATFORM)/setRC.tcl POWER_SCOPE=tb_$(DESIGN)/dut \
               POWER_LIBS="$(strip $(POWER_LIBS))" POWER_LEFS="$(strip $(TECH_LEF) $(CELL_LEFS))" \
               POWER_VCD=$(1) POWER_REPORT=$(2) $(call power_run,scripts/window_power.tcl,$(2:.json=.log))

IDLE_POWER = $(PYTHON) scripts/idle_power.py --figures $(ACTIVITY_DIR)/workload.log \
             --netlist $(POWER_NETLIST) --corner $(POWER_CORNER) \
             --wires '$(WIRE_SOURCE_$(POWER_WIRES))'

WIRE_SOURCE_spef      = SPEF, $(POWER_SPEF)
WIRE_SOURCE_placement = placement estimate, $(POWER_DEF)
WIRE_SOURCE_none      = none, pin loads only

$(ACTIVITY_DIR)/workload.vcd: $(POWER_NETLIST) $(WORKLOAD_BENCH)
	@mkdir -p $(@D)
	$(call workload_vcd,$(POWER_NETLIST),$@,$(ACTIVITY_DIR)/workload.log)

$(ACTIVITY_DIR)/full_load.vcd $(ACTIVITY_DIR)/idle.vcd &: $(ACTIVITY_DIR)/workload.vcd scripts/vcd_window.py
	$(PYTHON) scripts/vcd_window.py --vcd $< --figures $(ACTIVITY_DIR)/workload.log \
	    --window full_load $(ACTIVITY_DIR)/full_load.vcd --window idle $(ACTIVITY_DIR)/idle.vcd

$(POWER_DIR)/%.json: $(ACTIVITY_DIR)/%.vcd $(POWER_INPUTS)
	@mkdir -p $(@D)
	$(call window_power,$<,$@)

idle-power: $(POWER_DIR)/full_load.json $(POWER_DIR)/idle.json
	@$(IDLE_POWER) --full $(POWER_DIR)/full_load.json --idle $(POWER_DIR)/idle.json \
	    > $(POWER_DIR)/idle_power.rpt; status=$$?; cat $(POWER_DIR)/idle_power.rpt; exit $$status

# The bad case takes the full-load activity as the idle window's, and the
# ratio has to fail.
$(POWER_DIR)/bad/idle.json: $(ACTIVITY_DIR)/full_load.vcd $(POWER_INPUTS)
	@mkdir -p $(@D)
	$(call window_power,$<,$@)

idle-power-bad: $(POWER_DIR)/full_load.json $(POWER_DIR)/bad/idle.json
	@if $(IDLE_POWER) --full $(POWER_DIR)/full_load.json --idle $(POWER_DIR)/bad/idle.json \
	        > $(POWER_DIR)/bad/idle_power.rpt; then \
	    cat $(POWER_DIR)/bad/idle_power.rpt; echo "the idle power check passed a busy idle window"; false; \
	else \
	    tail -n 2 $(POWER_DIR)/bad/idle_power.rpt; \
	    echo "the idle power check refused the busy idle window, as it should"; \
	fi

# ----------------------------------------------------------------------------
# Supply feed points for the drop analysis
# ----------------------------------------------------------------------------
.PHONY: feed-points

feed-points: $(OUT)/$(FINAL_STAGE).odb
	FEED_ODB=$< FEED_TOML=signoff/$(DESIGN)_power.toml \
	    $(call pnr_run,$(FLOW)/feed_points.tcl,$(LOGS)/feed_points.log)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run of each revision on its final layout, then the
# project's own checks on the netlist and typical-corner parasitics that it
# extracted, the ECO revision's own reports, the model checks and the bad
# cases of every own check, then the same for the two revisions of release
# 1.1 (make arming-signoff), for the 150 MHz grade and its ECO revision
# (make grade-signoff, make grade-eco-signoff), for the compact derivative
# (make compact-signoff) and for the low-power version (make lp-signoff),
# and last the SRAM enable rules on every configuration's RTL (make
# sram-enables-all).
# Every step runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT      = $(BUILD)/signoff/$(DESIGN)
ECO_SIGNOFF_OUT  = $(BUILD)/signoff/$(ECO_DESIGN)

# $(call netlist_checks,SIGNOFF FOLDER,CHECKS FOLDER)
netlist_checks = CHECK_NETLIST=$(1)/layout/final.v CHECK_CHAINS=$(OUT)/scan_chains.txt \
                 POWER_NETLIST=$(1)/layout/final.v POWER_SPEF=$(1)/parasitics/typ_1p20V_25C.spef \
                 CHECKS=$(2)

BAD_CASES := check-floorplan-bad scan-sim-bad scan-balance-bad four-state-bad idle-power-bad \
             eco-check-floorplan-bad clock-network-bad views-check-bad gate-rules-bad periods-bad

.PHONY: signoff bad-cases

bad-cases: $(BAD_CASES)

signoff: final eco views arming arming-views
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-sim four-state idle-power; do \
	    $(MAKE) --no-print-directory $(call netlist_checks,$(SIGNOFF_OUT),$(OUT)/checks) $$check || status=1; \
	done; \
	$(SIGNOFF) run signoff/$(ECO_DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-sim four-state idle-power; do \
	    $(MAKE) --no-print-directory $(call netlist_checks,$(ECO_SIGNOFF_OUT),$(ECO_OUT)/checks) $$check || status=1; \
	done; \
	for check in clock-network eco-check-floorplan views-check gate-rules bad-cases arming-signoff \
	        grade-signoff grade-eco-signoff compact-signoff lp-signoff sram-enables-all \
	        scan-enable-timing; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan enable timing
# ----------------------------------------------------------------------------
# Worst shift-mode setup and hold from scan_en to the scan flops and to the
# clock gates, on each configuration's sign-off netlist and parasitics.
# Each entry is the configuration and its shift-mode constraints.
SCAN_ENABLE_RUNS := $(DESIGN):constraints/$(DESIGN)_shift.sdc \
                    $(DESIGN)_eco:eco/constraints/$(DESIGN)_eco_shift.sdc \
                    $(DESIGN)_arming:constraints/$(DESIGN)_shift.sdc \
                    $(DESIGN)_eco_arming:eco/constraints/$(DESIGN)_eco_shift.sdc \
                    $(DESIGN)_150:grade/constraints/$(DESIGN)_150_shift.sdc \
                    $(DESIGN)_150_eco:grade/eco/constraints/$(DESIGN)_150_eco_shift.sdc \
                    $(DESIGN)_compact:constraints/$(DESIGN)_shift.sdc \
                    $(DESIGN)_lp:constraints/$(DESIGN)_shift.sdc

.PHONY: scan-enable-timing

scan-enable-timing:
	@mkdir -p $(BUILD)/scan_enable
	@for run in $(SCAN_ENABLE_RUNS); do \
	    name=$${run%%:*}; sdc=$${run#*:}; \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        TIMING_CORNER=$$corner TIMING_SIGNOFF=$(abspath $(BUILD))/signoff/$$name TIMING_SDC=$(abspath .)/$$sdc \
	        TIMING_OUT=$(abspath $(BUILD))/scan_enable/$${name}_$$corner.rpt \
	            $(call pnr_run,scripts/scan_enable_timing.tcl,$(BUILD)/scan_enable/$${name}_$$corner.log) || exit 1; \
	        sed "s/^/$$name /" $(BUILD)/scan_enable/$${name}_$$corner.rpt; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/views.mk

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
include eco/eco.mk
include eco/clock.mk
include tb/gate_rules.mk
include eco/arming/arming.mk
include grade/grade.mk
include grade/eco/eco.mk
include compact/compact.mk
include tools/periods.mk
include tb/sram_enables.mk
include lp/lp.mk
include tb/lp_gates.mk
include tb/core_reset.mk
