# ============================================================================
# views.mk  Hand-off views of the base and ECO revisions
# ============================================================================

.PHONY: views views-check views-check-bad

VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES    := func shift capture
CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# The kit's SRAMs have no view at -40 C, so the fast corner takes theirs at
# -55 C, as the layout stages do.
export VIEW_LIBS_slow_1p08V_125C := $(SLOW_LIBS)
export VIEW_LIBS_typ_1p20V_25C   := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib) \
                                    $(foreach sram,$(SRAMS),$(call view,lib,$(sram)_typ_1p20V_25C.lib))
export VIEW_LIBS_fast_1p32V_m40C := $(FAST_LIBS)
VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner)))
VIEW_SETUP    := $(SETUP) $(FLOW)/views.tcl

# Mode and corner of a model's stem, such as func_slow_1p08V_125C
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

# Constraint copies without input drivers, from which the models are
# written. The ECO files source the base files by a relative path, which
# the copies take from their own folder.
model_sdc = sed -e '/^ *set_driving_cell /d' -e 's|\.\./\.\./constraints/||' $(1) > $(2)

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# Each revision is written from its own signed-off database into its own
# views folder, and every file is named for the revision. The cell in the
# LEF, the Liberty models and the GDS is puppis_trig in both.
# $(call revision_views,TAG,NAME,BUILD FOLDER,DATABASE STAGE,CONSTRAINT FOLDER[,SOURCED FILES[,SDC NAME]])
# SOURCED FILES are the constraint files of another configuration that the
# revision's files source, copied beside them for the models. SDC NAME is
# the stem of the constraint files where it is not NAME.
define revision_views
VIEWS_$(1)        := $(3)/views
SDCS_$(1)         := $(foreach mode,$(VIEW_MODES),$(5)/$(or $(7),$(2))_$(mode).sdc)
VIEW_SPEFS_$(1)   := $(foreach corner,$(VIEW_CORNERS),$(3)/views/$(2)_$(corner).spef)
VIEW_MODELS_$(1)  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(3)/views/$(2)_$(mode)_$(corner).lib))
VIEW_SDCS_$(1)    := $(foreach mode,$(VIEW_MODES),$(3)/views/$(2)_$(mode).sdc)
MODEL_SDCS_$(1)   := $(addprefix $(3)/model_sdc/,$(sort $(notdir $(SDC_FILES) $(6) $(foreach mode,$(VIEW_MODES),$(or $(7),$(2))_$(mode).sdc))))
MODEL_STAMPS_$(1) := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(3)/stamps/views_model_$(mode)_$(corner)))
SDC_NAMES_$(1)    := $(foreach mode,$(VIEW_MODES),$(mode) $(or $(7),$(2))_$(mode).sdc)
VIEWS_ENV_$(1)     = BUILD_DIR=$(abspath $(3)) VIEWS_NAME=$(2) VIEWS_STAGE=$(4) VIEWS_SDCS="$$(SDC_NAMES_$(1))"

.PHONY: views-$(1) views-check-$(1)

# Layout, netlist, abstract and parasitics
$(3)/views/$(2).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/views/$(2).v: $(3)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/stamps/views_layout: $(3)/$(4).odb FORCE
	$$(call stamp,$$< $$(VIEW_SETUP) $$(TECH_LEF) $$(PLATFORM)/rcx_patterns.rules,$$(PNR_VERSION) $(4))

$(3)/views/$(2).lef $$(VIEW_SPEFS_$(1)) &: $(3)/stamps/views_layout
	@mkdir -p $(3)/views/logs
	$$(VIEWS_ENV_$(1)) VIEWS_STEP=layout VIEWS_SDC_DIR=$(abspath $(5)) \
	    $$(call pnr_run,$$(FLOW)/views.tcl,$(3)/views/logs/layout.log)

# Timing models, one for each mode and corner, each from a session of its own
$$(MODEL_SDCS_$(1)) &: $$(SDC_FILES) $(6) $$(SDCS_$(1))
	@mkdir -p $(3)/model_sdc
	$$(foreach sdc,$$^,$$(call model_sdc,$$(sdc),$(3)/model_sdc/$$(notdir $$(sdc))) &&) true

