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

# ----------------------------------------------------------------------------
# ECO on each routed revision
# ----------------------------------------------------------------------------
# $(call arming_revision,NAME,OUT,START FOLDER,START DATABASE,SETUP FILES)
# The plan step adds, connects and legalizes the cells and routes them
# globally. The route step routes them in detail and writes the layout.
define arming_revision
$(2)/plan/edits.tcl $(2)/scan_chains.txt $(2)/plan/new_registers.txt &: $(3)/final.v $(3)/final.def \
        $(ARMING_OUT)/1_synth.v $(OUT)/scan_chains.txt eco/arming/plan.py
	@mkdir -p $(2)/plan $(2)/logs
	$(PYTHON) eco/arming/plan.py --netlist $(3)/final.v --def $(3)/final.def \
	    --synth $(ARMING_OUT)/1_synth.v --chains $(OUT)/scan_chains.txt --tcl $(2)/plan/edits.tcl \
	    --chains-out $(2)/scan_chains.txt --registers $(2)/plan/new_registers.txt \
	    --report $(2)/plan/plan.rpt > $(2)/logs/plan.log

$(2)/stamps/plan: $(2)/plan/edits.tcl $(4) FORCE
	$$(call stamp,$(2)/plan/edits.tcl $(4) $(5) eco/arming/arming.tcl,$(PNR_VERSION))

$(2)/arming_plan.odb: $(2)/stamps/plan
	ARMING_STEP=plan $(call arming_run,$(1),$(2),$(4),$(2)/logs/arming_plan.log)

$(2)/stamps/route: $(2)/arming_plan.odb FORCE
	$$(call stamp,$(2)/arming_plan.odb $(5) eco/arming/arming.tcl,$(PNR_VERSION))

$(2)/final.def $(2)/final.v &: $(2)/stamps/route
	ARMING_STEP=route $(call arming_run,$(1),$(2),$(4),$(2)/logs/arming_route.log)

$(2)/final.gds: $(2)/final.def $(FLOW)/gds.py $(GDS_FILES)
	$$(TIME) -o $(2)/logs/gds.log.time $$(PYTHON_EXE) $(FLOW)/gds.py --def $$< \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $$(foreach lef,$$(TECH_LEF) $$(CELL_LEFS),--lef $$(lef)) \
	    $$(foreach gds,$$(GDS_FILES),--gds $$(gds)) \
	    --top $(DESIGN) --allow-empty '$$(GDS_ALLOW_EMPTY)' --out $$@ \
	    > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; false; }

$(2)/final.png: $(2)/final.def $(FLOW)/image.tcl
	IMAGE_DEF=$$< IMAGE_PNG=$$@ $$(call view_run,$(FLOW)/image.tcl,$(2)/logs/final_image.log)
endef

# $(call arming_run,NAME,OUT,START DATABASE,LOG)
arming_run = BUILD_DIR=$(abspath $(2)) BASE_BUILD_DIR=$(abspath $(OUT)) ARMING_REVISION=$(1) \
             ARMING_START_DB=$(abspath $(3)) ARMING_EDITS=$(abspath $(2))/plan/edits.tcl \
             $(call pnr_run,eco/arming/arming.tcl,$(4))

ARMING_SETUP := eco/setup.tcl $(SETUP) $(ECO_SDCS)

$(eval $(call arming_revision,base,$(ARMING_OUT),$(OUT),$(OUT)/7_route.odb,$(ARMING_SETUP)))
$(eval $(call arming_revision,eco,$(ECO_ARMING_OUT),$(ECO_OUT),$(ECO_OUT)/eco_route.odb,$(ARMING_SETUP)))

.PHONY: arming-plan arming

arming-plan: $(ARMING_OUT)/arming_plan.odb $(ECO_ARMING_OUT)/arming_plan.odb

arming: $(foreach out,$(ARMING_OUT) $(ECO_ARMING_OUT),$(out)/final.def $(out)/final.png $(out)/final.gds)

# ----------------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------------
# $(call arming_equivalence,OUT)
define arming_equivalence
$(1)/equivalence/passed: $(1)/final.v $(ARMING_OUT)/1_synth.v $(EQUIV_SCRIPT)
	RTL_FILES="$(ARMING_RTL)" SYNTH_DIR=$(abspath $(ARMING_OUT))/synth \
	    $$(call equiv_run,$(1)/final.v,$(1)/equivalence,$(1)/logs/equivalence.log)
	touch $$@
