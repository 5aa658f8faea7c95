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