$$(MODEL_STAMPS_$(1)): $(3)/stamps/views_model_%: $$(VIEW_SPEFS_$(1)) $$(MODEL_SDCS_$(1)) FORCE
	$$(call stamp,$(3)/views/$(2)_$$(call view_corner,$$*).spef $$(MODEL_SDCS_$(1)) $$(VIEW_SETUP) \
	    $$(VIEW_LIBS_$$(call view_corner,$$*)),$$(PNR_VERSION) $(4))

$$(VIEW_MODELS_$(1)): $(3)/views/$(2)_%.lib: $(3)/stamps/views_model_%
	$$(VIEWS_ENV_$(1)) VIEWS_STEP=model VIEWS_SDC_DIR=$(abspath $(3))/model_sdc \
	    VIEWS_MODE=$$(call view_mode,$$*) VIEWS_CORNER=$$(call view_corner,$$*) \
	    $$(call pnr_run,$$(FLOW)/views.tcl,$(3)/views/logs/model_$$*.log)

# Constraints of each mode as plain SDC
$(3)/stamps/views_sdc: $$(VIEW_SPEFS_$(1)) FORCE
	$$(call stamp,$$(VIEW_SPEFS_$(1)) $$(SDCS_$(1)) $$(VIEW_SETUP) $$(VIEW_LIBS),$$(PNR_VERSION) $(4))

$$(VIEW_SDCS_$(1)) &: $(3)/stamps/views_sdc
	$$(VIEWS_ENV_$(1)) VIEWS_STEP=constraints VIEWS_SDC_DIR=$(abspath $(5)) \
	    $$(call pnr_run,$$(FLOW)/views.tcl,$(3)/views/logs/sdc.log)

views-$(1): $(3)/views/$(2).gds $(3)/views/$(2).v $(3)/views/$(2).lef $$(VIEW_SPEFS_$(1)) \
            $$(VIEW_MODELS_$(1)) $$(VIEW_SDCS_$(1))

# Block timing at the pins, in one session for each corner
$(3)/views/check/%.timing: $(3)/views/$(2)_%.spef $(3)/$(4).odb scripts/port_timing.tcl $$(SDCS_$(1))
	@mkdir -p $$(@D)
	TIMING_CORNER=$$* TIMING_DATABASE=$(abspath $(3))/$(4).odb TIMING_SPEF=$(abspath $(3))/views/$(2)_$$*.spef \
	    TIMING_SDC_DIR=$(abspath $(5)) TIMING_SDCS="$$(SDC_NAMES_$(1))" \
	    TIMING_OUT=$(abspath $$@) $$(call pnr_run,scripts/port_timing.tcl,$(3)/views/check/$$*.log)

CHECK_TIMINGS_$(1) := $(foreach corner,$(CHECK_CORNERS),$(3)/views/check/$(corner).timing)
CHECK_MODELS_$(1)  := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(VIEW_MODES),--model $(mode) $(corner) \
                      $(3)/views/$(2)_$(mode)_$(corner).lib))

views-check-$(1): $$(CHECK_TIMINGS_$(1)) $$(VIEW_MODELS_$(1)) scripts/check_models.py
	$$(PYTHON) scripts/check_models.py --revision $(2) --report $(3)/views/check/models.rpt \
	    $$(foreach corner,$(CHECK_CORNERS),--timing $$(corner) $(3)/views/check/$$(corner).timing) \
	    $$(CHECK_MODELS_$(1))
endef

# eco/eco.mk is read after this file, so the ECO revision's names are
# spelled out here. They are those of ECO_DESIGN and ECO_OUT there.
$(eval $(call revision_views,base,$(DESIGN),$(OUT),$(FINAL_STAGE),constraints))
$(eval $(call revision_views,eco,$(DESIGN)_eco,$(BUILD)/$(DESIGN)_eco,eco_route,eco/constraints))

views: views-base views-eco

