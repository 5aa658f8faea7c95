# ============================================================================
# lp.mk  Low-power version and its trials, from sources to the layout
# ============================================================================

LP_DESIGN := $(DESIGN)_lp
LP_OUT    := $(BUILD)/$(LP_DESIGN)
LP_UNITS  := $(sort $(wildcard lp/rtl/*.v))
LP_CONFIG := signoff/$(LP_DESIGN).toml

# Trials in the order in which they apply to release 1.1's patched copy
LP_TRIAL_PATCHES := lp/trials/copies.patch lp/trials/read.patch lp/trials/regs.patch

LP_BASE_DEF = $(1)/base_floorplan.def
LP_TYPICAL_LIBS = $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib) \
                  $(foreach sram,$(SRAMS),$(call view,lib,$(sram)_typ_1p20V_25C.lib))

.PHONY: lp-src lp-sources-check lp-sources-check-bad lp-trials-check lp-trials-check-bad \
        lp-trials lp-ref lp-copies lp-read lp-regs lp-tree lp-table lp-route lp-clock-report lp-idle-power lp-recover lp-split lp-split-bad lp-split-route lp-split-recover \
        lp-signoff-lock lp-ci

# ----------------------------------------------------------------------------
# One build
# ----------------------------------------------------------------------------
# $(call lp_build,NAME,PATCHES,UNITS,SETTINGS): the configuration or trial
# NAME in build/puppis_trig_NAME, from release 1.1's patched copy with the
# patches applied and the units laid over it, with the settings file read
# after the base revision's (none keeps them)
define lp_build
$(1)_OUT      := $$(BUILD)/$$(DESIGN)_$(1)
$(1)_SETUP    := $(4) $$(FLOW)/sram_leads.tcl $$(SETUP)
$(1)_RUN       = BUILD_DIR=$$(abspath $$($(1)_OUT)) $(if $(4),FLOW_SETTINGS=$$(abspath $(4))) \
                 $$(call pnr_run,$$(1),$$(2))
$(1)_RTL      := $$(addprefix $$($(1)_OUT)/src/rtl/,$$(notdir $$(ARMING_RTL)))

$$($(1)_OUT)/stamps/src: $$(ARMING_SRC)/applied FORCE
	$$(call stamp,$$(ARMING_RTL) $(2) $(3),)

$$($(1)_OUT)/src/copied: $$($(1)_OUT)/stamps/src
	rm -rf $$($(1)_OUT)/src
	mkdir -p $$($(1)_OUT)/src/rtl $$($(1)_OUT)/logs
	cp $$(ARMING_RTL) $$($(1)_OUT)/src/rtl/
	for patch in $(2); do \
	    patch -p1 --no-backup-if-mismatch --quiet -d $$($(1)_OUT)/src < $$$$patch || exit 1; \
	done
	$(if $(3),cp $(3) $$($(1)_OUT)/src/rtl/)
	touch $$@

$$($(1)_RTL): $$($(1)_OUT)/src/copied ;

$$($(1)_OUT)/stamps/synth: $$($(1)_OUT)/src/copied FORCE
	$$(call stamp,$$($(1)_RTL) $$(SYNTH_SCRIPT) $$(SDC_FILES) $$(TECH_LEF) $$(CELL_LEFS) $$(SLOW_LIBS),$$(SYNTH_VERSION) $$(SYNTH_FLAGS))

$$($(1)_OUT)/1_synth.v: $$($(1)_OUT)/stamps/synth
	@mkdir -p $$($(1)_OUT)/synth $$($(1)_OUT)/logs
	RTL_FILES="$$($(1)_RTL)" SYNTH_DIR=$$(abspath $$($(1)_OUT))/synth SYNTH_NETLIST=$$(abspath $$@) \
	    $$(call synth_run,$$($(1)_OUT)/logs/1_synth.log)

$$($(1)_OUT)/base_floorplan.def: $$(OUT)/2_floorplan.odb grade/floorplan_def.py
	@mkdir -p $$($(1)_OUT)/logs
	$$(PYTHON) grade/floorplan_def.py --def $$(OUT)/2_floorplan.def $$(GRADE_MACROS) --out $$@ \
	    > $$($(1)_OUT)/logs/base_floorplan.log

$$($(1)_OUT)/stamps/floorplan: $$($(1)_OUT)/1_synth.v $$($(1)_OUT)/base_floorplan.def FORCE
	$$(call stamp,$$($(1)_OUT)/1_synth.v $$($(1)_OUT)/base_floorplan.def $$($(1)_SETUP) grade/floorplan.tcl \
	    $$(FLOW)/scan.tcl $$(FLOW)/pdn.tcl,$$(PNR_VERSION))

$$($(1)_OUT)/2_floorplan.odb: $$($(1)_OUT)/stamps/floorplan
	SYNTH_NETLIST=$$(abspath $$($(1)_OUT)/1_synth.v) FLOORPLAN_DEF=$$(abspath $$($(1)_OUT)/base_floorplan.def) \
	    $$(call $(1)_RUN,grade/floorplan.tcl,$$($(1)_OUT)/logs/2_floorplan.log)

$$($(1)_OUT)/scan_chains.txt: $$($(1)_OUT)/3_global.odb ;

$(foreach stage,5_cts 7_route 7_recover,$$(eval $$(call lp_keep,$(1),$(stage))))

# Measurement of a stage: clock arrivals and counts, timing by class, and
# power of the workload's full-load and idle windows
$$($(1)_OUT)/reports/measure_%.rpt $$($(1)_OUT)/%.v &: $$($(1)_OUT)/%.odb lp/measure.tcl
	MEASURE_STAGE=$$* MEASURE_TYPICAL_LIBS="$$(strip $$(LP_TYPICAL_LIBS))" \
	    $$(call $(1)_RUN,lp/measure.tcl,$$($(1)_OUT)/logs/measure_$$*.log)

$$($(1)_OUT)/reports/classes_%.rpt: $$($(1)_OUT)/%.odb grade/classes.tcl
	CLASS_STAGE=$$* $$(call $(1)_RUN,grade/classes.tcl,$$($(1)_OUT)/logs/classes_$$*.log)

$$($(1)_OUT)/power_%/workload.vcd: $$($(1)_OUT)/%.v $$(ARMING_BENCH)
	@mkdir -p $$(@D)
	$$(call check_sim,tb_puppis_trig,$$(ARMING_BENCH) $$< $$(CELL_MODELS),$$(NETLIST_SIM_FLAGS) -vcd $$@ \
	    +test=workload +seed=1 +period_ns=8,$$(@D)/workload.log,BENCH PASS)

$$($(1)_OUT)/power_%/full_load.vcd $$($(1)_OUT)/power_%/idle.vcd &: $$($(1)_OUT)/power_%/workload.vcd scripts/vcd_window.py
	$$(PYTHON) scripts/vcd_window.py --vcd $$< --figures $$(@D)/workload.log \
	    --window full_load $$(@D)/full_load.vcd --window idle $$(@D)/idle.vcd

$$($(1)_OUT)/power_%/window_full_load.json: $$($(1)_OUT)/power_%/full_load.vcd $$($(1)_OUT)/%.v scripts/window_power.tcl
	$$(call lp_window_power,$$($(1)_OUT)/$$*,$$<,$$@)

$$($(1)_OUT)/power_%/window_idle.json: $$($(1)_OUT)/power_%/idle.vcd $$($(1)_OUT)/%.v scripts/window_power.tcl
	$$(call lp_window_power,$$($(1)_OUT)/$$*,$$<,$$@)

$$($(1)_OUT)/trial_%.json: $$($(1)_OUT)/reports/measure_%.rpt $$($(1)_OUT)/reports/classes_%.rpt \
        $$($(1)_OUT)/power_%/window_full_load.json $$($(1)_OUT)/power_%/window_idle.json lp/trial_figures.py
	$$(PYTHON) lp/trial_figures.py --name $(1) --stage $$* --measure $$($(1)_OUT)/reports/measure_$$*.rpt \
	    --classes $$($(1)_OUT)/reports/classes_$$*.rpt --full $$($(1)_OUT)/power_$$*/window_full_load.json \
	    --idle $$($(1)_OUT)/power_$$*/window_idle.json --out $$@
endef

# $(call lp_keep,NAME,STAGE): the measurement's files stay after the run
define lp_keep
.SECONDARY: $$($(1)_OUT)/reports/measure_$(2).rpt $$($(1)_OUT)/$(2).v $$($(1)_OUT)/reports/classes_$(2).rpt \
            $$($(1)_OUT)/power_$(2)/workload.vcd $$($(1)_OUT)/power_$(2)/full_load.vcd \
            $$($(1)_OUT)/power_$(2)/idle.vcd $$($(1)_OUT)/power_$(2)/window_full_load.json \
            $$($(1)_OUT)/power_$(2)/window_idle.json
endef

# $(call lp_stage,NAME,DATABASE,FROM,SCRIPT,STEP)
define lp_stage
$$($(1)_OUT)/stamps/$(2): $$($(1)_OUT)/$(3).odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) $(4) $$(FLOW)/scan.tcl,$$(PNR_VERSION))

