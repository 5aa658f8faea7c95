# ============================================================================
# eco.mk  150 MHz grade in the ECO revision's pinout
# ============================================================================

GRADE_ECO_DESIGN   := $(DESIGN)_150_eco
GRADE_ECO_OUT      := $(BUILD)/$(GRADE_ECO_DESIGN)
GRADE_ECO_LOGS     := $(GRADE_ECO_OUT)/logs
GRADE_ECO_STAMPS   := $(GRADE_ECO_OUT)/stamps
GRADE_ECO_CHECKS   := $(GRADE_ECO_OUT)/checks
GRADE_ECO_SDC_DIR  := grade/eco/constraints
GRADE_ECO_SDCS     := $(sort $(wildcard $(GRADE_ECO_SDC_DIR)/*.sdc))
GRADE_ECO_SETTINGS := grade/eco/settings.tcl
GRADE_ECO_SETUP    := $(GRADE_ECO_SETTINGS) eco/setup.tcl $(GRADE_SETUP) $(GRADE_ECO_SDCS)
GRADE_ECO_CONFIG   := signoff/$(GRADE_ECO_DESIGN).toml

# $(call grade_eco_run,SCRIPT,LOG): a stage of the ECO scripts on the grade,
# with the grade's layout settings and this revision's constraints
grade_eco_run = BUILD_DIR=$(abspath $(GRADE_ECO_OUT)) BASE_BUILD_DIR=$(abspath $(GRADE_OUT)) \
                FLOW_SETTINGS=$(abspath $(GRADE_SETTINGS)) ECO_SETTINGS=$(abspath $(GRADE_ECO_SETTINGS)) \
                $(call pnr_run,$(1),$(2))

.PHONY: grade-eco-whatif grade-eco-whatif-pins grade-eco grade-eco-rule grade-eco-constraints \
        grade-eco-constraints-bad grade-eco-ci

# ----------------------------------------------------------------------------
# Constraints on the placed grade
# ----------------------------------------------------------------------------
# Each mode's file is read on the grade's placed database, and a warning
# while reading, such as a name that matches nothing, fails the check.
# $(call grade_eco_constraints,FOLDER,LOG)
grade_eco_constraints = LOAD_DATABASE=$(abspath $(GRADE_OUT)/3_global.odb) LOAD_CONSTRAINT_DIR=$(abspath $(1)) \
                        $(call grade_eco_run,grade/eco/load_constraints.tcl,$(2))

grade-eco-constraints: $(GRADE_OUT)/3_global.odb $(GRADE_ECO_SETUP) grade/eco/load_constraints.tcl
	@mkdir -p $(GRADE_ECO_LOGS)
	$(call grade_eco_constraints,$(GRADE_ECO_SDC_DIR),$(GRADE_ECO_LOGS)/load_constraints.log)
	@grep '^constraints:' $(GRADE_ECO_LOGS)/load_constraints.log

# The bad case names the lane valid adc_vaild in a copy of the func file,
# and the check has to refuse it.
GRADE_ECO_BAD_SDC := $(GRADE_ECO_OUT)/bad/constraints

grade-eco-constraints-bad: $(GRADE_OUT)/3_global.odb $(GRADE_ECO_SETUP) grade/eco/load_constraints.tcl
	@rm -rf $(GRADE_ECO_BAD_SDC) && mkdir -p $(GRADE_ECO_BAD_SDC)
	for sdc in $(GRADE_ECO_SDCS); do \
	    sed 's|\[file dirname \[info script\]\] \.\./\.\./constraints/|$(abspath grade/constraints)/|' $$sdc \
	        > $(GRADE_ECO_BAD_SDC)/$$(basename $$sdc) || exit 1; \
	done
	sed -i 's/adc_data\[\*\] adc_valid/adc_data[*] adc_vaild/' $(GRADE_ECO_BAD_SDC)/$(GRADE_ECO_DESIGN)_func.sdc
	@grep -q adc_vaild $(GRADE_ECO_BAD_SDC)/$(GRADE_ECO_DESIGN)_func.sdc || { echo "the func file names no adc_valid"; false; }
	@if $(call grade_eco_constraints,$(GRADE_ECO_BAD_SDC),$(GRADE_ECO_OUT)/bad/load_constraints.log) > /dev/null; then \
	    echo "the constraint check passed a port name that matches nothing"; false; \
	elif grep -q 'adc_vaild' $(GRADE_ECO_OUT)/bad/load_constraints.log; then \
	    grep -m2 'adc_vaild' $(GRADE_ECO_OUT)/bad/load_constraints.log; \
	    echo "the constraint check refused the port name that matches nothing, as it should"; \
	else \
	    tail -5 $(GRADE_ECO_OUT)/bad/load_constraints.log; echo "the constraint check failed, but not on the name"; false; \
	fi

# ----------------------------------------------------------------------------
# What-if timing
# ----------------------------------------------------------------------------
# The grade's routed database with the trigger-event pins on the east edge
# and this revision's budgets, before any edit
$(GRADE_ECO_STAMPS)/whatif: $(GRADE_OUT)/7_route.odb FORCE
	$(call stamp,$< $(GRADE_ECO_SETUP) eco/whatif.tcl,$(PNR_VERSION))

$(GRADE_ECO_OUT)/whatif.odb $(GRADE_ECO_OUT)/whatif.def &: $(GRADE_ECO_STAMPS)/whatif
	@mkdir -p $(GRADE_ECO_LOGS)
	$(call grade_eco_run,eco/whatif.tcl,$(GRADE_ECO_LOGS)/whatif.log)

grade-eco-whatif: $(GRADE_ECO_OUT)/whatif.odb

# The moved pins against those of the 125 MHz ECO revision's routed layout
grade-eco-whatif-pins: $(GRADE_ECO_OUT)/whatif.def $(ECO_OUT)/final.def grade/compare_floorplan.py
	$(PYTHON) grade/compare_floorplan.py $(ECO_OUT)/final.def $(GRADE_ECO_OUT)/whatif.def

# ----------------------------------------------------------------------------
# Pin move, port buffers and routing
# ----------------------------------------------------------------------------
$(GRADE_ECO_STAMPS)/eco: $(GRADE_OUT)/7_route.odb FORCE
	$(call stamp,$< $(GRADE_ECO_SETUP) eco/eco.tcl,$(PNR_VERSION))

$(GRADE_ECO_OUT)/eco_route.odb $(GRADE_ECO_OUT)/final.def $(GRADE_ECO_OUT)/final.v &: $(GRADE_ECO_STAMPS)/eco
	@mkdir -p $(GRADE_ECO_LOGS)
	$(call grade_eco_run,eco/eco.tcl,$(GRADE_ECO_LOGS)/eco.log)

# The port paths of the built database against the repair rule, by class
# in every mode at both corners
$(GRADE_ECO_OUT)/reports/port_rule.rpt: $(GRADE_ECO_OUT)/eco_route.odb grade/eco/port_rule.tcl $(GRADE_ECO_SETUP)
	$(call grade_eco_run,grade/eco/port_rule.tcl,$(GRADE_ECO_LOGS)/port_rule.log)

grade-eco-rule: $(GRADE_ECO_OUT)/reports/port_rule.rpt
	@sed -n '/^Repair rule/,$$p' $<

$(GRADE_ECO_OUT)/final.gds: $(GRADE_ECO_OUT)/final.def $(FLOW)/gds.py $(GDS_FILES)
	$(TIME) -o $(GRADE_ECO_LOGS)/gds.log.time $(PYTHON_EXE) $(FLOW)/gds.py --def $< \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(GRADE_ECO_LOGS)/gds.log 2>&1 || { tail -20 $(GRADE_ECO_LOGS)/gds.log; false; }

$(GRADE_ECO_OUT)/final.png: $(GRADE_ECO_OUT)/final.def $(FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(GRADE_ECO_LOGS)/final_image.log)

grade-eco: $(GRADE_ECO_OUT)/final.def $(GRADE_ECO_OUT)/final.png $(GRADE_ECO_OUT)/final.gds \
           $(GRADE_ECO_OUT)/reports/port_rule.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Named after the revision, with the cell puppis_trig inside. The models'
# copies of the constraints need the grade's files, which the revision's
# files source.
$(eval $(call revision_views,grade_eco,$(GRADE_ECO_DESIGN),$(GRADE_ECO_OUT),eco_route,$(GRADE_ECO_SDC_DIR),$(GRADE_SDCS)))

.PHONY: grade-eco-views grade-eco-floorplan grade-eco-floorplan-bad grade-eco-clock-network \
        grade-eco-clock-network-bad grade-eco-area grade-eco-area-bad grade-eco-clock-report \
        grade-eco-clock-report-bad grade-eco-netlist-checks grade-eco-signoff grade-eco-lock

grade-eco-views: views-grade_eco

# ----------------------------------------------------------------------------
# Floorplan against the 125 MHz ECO revision
# ----------------------------------------------------------------------------
# Outline, rows, tracks, every pin in order, supply straps, macros and the
# trigger-event region of the routed revision against puppis_trig_eco's
grade-eco-floorplan: $(GRADE_ECO_OUT)/final.def $(ECO_OUT)/final.def grade/compare_floorplan.py
	$(PYTHON) grade/compare_floorplan.py $(ECO_OUT)/final.def $(GRADE_ECO_OUT)/final.def

# The bad case moves trig_cmp[15] 4.2 um south on the east edge, and the
# check has to refuse it.
grade-eco-floorplan-bad: $(GRADE_ECO_OUT)/final.def $(ECO_OUT)/final.def grade/compare_floorplan.py
	@mkdir -p $(GRADE_ECO_OUT)/bad
	awk '/^ *- trig_cmp\[15\] \+ NET/ { pin = 1 } \
	     pin && /\+ (FIXED|PLACED) \(/ { match($$0, /\( [0-9]+ [0-9]+ \)/); \
	         split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	         $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] " " xy[2] - 4200 " )" substr($$0, RSTART + RLENGTH); pin = 0 } \
	     { print }' $(GRADE_ECO_OUT)/final.def > $(GRADE_ECO_OUT)/bad/pin_moved.def
	@! cmp -s $(GRADE_ECO_OUT)/final.def $(GRADE_ECO_OUT)/bad/pin_moved.def || { echo "trig_cmp[15] has no place to move"; false; }
	@if $(PYTHON) grade/compare_floorplan.py $(ECO_OUT)/final.def $(GRADE_ECO_OUT)/bad/pin_moved.def \
	        > $(GRADE_ECO_OUT)/bad/floorplan.log 2>&1; then \
	    cat $(GRADE_ECO_OUT)/bad/floorplan.log; echo "the floorplan comparison passed a moved pin"; false; \
	elif grep -q '^pins .*DIFFERENT' $(GRADE_ECO_OUT)/bad/floorplan.log; then \
	    grep -E 'DIFFERENT|FAIL' $(GRADE_ECO_OUT)/bad/floorplan.log; \
	    echo "the floorplan comparison refused the moved pin, as it should"; \
	else \
	    cat $(GRADE_ECO_OUT)/bad/floorplan.log; echo "the floorplan comparison failed, but not on the pins"; false; \
	fi

# ----------------------------------------------------------------------------
# Clock network against the grade
# ----------------------------------------------------------------------------
GRADE_ECO_CLOCKS := $(GRADE_ECO_OUT)/clock_network

# $(call grade_eco_clock_table,DATABASE,TABLE,LOG)
grade_eco_clock_table = BUILD_DIR=$(abspath $(GRADE_ECO_CLOCKS)) CLOCK_DATABASE=$(abspath $(1)) \
                        CLOCK_TABLE=$(abspath $(2)) $(call pnr_run,$(CLOCK_SCRIPT),$(3))

GRADE_ECO_CLOCK_COMPARE = $(PYTHON) scripts/compare_clock_network.py --names grade,revision \
                          --base $(GRADE_ECO_CLOCKS)/grade.txt

$(GRADE_ECO_CLOCKS)/grade.txt: $(GRADE_OUT)/7_route.odb $(CLOCK_SCRIPT) $(SETUP)
	@mkdir -p $(@D)
	$(call grade_eco_clock_table,$<,$@,$(GRADE_ECO_CLOCKS)/grade.log)

$(GRADE_ECO_CLOCKS)/revision.txt: $(GRADE_ECO_OUT)/eco_route.odb $(CLOCK_SCRIPT) $(SETUP)
	@mkdir -p $(@D)
	$(call grade_eco_clock_table,$<,$@,$(GRADE_ECO_CLOCKS)/revision.log)

grade-eco-clock-network: $(GRADE_ECO_CLOCKS)/grade.txt $(GRADE_ECO_CLOCKS)/revision.txt scripts/compare_clock_network.py
	@$(GRADE_ECO_CLOCK_COMPARE) --eco $(GRADE_ECO_CLOCKS)/revision.txt --report $(GRADE_ECO_CLOCKS)/clock_network.rpt

# The bad case moves the first clock buffer of the revision's table 5 um
# east, and the comparison has to refuse it.
grade-eco-clock-network-bad: $(GRADE_ECO_CLOCKS)/grade.txt $(GRADE_ECO_CLOCKS)/revision.txt scripts/compare_clock_network.py
	@mkdir -p $(GRADE_ECO_CLOCKS)/bad
	awk '!moved && $$1 == "cell" && $$4 ~ /^sg13g2_buf_/ { $$5 = sprintf("%.3f", $$5 + 5.0); moved = 1 } { print }' \
	    $(GRADE_ECO_CLOCKS)/revision.txt > $(GRADE_ECO_CLOCKS)/bad/buffer_moved.txt
	@! cmp -s $(GRADE_ECO_CLOCKS)/revision.txt $(GRADE_ECO_CLOCKS)/bad/buffer_moved.txt \
	    || { echo "the revision's table has no clock buffer"; false; }
	@if $(GRADE_ECO_CLOCK_COMPARE) --eco $(GRADE_ECO_CLOCKS)/bad/buffer_moved.txt \
	        --report $(GRADE_ECO_CLOCKS)/bad/clock_network.rpt > $(GRADE_ECO_CLOCKS)/bad/compare.log 2>&1; then \
	    cat $(GRADE_ECO_CLOCKS)/bad/compare.log; echo "the clock network comparison passed a moved clock buffer"; false; \
	elif grep ' location$$' $(GRADE_ECO_CLOCKS)/bad/compare.log; then \
	    tail -n 1 $(GRADE_ECO_CLOCKS)/bad/compare.log; \
	    echo "the clock network comparison refused the moved clock buffer, as it should"; \
	else \
	    cat $(GRADE_ECO_CLOCKS)/bad/compare.log; echo "the clock network comparison failed, but not on the location"; false; \
	fi

# ----------------------------------------------------------------------------
# Area and the grade's clock report
# ----------------------------------------------------------------------------
grade-eco-area: $(GRADE_ECO_OUT)/final.def grade/check_area.py
	$(GRADE_AREA) --def $(GRADE_ECO_OUT)/final.def

grade-eco-area-bad: $(GRADE_ECO_OUT)/final.def grade/check_area.py
	@mkdir -p $(GRADE_ECO_OUT)/bad
	sed 's/ sg13g2_fill_8 / sg13g2_decap_8 /' $(GRADE_ECO_OUT)/final.def > $(GRADE_ECO_OUT)/bad/decap.def
	@if $(GRADE_AREA) --def $(GRADE_ECO_OUT)/bad/decap.def > $(GRADE_ECO_OUT)/bad/area.log 2>&1; then \
	    cat $(GRADE_ECO_OUT)/bad/area.log; echo "the area check passed the fill counted as cells"; false; \
	else \
	    tail -1 $(GRADE_ECO_OUT)/bad/area.log; echo "the area check refused the fill counted as cells, as it should"; \
	fi

# The report reads the grade's constraints, since the revision's raise only
# two port budgets. The bad case is the grade's placed database, before
# the tree has built any lead, and the ring read has to fail.
grade_eco_clock_report = CLOCK_STAGE=$(2) CLOCK_REPORT=$(abspath $(3)) BUILD_DIR=$(abspath $(1)) \
                         FLOW_SETTINGS=$(abspath $(GRADE_SETTINGS)) $(call pnr_run,grade/clock_report.tcl,$(3:.rpt=.log))

$(GRADE_ECO_CHECKS)/clock_network.rpt: $(GRADE_ECO_OUT)/eco_route.odb grade/clock_report.tcl $(GRADE_SETUP)
	@mkdir -p $(@D)
	$(call grade_eco_clock_report,$(GRADE_ECO_OUT),eco_route,$@)

grade-eco-clock-report: $(GRADE_ECO_CHECKS)/clock_network.rpt

grade-eco-clock-report-bad: $(GRADE_OUT)/4_place.odb grade/clock_report.tcl $(GRADE_SETUP)
	@mkdir -p $(GRADE_ECO_OUT)/bad
	@if $(call grade_eco_clock_report,$(GRADE_OUT),4_place,$(GRADE_ECO_OUT)/bad/clock_network.rpt) > /dev/null 2>&1; then \
	    echo "the clock report passed the ring read without a built lead"; false; \
	elif grep -q 'CLOCK REPORT FAIL' $(GRADE_ECO_OUT)/bad/clock_network.rpt; then \
	    tail -2 $(GRADE_ECO_OUT)/bad/clock_network.rpt; \
	    echo "the clock report refused the ring read without a built lead, as it should"; \
	else \
	    tail -5 $(GRADE_ECO_OUT)/bad/clock_network.log; echo "the clock report failed, but not on the ring read"; false; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Scan shift, four-state reset and idle power on the netlist and parasitics
# that the revision's sign-off run extracted, with the workload at 6.666 ns
GRADE_ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(GRADE_ECO_DESIGN)
grade_eco_netlist_checks = CHECK_NETLIST=$(GRADE_ECO_SIGNOFF_OUT)/layout/final.v CHECK_CHAINS=$(GRADE_OUT)/scan_chains.txt \
                           POWER_NETLIST=$(GRADE_ECO_SIGNOFF_OUT)/layout/final.v \
                           POWER_SPEF=$(GRADE_ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                           CHECKS=$(GRADE_ECO_CHECKS) WORKLOAD_BENCH=$(ARMING_BENCH) WORKLOAD_PERIOD=6.666 \
                           SDC_FILE=$(abspath $(GRADE_ECO_SDC_DIR)/$(GRADE_ECO_DESIGN)_func.sdc) \
                           FOUR_STATE_RTL="scripts/four_state_tb.sv $(GRADE_RTL) tb/cells/*.v"

grade-eco-netlist-checks: $(GRADE_SRC)/copied $(ARMING_BENCH)
	@status=0; \
	for check in scan-sim four-state idle-power scan-sim-bad four-state-bad idle-power-bad; do \
	    $(MAKE) --no-print-directory $(grade_eco_netlist_checks) $$check || status=1; \
	done; \
	exit $$status

GRADE_ECO_BAD_CASES := grade-eco-constraints-bad grade-eco-floorplan-bad grade-eco-clock-network-bad \
                       grade-eco-area-bad grade-eco-clock-report-bad

# The whole sign-off run of the revision, then its own checks and bad cases
grade-eco-signoff: grade-eco grade-eco-views $(GRADE_OUT)/final.def
	@status=0; \
	$(SIGNOFF) run $(GRADE_ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in grade-eco-netlist-checks grade-eco-constraints grade-eco-whatif-pins grade-eco-floorplan \
	        grade-eco-clock-network grade-eco-area grade-eco-clock-report views-check-grade_eco \
	        $(GRADE_ECO_BAD_CASES); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
grade-eco-lock:
	$(SIGNOFF) run $(GRADE_ECO_CONFIG) --only lock --out $(BUILD)/signoff/$(GRADE_ECO_DESIGN).lock

grade-eco-ci: grade-eco-lock grade-eco-constraints grade-eco-constraints-bad