# ----------------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------------
views-check: views-check-base views-check-eco

# The bad cases damage copies of a revision's slow functional model: one has
# the trigger-event clock-to-output scaled by 1.1, the other has lost the
# setup arc of adc_data[7]. The check has to refuse both.
# $(call views_check_bad,TAG,NAME,TARGET)
define views_check_bad
BAD_MODELS_$(1) := $$(VIEWS_$(1))/check/bad
BAD_SOURCE_$(1) := $$(VIEWS_$(1))/$(2)_func_slow_1p08V_125C.lib
BAD_CHECK_$(1)   = $$(PYTHON) scripts/check_models.py --revision $(2) --report $$(BAD_MODELS_$(1))/$$(1).rpt \
                   --timing slow_1p08V_125C $$(VIEWS_$(1))/check/slow_1p08V_125C.timing \
                   --model func slow_1p08V_125C $$(BAD_MODELS_$(1))/$$(1).lib > $$(BAD_MODELS_$(1))/$$(1).log 2>&1

.PHONY: $(3)

$(3): $$(BAD_SOURCE_$(1)) $$(VIEWS_$(1))/check/slow_1p08V_125C.timing scripts/check_models.py
	@mkdir -p $$(BAD_MODELS_$(1))
	awk '/^ *(pin|bus)\("/ { trig = ($$$$0 ~ /\("trig_/) } \
	     trig && /cell_(rise|fall)\(/ { table = 1 } \
	     table && /"/ { count = split($$$$0, part, "\""); line = part[1]; \
	                    for (i = 2; i <= count; i++) { \
	                        if (i % 2 == 0) { size = split(part[i], value, ","); part[i] = ""; \
	                            for (j = 1; j <= size; j++) part[i] = part[i] (j > 1 ? "," : "") value[j] * 1.1 } \
	                        line = line "\"" part[i] } \
	                    $$$$0 = line } \
	     table && /}/ { table = 0 } { print }' $$(BAD_SOURCE_$(1)) > $$(BAD_MODELS_$(1))/trig_scaled.lib
	awk '/^ *(pin|bus)\("/ { target = ($$$$0 ~ /pin\("adc_data\[7\]"\)/) } \
	     target && /timing\(\) *\{/ { group = 1; depth = 0; text = "" } \
	     group { text = text $$$$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	             if (depth == 0) { group = 0; if (text !~ /setup_rising/) printf "%s", text } next } \
	     { print }' $$(BAD_SOURCE_$(1)) > $$(BAD_MODELS_$(1))/adc_arc_lost.lib
	@status=0; \
	if $$(call BAD_CHECK_$(1),trig_scaled); then \
	    echo "the model check passed trigger-event arcs scaled by 1.1"; status=1; \
	elif grep -q 'FAIL func slow_1p08V_125C: trig late trig_.*differ by' $$(BAD_MODELS_$(1))/trig_scaled.rpt; then \
	    grep -m2 '^FAIL' $$(BAD_MODELS_$(1))/trig_scaled.rpt; \
	    echo "the model check refused the scaled trigger-event arcs, as it should"; \
	else \
	    tail -5 $$(BAD_MODELS_$(1))/trig_scaled.log; echo "the model check failed, but not on the scaled arcs"; status=1; \
	fi; \
	if $$(call BAD_CHECK_$(1),adc_arc_lost); then \
	    echo "the model check passed a model without the setup arc of adc_data[7]"; status=1; \
	elif grep -q 'FAIL func slow_1p08V_125C: adc_data\[7\] has no setup_rising' $$(BAD_MODELS_$(1))/adc_arc_lost.rpt; then \
	    grep -m2 '^FAIL' $$(BAD_MODELS_$(1))/adc_arc_lost.rpt; \
	    echo "the model check refused the lost setup arc, as it should"; \
	else \
	    tail -5 $$(BAD_MODELS_$(1))/adc_arc_lost.log; echo "the model check failed, but not on the lost arc"; status=1; \
	fi; \
	exit $$$$status
endef

$(eval $(call views_check_bad,base,$(DESIGN),views-check-bad))