$$($(1)_OUT)/$(2).odb: $$($(1)_OUT)/stamps/$(2)
	$(5) $$(call $(1)_RUN,$(4),$$($(1)_OUT)/logs/$(2).log)
endef

# $(call lp_stages,NAME)
define lp_stages
$(call lp_stage,$(1),3_global,2_floorplan,$(FLOW)/place.tcl,PLACE_STEP=global)
$(call lp_stage,$(1),4_place,3_global,$(FLOW)/place.tcl,PLACE_STEP=detail)
$(call lp_stage,$(1),5_cts,4_place,$(FLOW)/cts.tcl,)
$(call lp_stage,$(1),6_groute,5_cts,$(FLOW)/route.tcl,ROUTE_STEP=global)
$(call lp_stage,$(1),7_route,6_groute,$(FLOW)/route.tcl,ROUTE_STEP=detail)
endef

# $(call lp_window_power,STAGE PATH,VCD,REPORT): power of one window with
# the placement estimate on the stage's DEF, or the flow's extraction after
# routing, at the typical corner
lp_window_power = POWER_DESIGN=$(DESIGN) POWER_WIRES=placement POWER_NETLIST=$(1).v POWER_DEF=$(1).def \
                  POWER_SPEF= POWER_SDC=$(abspath constraints/$(DESIGN)_func.sdc) \
                  POWER_RC=$(PLATFORM)/setRC.tcl POWER_SCOPE=tb_$(DESIGN)/dut \
                  POWER_LIBS="$(strip $(LP_TYPICAL_LIBS))" POWER_LEFS="$(strip $(TECH_LEF) $(CELL_LEFS))" \
                  POWER_VCD=$(2) POWER_REPORT=$(3) $(call power_run,scripts/window_power.tcl,$(3:.json=.log))

