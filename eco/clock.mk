# ============================================================================
# clock.mk  Frozen clock network of the ECO revision
# ============================================================================

CLOCK_DIR    := $(ECO_OUT)/clock_network
CLOCK_SCRIPT := scripts/clock_network.tcl
CLOCK_REPORT := $(CLOCK_DIR)/clock_network.rpt

# $(call clock_table,DATABASE,TABLE,LOG)
clock_table = BUILD_DIR=$(abspath $(CLOCK_DIR)) CLOCK_DATABASE=$(abspath $(1)) \
              CLOCK_TABLE=$(abspath $(2)) $(call pnr_run,$(CLOCK_SCRIPT),$(3))

CLOCK_COMPARE = $(PYTHON) scripts/compare_clock_network.py --base $(CLOCK_DIR)/base.txt

.PHONY: clock-network clock-network-bad

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
$(CLOCK_DIR)/base.txt: $(OUT)/7_route.odb $(CLOCK_SCRIPT) $(SETUP)
	@mkdir -p $(@D)
	$(call clock_table,$<,$@,$(CLOCK_DIR)/base.log)

$(CLOCK_DIR)/eco.txt: $(ECO_OUT)/eco_route.odb $(CLOCK_SCRIPT) $(SETUP)
	@mkdir -p $(@D)
	$(call clock_table,$<,$@,$(CLOCK_DIR)/eco.log)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# The full side-by-side table goes to the report, and only the cells and
# nets that differ are printed with the summary.
clock-network: $(CLOCK_DIR)/base.txt $(CLOCK_DIR)/eco.txt scripts/compare_clock_network.py
	@$(CLOCK_COMPARE) --eco $(CLOCK_DIR)/eco.txt --report $(CLOCK_REPORT)

# The bad case moves the first clock buffer of the ECO table 5 um east, and
# the comparison has to refuse it.
clock-network-bad: $(CLOCK_DIR)/base.txt $(CLOCK_DIR)/eco.txt scripts/compare_clock_network.py
	@mkdir -p $(CLOCK_DIR)/bad
	awk '!moved && $$1 == "cell" && $$4 ~ /^sg13g2_buf_/ { $$5 = sprintf("%.3f", $$5 + 5.0); moved = 1 } { print }' \
	    $(CLOCK_DIR)/eco.txt > $(CLOCK_DIR)/bad/buffer_moved.txt
	@! cmp -s $(CLOCK_DIR)/eco.txt $(CLOCK_DIR)/bad/buffer_moved.txt || { echo "the ECO table has no clock buffer"; false; }
	@if $(CLOCK_COMPARE) --eco $(CLOCK_DIR)/bad/buffer_moved.txt \
	        --report $(CLOCK_DIR)/bad/clock_network.rpt > $(CLOCK_DIR)/bad/compare.log 2>&1; then \
	    cat $(CLOCK_DIR)/bad/compare.log; echo "the clock network comparison passed a moved clock buffer"; false; \
	elif grep ' location$$' $(CLOCK_DIR)/bad/compare.log; then \
	    tail -n 1 $(CLOCK_DIR)/bad/compare.log; \
	    echo "the clock network comparison refused the moved clock buffer, as it should"; \
	else \
	    cat $(CLOCK_DIR)/bad/compare.log; echo "the clock network comparison failed, but not on the location"; false; \
	fi