endef

$(foreach out,$(ARMING_OUT) $(ECO_ARMING_OUT),$(eval $(call arming_equivalence,$(out))))

.PHONY: arming-equivalence

arming-equivalence: $(ARMING_OUT)/equivalence/passed $(ECO_ARMING_OUT)/equivalence/passed

# ----------------------------------------------------------------------------
# Clock network against the start
# ----------------------------------------------------------------------------
# The start tables are those of make clock-network. Only the named new
# registers may appear as new sinks.
ARMING_CLOCK_COMPARE = $(PYTHON) scripts/compare_clock_network.py --names start,arming

$(ARMING_OUT)/clock_network/arming.txt: $(ARMING_OUT)/arming_route.odb $(CLOCK_SCRIPT) $(SETUP)
	@mkdir -p $(@D)
	$(call clock_table,$<,$@,$(@D)/arming.log)

$(ECO_ARMING_OUT)/clock_network/arming.txt: $(ECO_ARMING_OUT)/arming_route.odb $(CLOCK_SCRIPT) $(SETUP)
	@mkdir -p $(@D)
	$(call clock_table,$<,$@,$(@D)/arming.log)

$(ARMING_OUT)/arming_route.odb: $(ARMING_OUT)/final.def ;
$(ECO_ARMING_OUT)/arming_route.odb: $(ECO_ARMING_OUT)/final.def ;

.PHONY: arming-clock-network arming-clock-network-bad