# ----------------------------------------------------------------------------
# Reference, trials and the version
# ----------------------------------------------------------------------------
$(eval $(call lp_build,lp_ref,,,))
$(eval $(call lp_build,lp_copies,lp/trials/copies.patch,,lp/trials/copies.tcl))
$(eval $(call lp_build,lp_read,lp/trials/read.patch,,lp/trials/read.tcl))
$(eval $(call lp_build,lp_regs,lp/trials/regs.patch,,lp/trials/regs.tcl))
$(eval $(call lp_build,lp_tree,,,lp/trials/tree.tcl))
$(eval $(call lp_build,lp,,$(LP_UNITS),lp/settings.tcl))

LP_TRIALS := lp_ref lp_copies lp_read lp_regs lp_tree lp

$(foreach trial,$(LP_TRIALS),$(eval $(call lp_stages,$(trial))))

LP_SRC := $(lp_OUT)/src
LP_RTL := $(lp_RTL)

lp-trials: $(foreach trial,$(LP_TRIALS),$(BUILD)/$(DESIGN)_$(trial)/trial_5_cts.json)

# One target for each trial and the reference
lp-ref lp-copies lp-read lp-regs lp-tree: lp-%: $(BUILD)/$(DESIGN)_lp_%/trial_5_cts.json

lp-table: lp-trials lp/trial_table.py
	$(PYTHON) lp/trial_table.py --reference $(BUILD)/$(DESIGN)_lp_ref/trial_5_cts.json \
	    $(foreach trial,$(filter-out lp_ref,$(LP_TRIALS)),--trial $(BUILD)/$(DESIGN)_$(trial)/trial_5_cts.json) \
	    | tee $(BUILD)/$(LP_DESIGN)_trials.rpt

lp-src: $(LP_SRC)/copied

# ----------------------------------------------------------------------------
# Sizing recovery on the routed version
# ----------------------------------------------------------------------------
LP_RECOVER_OUT      := $(BUILD)/$(DESIGN)_lp_recover
LP_RECOVER_SETTINGS := lp/trials/recover.tcl

$(LP_RECOVER_OUT)/stamps/7_recover: $(lp_OUT)/7_route.odb FORCE
	$(call stamp,$< $(LP_RECOVER_SETTINGS) $(lp_SETUP) lp/recover.tcl,$(PNR_VERSION))

$(LP_RECOVER_OUT)/7_recover.odb: $(LP_RECOVER_OUT)/stamps/7_recover
	@mkdir -p $(LP_RECOVER_OUT)/logs
	RECOVER_FROM=$(abspath $(lp_OUT)/7_route.odb) BUILD_DIR=$(abspath $(LP_RECOVER_OUT)) \
	    FLOW_SETTINGS=$(abspath $(LP_RECOVER_SETTINGS)) $(call pnr_run,lp/recover.tcl,$(LP_RECOVER_OUT)/logs/7_recover.log)

# ----------------------------------------------------------------------------
# Final views, picture and GDS of a routed build
# ----------------------------------------------------------------------------
# $(call lp_final,FOLDER,STAGE,SETTINGS)
define lp_final
$(1)/stamps/final: $(1)/$(2).odb FORCE
	$$(call stamp,$$< $(3) $$(SETUP) $$(FLOW)/final.tcl,$$(PNR_VERSION) $(2))

$(1)/final.def $(1)/final.v &: $(1)/stamps/final
	FINAL_STAGE=$(2) BUILD_DIR=$$(abspath $(1)) FLOW_SETTINGS=$$(abspath $(3)) \
	    $$(call pnr_run,$$(FLOW)/final.tcl,$(1)/logs/8_final.log)

$(1)/final.png: $(1)/final.def $$(FLOW)/image.tcl
	IMAGE_DEF=$$< IMAGE_PNG=$$@ $$(call view_run,$$(FLOW)/image.tcl,$(1)/logs/8_final_image.log)

$(1)/final.gds: $(1)/final.def $$(FLOW)/gds.py $$(GDS_FILES)
	$$(TIME) -o $(1)/logs/8_gds.log.time $$(PYTHON_EXE) $$(FLOW)/gds.py --def $$< \
	    --tech $$(PLATFORM)/sg13g2.lyt --map $$(PLATFORM)/sg13g2.map \
	    $$(foreach lef,$$(TECH_LEF) $$(CELL_LEFS),--lef $$(lef)) \
	    $$(foreach gds,$$(GDS_FILES),--gds $$(gds)) \
	    --top $$(DESIGN) --allow-empty '$$(GDS_ALLOW_EMPTY)' --out $$@ \
	    > $(1)/logs/8_gds.log 2>&1 || { tail -20 $(1)/logs/8_gds.log; false; }

