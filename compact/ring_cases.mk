# ============================================================================
# ring_cases.mk  Ring read and SRAM bit cases of the derivative
# ============================================================================

.PHONY: compact-ring-cases compact-ring-cases-bad

RING_CASES       := $(COMPACT_OUT)/ring_cases
RING_CASE_VCDS   := $(addprefix $(RING_CASES)/,$(addsuffix .vcd,$(ARMING_BENCH_TESTS)))
RING_CASES_CHECK := $(PYTHON) compact/ring_cases.py

# ----------------------------------------------------------------------------
# Dumps of the locked runs
# ----------------------------------------------------------------------------
$(RING_CASES)/%.vcd: $(COMPACT_SRC)/copied $(ARMING_BENCH)
	@mkdir -p $(@D)
	$(call bench_vcd,$(ARMING_BENCH) $(COMPACT_RTL),$*,8,$@,$(RING_CASES)/$*.log)

compact-ring-cases: $(RING_CASE_VCDS) compact/ring_cases.py
	@$(RING_CASES_CHECK) $(RING_CASE_VCDS) > $(RING_CASES)/ring_cases.rpt; status=$$?; \
	cat $(RING_CASES)/ring_cases.rpt; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The runs that never read rows 511 and 0 of one wrapped acquisition must
# fail case b alone. drain is among them, because it reads row 0 alone after
# its wrap. The capture run covers every case by itself, so its dump with bit
# 0 of the upper SRAM's A_DIN held at 0 (row bit 64, bit 4 of lane 6) must
# fail on that bit alone.
RING_CASES_NO_WRAP := restart apb core_reset apb_reset drain seed arming_access
RING_CASES_BAD     := $(RING_CASES)/bad

$(RING_CASES_BAD)/capture_din_held.vcd: $(RING_CASES)/capture.vcd
	@mkdir -p $(@D)
	awk '$$1 == "$$scope" { scope[++depth] = $$3 } $$1 == "$$upscope" { depth-- } \
	     $$1 == "$$var" && $$5 == "A_DIN" && scope[depth] == "u_macro" && scope[depth - 1] == "u_ring_ram_upper" { code = $$4 } \
	     code != "" && /^b/ && $$2 == code { sub(/.$$/, "0", $$1) } { print }' $< > $@

compact-ring-cases-bad: $(addprefix $(RING_CASES)/,$(addsuffix .vcd,$(RING_CASES_NO_WRAP))) \
        $(RING_CASES_BAD)/capture_din_held.vcd compact/ring_cases.py
	@if $(RING_CASES_CHECK) $(addprefix $(RING_CASES)/,$(addsuffix .vcd,$(RING_CASES_NO_WRAP))) \
	        > $(RING_CASES_BAD)/no_wrap.rpt; then \
	    cat $(RING_CASES_BAD)/no_wrap.rpt; echo "the ring case check passed runs without a read across the wrap"; false; \
	elif grep '^FAIL' $(RING_CASES_BAD)/no_wrap.rpt | grep -qv '^FAIL case b:' \
	        || ! grep '^FAIL case b:' $(RING_CASES_BAD)/no_wrap.rpt; then \
	    cat $(RING_CASES_BAD)/no_wrap.rpt; echo "the ring case check failed, but not on case b alone"; false; \
	fi
	@if $(RING_CASES_CHECK) $(RING_CASES_BAD)/capture_din_held.vcd > $(RING_CASES_BAD)/din_held.rpt; then \
	    cat $(RING_CASES_BAD)/din_held.rpt; echo "the ring case check passed a held A_DIN bit"; false; \
	elif grep '^FAIL' $(RING_CASES_BAD)/din_held.rpt | grep -qv 'u_ring_ram_upper.u_macro.A_DIN bit 0 never' \
	        || ! grep 'u_ring_ram_upper.u_macro.A_DIN bit 0 never 1' $(RING_CASES_BAD)/din_held.rpt; then \
	    cat $(RING_CASES_BAD)/din_held.rpt; echo "the ring case check failed, but not on the held bit alone"; false; \
	fi
	@echo "the ring case check refused both bad cases, as it should"
