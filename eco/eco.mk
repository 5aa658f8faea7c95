# ============================================================================
# eco.mk  ECO revision built from the base's routed database
# ============================================================================

ECO_DESIGN := $(DESIGN)_eco
ECO_OUT    := $(BUILD)/$(ECO_DESIGN)
ECO_LOGS   := $(ECO_OUT)/logs
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_SDCS   := $(sort $(wildcard eco/constraints/*.sdc))
ECO_SETUP  := eco/setup.tcl $(SETUP) $(ECO_SDCS)

# $(call eco_run,SCRIPT,LOG)
eco_run = BUILD_DIR=$(abspath $(ECO_OUT)) BASE_BUILD_DIR=$(abspath $(OUT)) $(call pnr_run,$(1),$(2))

.PHONY: eco-whatif

# ----------------------------------------------------------------------------
# What-if timing
# ----------------------------------------------------------------------------
# The base routed database with the trigger-event pins on the east edge and
# the ECO budgets, before any edit.
$(ECO_STAMPS)/whatif: $(OUT)/7_route.odb FORCE
	$(call stamp,$< $(ECO_SETUP) eco/whatif.tcl,$(PNR_VERSION))

$(ECO_OUT)/whatif.odb: $(ECO_STAMPS)/whatif
	@mkdir -p $(ECO_LOGS)
	$(call eco_run,eco/whatif.tcl,$(ECO_LOGS)/whatif.log)

eco-whatif: $(ECO_OUT)/whatif.odb

# ----------------------------------------------------------------------------
# Edits, routing and layout
# ----------------------------------------------------------------------------
.PHONY: eco eco-final eco-gds

$(ECO_STAMPS)/eco: $(OUT)/7_route.odb FORCE
	$(call stamp,$< $(ECO_SETUP) eco/eco.tcl,$(PNR_VERSION))

$(ECO_OUT)/eco_route.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v &: $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_LOGS)
	$(call eco_run,eco/eco.tcl,$(ECO_LOGS)/eco.log)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def $(FLOW)/gds.py $(GDS_FILES)
	$(TIME) -o $(ECO_LOGS)/gds.log.time $(PYTHON_EXE) $(FLOW)/gds.py --def $< \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; false; }

$(ECO_OUT)/final.png: $(ECO_OUT)/final.def $(FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(call view_run,$(FLOW)/image.tcl,$(ECO_LOGS)/final_image.log)

eco-gds: $(ECO_OUT)/final.gds

eco: $(ECO_OUT)/final.def $(ECO_OUT)/final.png $(ECO_OUT)/final.gds

# ----------------------------------------------------------------------------
# Floorplan of the revision
# ----------------------------------------------------------------------------
# The routed layout holds fill and repair buffers, so utilization and the
# chain links are left to the placed base and the scan shift simulation.
ECO_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --revision eco \
    --plan $(OUT)/floorplan.json --chains $(OUT)/scan_chains.txt \
    $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
    $(foreach check,outline macros halos pins trigger layers,--check $(check))

.PHONY: eco-check-floorplan eco-check-floorplan-bad

eco-check-floorplan: $(ECO_OUT)/final.def $(OUT)/3_global.odb
	$(ECO_FLOORPLAN_CHECK) --def $(ECO_OUT)/final.def

# The bad case moves trig_cmp[15] onto the chip's VSS strap at 800 um,
# and the check has to refuse it.
eco-check-floorplan-bad: $(ECO_OUT)/final.def $(OUT)/3_global.odb
	@mkdir -p $(ECO_OUT)/bad
	awk '/^ *- trig_cmp\[15\] \+ NET/ { pin = 1 } \
	     pin && /\+ (FIXED|PLACED) \(/ { sub(/ [0-9]+ \) /, " 800000 ) "); pin = 0 } { print }' \
	    $(ECO_OUT)/final.def > $(ECO_OUT)/bad/pin_under_strap.def
	@if $(ECO_FLOORPLAN_CHECK) --def $(ECO_OUT)/bad/pin_under_strap.def > $(ECO_OUT)/bad/check.log 2>&1; then \
	    cat $(ECO_OUT)/bad/check.log; echo "the floorplan check passed a pin under a chip strap"; false; \
	elif grep 'under the chip strap' $(ECO_OUT)/bad/check.log; then \
	    echo "the floorplan check refused the pin under the chip strap, as it should"; \
	else \
	    cat $(ECO_OUT)/bad/check.log; echo "the floorplan check failed, but not on the strap"; false; \
	fi