$(1)/clock_network.txt: $(1)/$(2).odb $$(CLOCK_SCRIPT) $$(SETUP)
	BUILD_DIR=$$(abspath $(1)) CLOCK_DATABASE=$$(abspath $$<) CLOCK_TABLE=$$(abspath $$@) \
	    $$(call pnr_run,$$(CLOCK_SCRIPT),$(1)/logs/clock_network.log)
endef

$(eval $(call lp_final,$(lp_OUT),7_route,lp/settings.tcl))
$(eval $(call lp_final,$(LP_RECOVER_OUT),7_recover,$(LP_RECOVER_SETTINGS)))

# ----------------------------------------------------------------------------
# Power and timing by the sign-off
# ----------------------------------------------------------------------------
# The routed version without and with sizing recovery, each in a folder of
# its own. Release 1.1's figures come from its whole sign-off run.
LP_SIGNOFF = $(BUILD)/signoff/$(LP_DESIGN)

# $(call lp_signoff,FOLDER,OUT)
lp_signoff = $(SIGNOFF) run $(LP_CONFIG) --only power,timing -D final=$(1) --out $(2)

$(LP_SIGNOFF).route/report.json: $(lp_OUT)/final.def $(lp_OUT)/final.gds $(lp_OUT)/1_synth.v $(LP_SRC)/copied
	$(call lp_signoff,$(lp_OUT),$(@D)) || true
	@test -f $@ || { echo "no sign-off report in $(@D)"; false; }

$(LP_SIGNOFF).recover/report.json: $(LP_RECOVER_OUT)/final.def $(LP_RECOVER_OUT)/final.gds $(lp_OUT)/1_synth.v \
        $(LP_SRC)/copied
	$(call lp_signoff,$(LP_RECOVER_OUT),$(@D)) || true
	@test -f $@ || { echo "no sign-off report in $(@D)"; false; }

lp-route: $(lp_OUT)/final.png $(LP_SIGNOFF).route/report.json

# SRAM leads and every gated branch, the 66 added gates among them
$(lp_OUT)/checks/clock_network.rpt: $(lp_OUT)/7_route.odb grade/clock_report.tcl $(lp_SETUP)
	@mkdir -p $(@D)
	CLOCK_STAGE=7_route CLOCK_REPORT=$(abspath $@) $(call lp_RUN,grade/clock_report.tcl,$(@:.rpt=.log))

lp-clock-report: $(lp_OUT)/checks/clock_network.rpt

# Idle against full load on the routed version's sign-off netlist and
# parasitics, with release 1.1's patched testbench
lp_netlist_checks = CHECK_NETLIST=$(LP_SIGNOFF).route/layout/final.v CHECK_CHAINS=$(lp_OUT)/scan_chains.txt \
                    POWER_NETLIST=$(LP_SIGNOFF).route/layout/final.v \
                    POWER_SPEF=$(LP_SIGNOFF).route/parasitics/typ_1p20V_25C.spef \
                    CHECKS=$(lp_OUT)/checks WORKLOAD_BENCH=$(ARMING_BENCH)

lp-idle-power: $(LP_SIGNOFF).route/report.json $(ARMING_BENCH)
	$(MAKE) --no-print-directory $(lp_netlist_checks) idle-power

lp-recover: $(LP_RECOVER_OUT)/final.png $(LP_SIGNOFF).recover/report.json

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------
# $(call power_split,SIGN-OFF FOLDER,CLOCK TABLE,TITLE,REPORT)
power_split = $(PYTHON) scripts/power_split.py --report $(1)/report.json --instances $(1)/power/instances.tsv \
              --activity $(1)/activity/activity.tcl --netlist $(1)/layout/final.v --clock-network $(2) \
              $(foreach lef,$(CELL_LEFS),--lef $(lef)) --period-ns 8 --title '$(3)' > $(4)

ARMING_SIGNOFF := $(BUILD)/signoff/$(ARMING_DESIGN)

# Release 1.1's split reads its whole sign-off run (make signoff).
lp-split: $(ARMING_OUT)/clock_network/arming.txt
	@mkdir -p $(LP_OUT)
	$(call power_split,$(ARMING_SIGNOFF),$<,release 1.1 base revision with arming,$(LP_OUT)/split_release_1_1.rpt) \
	    || { cat $(LP_OUT)/split_release_1_1.rpt; false; }
	@cat $(LP_OUT)/split_release_1_1.rpt

