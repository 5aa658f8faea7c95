# ============================================================================
# sram_enables.mk  SRAM enable rules through the testbench wrapper
# ============================================================================

# The sources and test lists of every configuration come from the files
# before it, so this file is included last.
ifndef COMPACT_RTL
$(error tb/sram_enables.mk is included before compact/compact.mk)
endif

.PHONY: sram-enables arming-sram-enables grade-sram-enables compact-sram-enables \
        compact-sram-enables-bad sram-enables-all

# The released configurations keep one ring SRAM per lane.
RING_LANE_SRAMS := +define+RING_LANE_SRAMS

# $(call sram_enables_sim,BENCH AND RTL FILES,OPTIONS,TEST,PERIOD,LOG)
sram_enables_sim = $(call check_sim,tb_sram_enables,tb/tb_sram_enables.sv $(1) tb/cells/*.v, \
                   $(2) +test=$(3) +seed=1 +period_ns=$(4),$(5),SRAM ENABLES PASS)

# $(call sram_enables_run,BENCH AND RTL FILES,OPTIONS,PERIOD,FOLDER): the
# recipe of one run, test $*
define sram_enables_run
	@mkdir -p $(4)
	$(call sram_enables_sim,$(1),$(2),$*,$(3),$(4)/$*.log)
	@grep -qx 'BENCH PASS' $(4)/$*.log || { echo "test $* did not end on BENCH PASS"; false; }
	@grep '^sram enables:' $(4)/$*.log
endef

# ----------------------------------------------------------------------------
# Released configurations
# ----------------------------------------------------------------------------
sram-enables: $(addprefix sram-enables-,$(BENCH_TESTS))

sram-enables-%:
	$(call sram_enables_run,tb/tb_puppis_trig.sv $(RTL_FILES),$(RING_LANE_SRAMS),8,$(OUT)/sram_enables)

arming-sram-enables: $(addprefix arming-sram-enables-,$(ARMING_BENCH_TESTS))

arming-sram-enables-%: $(ARMING_SRC)/applied
	$(call sram_enables_run,$(ARMING_BENCH) $(ARMING_RTL),$(RING_LANE_SRAMS),8,$(ARMING_OUT)/sram_enables)

grade-sram-enables: $(addprefix grade-sram-enables-,$(ARMING_BENCH_TESTS))

grade-sram-enables-%: $(GRADE_SRC)/copied $(ARMING_BENCH)
	$(call sram_enables_run,$(ARMING_BENCH) $(GRADE_RTL),$(RING_LANE_SRAMS),6.666,$(GRADE_OUT)/sram_enables)

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------
compact-sram-enables: $(addprefix compact-sram-enables-,$(ARMING_BENCH_TESTS))

compact-sram-enables-%: $(COMPACT_SRC)/copied $(ARMING_BENCH)
	$(call sram_enables_run,$(ARMING_BENCH) $(COMPACT_RTL),,8,$(COMPACT_OUT)/sram_enables)

# Survivor 18 of the derivative's mutation check, write stuck at 0 in the
# read enable of pt_sram_512x64.v. The copy changes the wrapper file, so the
# coefficient SRAM takes the change as well as the lower ring SRAM. The
# workload run through the wrapper has to fail on the overlap in the lower
# ring SRAM, and the same run of the testbench alone has to pass.
COMPACT_OVERLAP := $(COMPACT_OUT)/bad/read_write_overlap
OVERLAP_RTL      = $(addprefix $(COMPACT_OVERLAP)/,$(notdir $(COMPACT_RTL)))

compact-sram-enables-bad: $(COMPACT_SRC)/copied $(ARMING_BENCH)
	@rm -rf $(COMPACT_OVERLAP) && mkdir -p $(COMPACT_OVERLAP)
	cp $(COMPACT_RTL) $(COMPACT_OVERLAP)/
	sed -i 's/\.A_REN       (~write),/.A_REN       (~1'"'"'b0),/' $(COMPACT_OVERLAP)/pt_sram_512x64.v
	@diff $(COMPACT_SRC)/rtl/pt_sram_512x64.v $(COMPACT_OVERLAP)/pt_sram_512x64.v > $(COMPACT_OVERLAP)/mutant.diff; \
	grep -qx "> *\.A_REN *(~1'b0)," $(COMPACT_OVERLAP)/mutant.diff \
	    && test $$(grep -c '^[<>]' $(COMPACT_OVERLAP)/mutant.diff) -eq 2 \
	    || { echo "pt_sram_512x64.v holds no .A_REN (~write) to change"; false; }

	@if $(call sram_enables_sim,$(ARMING_BENCH) $(OVERLAP_RTL),,workload,8,$(COMPACT_OVERLAP)/sram_enables.log) \
	        > /dev/null; then \
	    echo "the SRAM enable rules passed read and write enables both asserted"; false; \
	elif grep -m3 'ERROR sram enables: u_ring_ram_lower enabled with A_WEN and A_REN both asserted' \
	        $(COMPACT_OVERLAP)/sram_enables.log; then \
	    grep '^sram enables:' $(COMPACT_OVERLAP)/sram_enables.log; \
	    echo "the SRAM enable rules refused read and write enables both asserted, as they should"; \
	else \
	    tail -5 $(COMPACT_OVERLAP)/sram_enables.log; echo "the workload run failed, but not on the SRAM enable rules"; false; \
	fi

	@if $(call bench_sim,$(ARMING_BENCH) $(OVERLAP_RTL),workload,8,$(COMPACT_OVERLAP)/bench.log); then \
	    tail -1 $(COMPACT_OVERLAP)/bench.log; \
	    echo "the testbench alone passed read and write enables both asserted, so the mutant survives there"; \
	else \
	    tail -5 $(COMPACT_OVERLAP)/bench.log; \
	    echo "the testbench alone failed read and write enables both asserted, so the mutant is no survivor"; false; \
	fi

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
SRAM_ENABLE_CI := compact-sram-enables compact-sram-enables-bad

ci: $(SRAM_ENABLE_CI)

sram-enables-all: sram-enables arming-sram-enables grade-sram-enables $(SRAM_ENABLE_CI) lp-sram-enables