arming-clock-network: $(CLOCK_DIR)/base.txt $(CLOCK_DIR)/eco.txt \
        $(ARMING_OUT)/clock_network/arming.txt $(ECO_ARMING_OUT)/clock_network/arming.txt
	@status=0; \
	for pair in $(CLOCK_DIR)/base.txt:$(ARMING_OUT) $(CLOCK_DIR)/eco.txt:$(ECO_ARMING_OUT); do \
	    start=$${pair%%:*}; out=$${pair##*:}; echo "== $$out against $$start"; \
	    $(ARMING_CLOCK_COMPARE) --base $$start --eco $$out/clock_network/arming.txt \
	        --new-registers $$out/plan/new_registers.txt --report $$out/clock_network/clock_network.rpt \
	        || status=1; \
	done; exit $$status

# The bad case leaves the last new register out of the list, and the
# comparison has to refuse its sink.
arming-clock-network-bad: $(CLOCK_DIR)/base.txt $(ARMING_OUT)/clock_network/arming.txt
	@mkdir -p $(ARMING_OUT)/clock_network/bad
	sed '$$d' $(ARMING_OUT)/plan/new_registers.txt > $(ARMING_OUT)/clock_network/bad/new_registers.txt
	@if $(ARMING_CLOCK_COMPARE) --base $(CLOCK_DIR)/base.txt --eco $(ARMING_OUT)/clock_network/arming.txt \
	        --new-registers $(ARMING_OUT)/clock_network/bad/new_registers.txt \
	        --report $(ARMING_OUT)/clock_network/bad/clock_network.rpt > $(ARMING_OUT)/clock_network/bad/compare.log 2>&1; then \
	    cat $(ARMING_OUT)/clock_network/bad/compare.log; echo "the comparison passed an unnamed new sink"; false; \
	elif grep 'only in arming' $(ARMING_OUT)/clock_network/bad/compare.log; then \
	    echo "the comparison refused the unnamed new sink, as it should"; \
	else \
	    cat $(ARMING_OUT)/clock_network/bad/compare.log; echo "the comparison failed, but not on the sink"; false; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views of each arming revision are written as for release 1.0 into its
# own folder, under the name of the revision that it starts from, whose
# constraints it keeps. The new scan chain order goes with them.
$(eval $(call revision_views,arming,$(DESIGN),$(ARMING_OUT),arming_route,constraints))
$(eval $(call revision_views,eco_arming,$(DESIGN)_eco,$(ECO_ARMING_OUT),arming_route,eco/constraints))

$(ARMING_OUT)/views/scan_chains.txt: $(ARMING_OUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO_ARMING_OUT)/views/scan_chains.txt: $(ECO_ARMING_OUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: arming-views arming-views-check

arming-views: views-arming views-eco_arming $(ARMING_OUT)/views/scan_chains.txt $(ECO_ARMING_OUT)/views/scan_chains.txt

arming-views-check: views-check-arming views-check-eco_arming

# ----------------------------------------------------------------------------
# Sign-off of the arming revisions
# ----------------------------------------------------------------------------
ARMING_SIGNOFF_OUT     = $(BUILD)/signoff/$(ARMING_DESIGN)
ECO_ARMING_SIGNOFF_OUT = $(BUILD)/signoff/$(ECO_ARMING_DESIGN)

# $(call arming_netlist_checks,SIGNOFF FOLDER,REVISION FOLDER): the
# four-state check reads the patched RTL, and the workload run the
# patched testbench
arming_netlist_checks = CHECK_NETLIST=$(1)/layout/final.v CHECK_CHAINS=$(2)/scan_chains.txt \
                        POWER_NETLIST=$(1)/layout/final.v POWER_SPEF=$(1)/parasitics/typ_1p20V_25C.spef \
                        CHECKS=$(2)/checks WORKLOAD_BENCH=$(ARMING_BENCH) \
                        FOUR_STATE_RTL="scripts/four_state_tb.sv $(ARMING_RTL) tb/cells/*.v"

ARMING_BAD_CASES := arming-clock-network-bad

.PHONY: arming-signoff arming-netlist-checks signoff-arming-function signoff-eco-arming-lock

arming-signoff: arming arming-views
	@status=0; \
	for name in $(ARMING_DESIGN) $(ECO_ARMING_DESIGN); do \
	    $(SIGNOFF) run signoff/$$name.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in arming-netlist-checks arming-equivalence arming-clock-network arming-views-check \
	        arming-gate-rules $(ARMING_BAD_CASES); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Scan shift, four-state and idle power of both revisions, on the netlist
# and parasitics that their sign-off runs extracted
arming-netlist-checks:
	@status=0; \
	for pair in $(ARMING_DESIGN):$(ARMING_OUT) $(ECO_ARMING_DESIGN):$(ECO_ARMING_OUT); do \
	    name=$${pair%%:*}; out=$${pair##*:}; \
	    for check in scan-sim four-state idle-power; do \
	        $(MAKE) --no-print-directory $(call arming_netlist_checks,$(BUILD)/signoff/$$name,$$out) \
	            $$check || status=1; \
	    done; \
	done; \
	exit $$status

# Continuous integration runs the function checks of the patched RTL and
# testbench, and the lock check of the ECO revision with arming.
signoff-arming-function: arming-src
	$(SIGNOFF) run signoff/$(ARMING_DESIGN).toml --only $(SIGNOFF_FUNCTION) \
	    --out $(BUILD)/signoff/$(ARMING_DESIGN).function

signoff-eco-arming-lock:
	$(SIGNOFF) run signoff/$(ECO_ARMING_DESIGN).toml --only lock --out $(BUILD)/signoff/$(ECO_ARMING_DESIGN).lock

# ----------------------------------------------------------------------------
# Data path clock gate rules on the patched RTL
# ----------------------------------------------------------------------------
ARMING_BENCH_TESTS := $(BENCH_TESTS) arming arming_wrap arming_access
ARMING_GATE_RULES  := $(ARMING_OUT)/gate_rules

.PHONY: arming-gate-rules

arming-gate-rules: $(addprefix arming-gate-rules-,$(ARMING_BENCH_TESTS))

arming-gate-rules-%: arming-src
	@mkdir -p $(ARMING_GATE_RULES)
	$(call check_sim,tb_gate_rules,tb/tb_gate_rules.sv $(ARMING_BENCH) $(ARMING_RTL) tb/cells/*.v, \
	    +test=$* +seed=1 +period_ns=8,$(ARMING_GATE_RULES)/$*.log,BENCH PASS)
	@grep 'data path gate:' $(ARMING_GATE_RULES)/$*.log

# ----------------------------------------------------------------------------
# Picture of the added cells
# ----------------------------------------------------------------------------
$(ECO_ARMING_OUT)/arming_cells.png: $(ECO_ARMING_OUT)/final.def eco/arming/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call gui_run,eco/arming/image.tcl,$(ECO_ARMING_OUT)/logs/arming_image.log)

arming: $(ECO_ARMING_OUT)/arming_cells.png

# make views and make views-check cover the revisions of release 1.1 too
views: arming-views
views-check: arming-views-check

# make clock-network reports the revisions with arming against their start too
clock-network: arming-clock-network