# The bad case drops the clock group from a copy of the report, and the
# split has to refuse it.
lp-split-bad: $(ARMING_OUT)/clock_network/arming.txt
	@rm -rf $(LP_OUT)/bad/split && mkdir -p $(LP_OUT)/bad/split
	cp -r $(ARMING_SIGNOFF)/power $(ARMING_SIGNOFF)/activity $(ARMING_SIGNOFF)/layout $(LP_OUT)/bad/split/
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    del report['checks']['power']['figures']['clock_power_mw']; json.dump(report, open(sys.argv[2], 'w'))" \
	    $(ARMING_SIGNOFF)/report.json $(LP_OUT)/bad/split/report.json
	@if $(call power_split,$(LP_OUT)/bad/split,$<,bad case,$(LP_OUT)/bad/split/split.rpt); then \
	    cat $(LP_OUT)/bad/split/split.rpt; echo "the power split passed a report without its clock group"; false; \
	elif grep -q 'POWER SPLIT FAIL: .*clock_power_mw' $(LP_OUT)/bad/split/split.rpt; then \
	    cat $(LP_OUT)/bad/split/split.rpt; echo "the power split refused the report without its clock group, as it should"; \
	else \
	    cat $(LP_OUT)/bad/split/split.rpt; echo "the power split failed, but not on the missing group"; false; \
	fi

lp-split-route: $(LP_SIGNOFF).route/report.json $(lp_OUT)/clock_network.txt
	$(call power_split,$(LP_SIGNOFF).route,$(lp_OUT)/clock_network.txt,low-power version routed,$(LP_OUT)/split_route.rpt)
	@cat $(LP_OUT)/split_route.rpt

lp-split-recover: $(LP_SIGNOFF).recover/report.json $(LP_RECOVER_OUT)/clock_network.txt
	$(call power_split,$(LP_SIGNOFF).recover,$(LP_RECOVER_OUT)/clock_network.txt,low-power version routed with sizing recovery,$(LP_OUT)/split_recover.rpt)
	@cat $(LP_OUT)/split_recover.rpt

# ----------------------------------------------------------------------------
# Source checks
# ----------------------------------------------------------------------------
LP_SOURCE_CHECK = $(PYTHON) grade/check_sources.py --owner 'low-power version' --release $(ARMING_SRC)/rtl --own lp/rtl

lp-sources-check: $(lp_OUT)/src/copied
	$(LP_SOURCE_CHECK) --copy $(lp_OUT)/src/rtl

# The bad case changes one character of pt_loader.v, which the version does
# not own, in a copy of the sources, and the check has to refuse it.
lp-sources-check-bad: $(lp_OUT)/src/copied
	@rm -rf $(lp_OUT)/bad/src && mkdir -p $(lp_OUT)/bad/src
	cp $(lp_OUT)/src/rtl/*.v $(lp_OUT)/bad/src/
	sed -i '0,/coef/s//coex/' $(lp_OUT)/bad/src/pt_loader.v
	@if $(LP_SOURCE_CHECK) --copy $(lp_OUT)/bad/src > $(lp_OUT)/bad/sources.log 2>&1; then \
	    cat $(lp_OUT)/bad/sources.log; echo "the source check passed a changed pt_loader.v"; false; \
	elif grep -q '^pt_loader.v .*DIFFERENT' $(lp_OUT)/bad/sources.log; then \
	    grep DIFFERENT $(lp_OUT)/bad/sources.log; echo "the source check refused the changed pt_loader.v, as it should"; \
	else \
	    cat $(lp_OUT)/bad/sources.log; echo "the source check failed, but not on pt_loader.v"; false; \
	fi

# The trials' patches applied together to release 1.1's copy give the
# version's own units exactly.
# $(call lp_trials_check,PATCHES,FOLDER)
lp_trials_check = rm -rf $(2) && mkdir -p $(2)/rtl && cp $(ARMING_RTL) $(2)/rtl/ \
                  && for patch in $(1); do patch -p1 --no-backup-if-mismatch --quiet -d $(2) < $$patch || exit 1; done \
                  && $(LP_SOURCE_CHECK) --copy $(2)/rtl

lp-trials-check: $(ARMING_SRC)/applied
	$(call lp_trials_check,$(LP_TRIAL_PATCHES),$(LP_OUT)/trials_check)

# The bad case leaves out the read path's patch, and the check has to refuse
# the version's pt_ring.v.
lp-trials-check-bad: $(ARMING_SRC)/applied
	@mkdir -p $(LP_OUT)/bad
	@if ( $(call lp_trials_check,lp/trials/copies.patch lp/trials/regs.patch,$(LP_OUT)/bad/trials_check) ) \
	        > $(LP_OUT)/trials_check_bad.log 2>&1; then \
	    cat $(LP_OUT)/trials_check_bad.log; echo "the trials check passed without the read path's patch"; false; \
	elif grep -q '^pt_ring.v .*DIFFERENT' $(LP_OUT)/trials_check_bad.log; then \
	    grep DIFFERENT $(LP_OUT)/trials_check_bad.log; echo "the trials check refused the missing patch, as it should"; \
	else \
	    cat $(LP_OUT)/trials_check_bad.log; echo "the trials check failed, but not on pt_ring.v"; false; \
	fi

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
.PHONY: lp-gate-rules lp-gate-rules-bad lp-sram-enables

lp-signoff-lock:
	$(SIGNOFF) run $(LP_CONFIG) --only lock --out $(BUILD)/signoff/$(LP_DESIGN).lock

# Rules of the three root gates, as for release 1.1
lp-gate-rules: $(addprefix lp-gate-rules-,$(ARMING_BENCH_TESTS))

lp-gate-rules-%: $(LP_SRC)/copied $(ARMING_BENCH)
	@mkdir -p $(lp_OUT)/gate_rules
	$(call check_sim,tb_gate_rules,tb/tb_gate_rules.sv $(ARMING_BENCH) $(LP_RTL) tb/cells/*.v, \
	    +test=$* +seed=1 +period_ns=8,$(lp_OUT)/gate_rules/$*.log,BENCH PASS)
	@grep 'data path gate:' $(lp_OUT)/gate_rules/$*.log

lp-gate-rules-bad: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call gate_always_on,$(LP_RTL),$(lp_OUT)/bad/gate_always_on,8)

lp-sram-enables: $(addprefix lp-sram-enables-,$(ARMING_BENCH_TESTS))

lp-sram-enables-%: $(LP_SRC)/copied $(ARMING_BENCH)
	$(call sram_enables_run,$(ARMING_BENCH) $(LP_RTL),$(RING_LANE_SRAMS),8,$(lp_OUT)/sram_enables)

lp-ci: lp-sources-check lp-sources-check-bad lp-trials-check lp-trials-check-bad lp-signoff-lock \
       lp-gate-rules lp-gate-rules-bad lp-sram-enables

# ----------------------------------------------------------------------------
# Checks of the routed version
# ----------------------------------------------------------------------------
.PHONY: lp-final lp-final-floorplan lp-final-floorplan-bad lp-routed-check lp-routed-check-bad \
        lp-clock-report-bad lp-netlist-checks lp-scan-gate-bad lp-arrival lp-arrival-bad lp-floors lp-floors-bad

LP_CHECKS := $(lp_OUT)/checks
LP_BAD    := $(lp_OUT)/bad

lp-final: $(lp_OUT)/final.def $(lp_OUT)/final.png $(lp_OUT)/final.gds

# Outline, rows, tracks, pins in their order, supply straps, macros and the
# trigger-event region against release 1.1's routed base revision, and the
# feed points where the chip's straps cross the version's grid against the
# base revision's
lp-final-floorplan: $(lp_OUT)/final.def $(ARMING_OUT)/final.def grade/compare_floorplan.py $(FLOW)/feed_points.tcl
	$(PYTHON) grade/compare_floorplan.py $(ARMING_OUT)/final.def $(lp_OUT)/final.def
	@mkdir -p $(LP_CHECKS)
	FEED_ODB=$(abspath $(lp_OUT)/7_route.odb) FEED_TOML=$(abspath $(LP_CHECKS)/feed_points.toml) \
	    $(call lp_RUN,$(FLOW)/feed_points.tcl,$(LP_CHECKS)/feed_points.log)
	@diff signoff/$(DESIGN)_power.toml $(LP_CHECKS)/feed_points.toml > $(LP_CHECKS)/feed_points.diff \
	    || { head $(LP_CHECKS)/feed_points.diff; echo "FAIL: the feed points differ from the base revision's"; false; }
	@echo "PASS: $$(grep -c '^ *\["TopMetal1"' $(LP_CHECKS)/feed_points.toml) feed points, the same as the base revision's"

# The bad case moves trig_valid along the north edge, and the comparison
# has to refuse it.
lp-final-floorplan-bad: $(lp_OUT)/final.def $(ARMING_OUT)/final.def grade/compare_floorplan.py
	@mkdir -p $(LP_BAD)
	awk '/^ *- trig_valid \+ NET/ { pin = 1 } \
	     pin && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9]+ /, "( 100000 "); pin = 0 } { print }' \
	    $(lp_OUT)/final.def > $(LP_BAD)/final_pin_moved.def
	@if $(PYTHON) grade/compare_floorplan.py $(ARMING_OUT)/final.def $(LP_BAD)/final_pin_moved.def \
	        > $(LP_BAD)/final_floorplan.log 2>&1; then \
	    cat $(LP_BAD)/final_floorplan.log; echo "the floorplan comparison passed a moved pin"; false; \
	elif grep -q '^pins .*DIFFERENT' $(LP_BAD)/final_floorplan.log; then \
	    grep -E 'DIFFERENT|FAIL' $(LP_BAD)/final_floorplan.log; \
	    echo "the floorplan comparison refused the moved pin, as it should"; \
	else \
	    cat $(LP_BAD)/final_floorplan.log; echo "the floorplan comparison failed, but not on the pins"; false; \
	fi

# Utilization of the routed cells and SRAMs, macros, halos, pins,
# trigger-event registers, chains and layers against the base revision's
# plan
LP_ROUTED_CHECK = $(PYTHON) scripts/check_floorplan.py --routed --plan $(OUT)/floorplan.json \
                  --chains $(lp_OUT)/scan_chains.txt $(foreach lef,$(CELL_LEFS),--lef $(lef))

lp-routed-check: $(lp_OUT)/final.def $(OUT)/3_global.odb
	$(LP_ROUTED_CHECK) --def $(lp_OUT)/final.def

# The bad case counts the 8-site fill cells as decoupling cells of the same
# size, and the utilization has to fail.
lp-routed-check-bad: $(lp_OUT)/final.def $(OUT)/3_global.odb
	@mkdir -p $(LP_BAD)
	sed 's/ sg13g2_fill_8 / sg13g2_decap_8 /' $(lp_OUT)/final.def > $(LP_BAD)/decap.def
	@if $(LP_ROUTED_CHECK) --def $(LP_BAD)/decap.def > $(LP_BAD)/routed_check.log 2>&1; then \
	    cat $(LP_BAD)/routed_check.log; echo "the floorplan check passed the fill counted as cells"; false; \
	elif grep -q 'routed cells and SRAMs fill' $(LP_BAD)/routed_check.log; then \
	    grep -A1 'FAIL  utilization' $(LP_BAD)/routed_check.log; \
	    echo "the floorplan check refused the fill counted as cells, as it should"; \
	else \
	    cat $(LP_BAD)/routed_check.log; echo "the floorplan check failed, but not on utilization"; false; \
	fi

# The read gate clocks the ring read's registers late until the tree is
# built, so the placed database passes. The bad case times the routed
# version at the 150 MHz grade's period instead, with the grade's settings
# read after the version's, and the ring read has to fail there.
lp-clock-report-bad: $(lp_OUT)/7_route.odb grade/clock_report.tcl $(lp_SETUP) grade/settings.tcl
	@mkdir -p $(LP_BAD)
	printf 'source %s\nsource %s\n' $(abspath lp/settings.tcl) $(abspath grade/settings.tcl) > $(LP_BAD)/grade_period.tcl
	@if CLOCK_STAGE=7_route CLOCK_REPORT=$(abspath $(LP_BAD))/clock_network.rpt BUILD_DIR=$(abspath $(lp_OUT)) \
	        FLOW_SETTINGS=$(abspath $(LP_BAD))/grade_period.tcl \
	        $(call pnr_run,grade/clock_report.tcl,$(LP_BAD)/clock_network.log) > /dev/null 2>&1; then \
	    echo "the clock report passed the ring read at the grade's period"; false; \
	elif grep -q 'CLOCK REPORT FAIL' $(LP_BAD)/clock_network.rpt; then \
	    tail -2 $(LP_BAD)/clock_network.rpt; \
	    echo "the clock report refused the ring read at the grade's period, as it should"; \
	else \
	    tail -5 $(LP_BAD)/clock_network.log; echo "the clock report failed, but not on the ring read"; false; \
	fi

# Scan shift, four-state reset and idle power on the netlist and parasitics
# that the version's whole sign-off run extracted
LP_SIGNOFF_NETLIST = $(LP_SIGNOFF)/layout/final.v
lp_signoff_checks = CHECK_NETLIST=$(LP_SIGNOFF_NETLIST) CHECK_CHAINS=$(lp_OUT)/scan_chains.txt \
                    POWER_NETLIST=$(LP_SIGNOFF_NETLIST) POWER_SPEF=$(LP_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
                    CHECKS=$(LP_CHECKS) WORKLOAD_BENCH=$(ARMING_BENCH) \
                    FOUR_STATE_RTL="scripts/four_state_tb.sv $(LP_RTL) tb/cells/*.v"

lp-netlist-checks: $(LP_SRC)/copied $(ARMING_BENCH)
	@status=0; \
	for check in scan-sim four-state idle-power scan-sim-bad four-state-bad idle-power-bad; do \
	    $(MAKE) --no-print-directory $(lp_signoff_checks) $$check || status=1; \
	done; \
	exit $$status

# The added gates pass the clock in shift through their test enable. The bad
# case ties low the test enable of the first copy gate of lane pair 0, whose
# registers then take no shift edge, and the chain that holds them has to
# lose the pattern.
LP_SCAN_GATE := u_datapath.u_settings.g_pair[0].g_group[0].u_copy_gate.u_cell

lp-scan-gate-bad: CHECK_CHAINS = $(lp_OUT)/scan_chains.txt
lp-scan-gate-bad: $(LP_SIGNOFF)/report.json
	@mkdir -p $(LP_BAD)
	awk -v gate='\\$(LP_SCAN_GATE) ' 'index($$0, gate) { inside = 1 } \
	     inside && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'\''b0)"); inside = 0 } { print }' \
	    $(LP_SIGNOFF_NETLIST) > $(LP_BAD)/copy_gate_test_low.v
	@diff $(LP_SIGNOFF_NETLIST) $(LP_BAD)/copy_gate_test_low.v | grep -c "^>" | grep -qx 1 \
	    || { echo "the netlist holds no test enable of $(LP_SCAN_GATE) to tie"; false; }
	@if $(call SCAN_SIM,$(LP_BAD)/copy_gate_test_low.v,$(LP_BAD)/scan_gate.log) > /dev/null; then \
	    echo "the scan shift passed a copy gate with its test enable tied low"; false; \
	elif grep -q '^ERROR' $(LP_BAD)/scan_gate.log; then \
	    grep -m3 '^ERROR' $(LP_BAD)/scan_gate.log; \
	    echo "the scan shift refused the copy gate with its test enable tied low, as it should"; \
	else \
	    tail -5 $(LP_BAD)/scan_gate.log; echo "the scan shift failed, but not on a chain"; false; \
	fi

# Mean register clock arrival of each clock in func at the slow, typical and
# fast corners, from the sign-off runs of the version and of release 1.1's
# base revision. The bad case moves release 1.1's figures 60 ps earlier,
# away from the version's, which all lie later.
LP_ARRIVAL = $(PYTHON) lp/check_arrival.py --version $(LP_SIGNOFF)/report.json \
             --reference $(ARMING_SIGNOFF)/report.json --clock clk_core --clock clk_apb --tolerance-ps 50

lp-arrival: lp/check_arrival.py
	$(LP_ARRIVAL)

lp-arrival-bad: lp/check_arrival.py
	@mkdir -p $(LP_BAD)
	@if $(LP_ARRIVAL) --shift-ps -60 > $(LP_BAD)/arrival.log 2>&1; then \
	    cat $(LP_BAD)/arrival.log; echo "the arrival check passed release 1.1's arrivals moved by 60 ps"; false; \
	elif grep -q '^FAIL' $(LP_BAD)/arrival.log; then \
	    grep -E '^ *clk|^FAIL' $(LP_BAD)/arrival.log; \
	    echo "the arrival check refused release 1.1's arrivals moved by 60 ps, as it should"; \
	else \
	    cat $(LP_BAD)/arrival.log; echo "the arrival check failed, but not on an arrival"; false; \
	fi

# Worst setup slack of each class at the slow corner, timed on the sign-off
# runs' own parasitics, against the floors of the specification, section
# 12.4. The flow's figures stand beside them. The bad case raises the floor
# of FIR edge 2 to 3 ns.
$(lp_OUT)/reports/classes_7_route_signoff.rpt: $(lp_OUT)/7_route.odb $(LP_SIGNOFF)/report.json grade/classes.tcl
	CLASS_STAGE=7_route CLASS_PARASITICS=$(abspath $(LP_SIGNOFF))/parasitics \
	    $(call lp_RUN,grade/classes.tcl,$(lp_OUT)/logs/classes_7_route_signoff.log)

$(ARMING_OUT)/reports/classes_arming_route_signoff.rpt: $(ARMING_OUT)/arming_route.odb $(ARMING_SIGNOFF)/report.json \
        grade/classes.tcl
	CLASS_STAGE=arming_route CLASS_PARASITICS=$(abspath $(ARMING_SIGNOFF))/parasitics BUILD_DIR=$(abspath $(ARMING_OUT)) \
	    $(call pnr_run,grade/classes.tcl,$(ARMING_OUT)/logs/classes_arming_route_signoff.log)

LP_CLASS_REPORTS := $(lp_OUT)/reports/classes_7_route_signoff.rpt $(lp_OUT)/reports/classes_7_route.rpt \
                    $(ARMING_OUT)/reports/classes_arming_route_signoff.rpt
LP_FLOORS = $(PYTHON) lp/check_floors.py --version $(lp_OUT)/reports/classes_7_route_signoff.rpt \
            --flow $(lp_OUT)/reports/classes_7_route.rpt \
            --release $(ARMING_OUT)/reports/classes_arming_route_signoff.rpt --cap-ns 0.4 \
            --floor 'trigger-event port=1.5' --floor 'ADC port=1.0'

lp-floors: $(LP_CLASS_REPORTS) lp/check_floors.py
	$(LP_FLOORS)

lp-floors-bad: $(LP_CLASS_REPORTS) lp/check_floors.py
	@mkdir -p $(LP_BAD)
	@if $(LP_FLOORS) --floor 'FIR edge 2=3.0' > $(LP_BAD)/floors.log 2>&1; then \
	    cat $(LP_BAD)/floors.log; echo "the floors check passed FIR edge 2 below a floor of 3 ns"; false; \
	elif grep -q '^FAIL: FIR edge 2 ' $(LP_BAD)/floors.log; then \
	    grep -E '^ *FIR edge 2 |^FAIL' $(LP_BAD)/floors.log; \
	    echo "the floors check refused FIR edge 2 below a floor of 3 ns, as it should"; \
	else \
	    cat $(LP_BAD)/floors.log; echo "the floors check failed, but not on FIR edge 2"; false; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Named after the version and written from the base revision's constraints,
# which it keeps. The cell inside is puppis_trig, and the scan chain order
# goes with the views.
$(eval $(call revision_views,lp,$(LP_DESIGN),$(lp_OUT),7_route,constraints,,$(DESIGN)))
$(eval $(call views_check_bad,lp,$(LP_DESIGN),views-check-lp-bad))

$(lp_OUT)/views/scan_chains.txt: $(lp_OUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: lp-views

lp-views: views-lp $(lp_OUT)/views/scan_chains.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
LP_BAD_CASES := lp-sources-check-bad lp-trials-check-bad lp-final-floorplan-bad lp-routed-check-bad \
                lp-clock-report-bad lp-scan-gate-bad lp-arrival-bad lp-floors-bad lp-gate-rules-bad views-check-lp-bad

# The whole sign-off run of the version, then its own checks, its rules and
# bad cases
lp-signoff: lp-final lp-views $(ARMING_OUT)/final.def
	@status=0; \
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in lp-netlist-checks lp-sources-check lp-trials-check lp-final-floorplan lp-routed-check \
	        lp-clock-report lp-arrival lp-floors views-check-lp lp-gate-rules lp-sram-enables lp-gates-ci \
	        $(LP_BAD_CASES); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
