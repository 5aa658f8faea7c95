# ============================================================================
# tools.mk  Tool names, options and run commands of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH      := gatesyn
PNR        := laypnr
EQUIV      := eqcheck
SIMULATOR  := poppy
VIEWER     := openroad
SIGNOFF    := signoff
PYTHON     := python3
TIME       := /usr/bin/time -f "%e s wall, %M KB peak"

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FLAGS  :=
PNR_FLAGS    := -exit -no_init -no_splash
VIEWER_FLAGS := -exit -no_init -no_splash -threads 4
GUI_FLAGS    := -gui -no_init -no_splash -threads 4
EQUIV_SCRIPT := tools/eqcheck.sh

# The viewer draws into an offscreen buffer, as there is no display.
VIEWER_ENV   := QT_QPA_PLATFORM=offscreen

# Versions go into the content hashes, so a new tool reruns its stages.
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION   = $(shell $(PNR) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Run commands
# ----------------------------------------------------------------------------
# $(call synth_run,LOG): DESIGN_HOME lets an SDC file source constraints
# from other folders of the project
synth_run = DESIGN_HOME=$(CURDIR) $(TIME) -o $(1).time $(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) > $(1) 2>&1 \
            || { tail -30 $(1); false; }

# $(call pnr_run,SCRIPT,LOG)
pnr_run   = $(TIME) -o $(2).time $(PNR) $(PNR_FLAGS) -log $(2) $(1) > /dev/null 2>&1 \
            || { tail -30 $(2); false; }

# $(call view_run,SCRIPT,LOG)
view_run  = $(VIEWER_ENV) $(VIEWER) $(VIEWER_FLAGS) -log $(2) $(1) > /dev/null 2>&1 \
            || { tail -30 $(2); false; }

# $(call gui_run,SCRIPT,LOG): the viewer's GUI, offscreen, for highlighting;
# the script ends with exit
gui_run   = $(VIEWER_ENV) $(VIEWER) $(GUI_FLAGS) -log $(2) $(1) > /dev/null 2>&1 \
            || { tail -30 $(2); false; }

# $(call equiv_run,NETLIST,FOLDER,LOG)
equiv_run = $(TIME) -o $(3).time bash $(EQUIV_SCRIPT) $(1) $(2) > $(3) 2>&1 \
            || { tail -30 $(3); false; }

# $(call sim_run,TEST,LOG): one testbench run in the simulator
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
              RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
sim_run = $(SIMULATOR) sim +define+FUNCTIONAL --top tb_puppis_trig --seed 1 --threads 4 \
          tb/tb_puppis_trig.sv $(RTL_FILES) tb/cells/*.v $(SRAM_MODELS) \
          +test=$(1) +seed=1 +period_ns=8 > $(2) 2>&1 \
          && tail -1 $(2) | grep -q "BENCH PASS" || { tail -20 $(2); false; }

# $(call bench_sim,SOURCES,TEST,PERIOD,LOG): one testbench run of the given
# sources at a clk_core period; passes when the run ends on BENCH PASS
bench_sim = $(SIMULATOR) sim +define+FUNCTIONAL --top tb_puppis_trig --seed 1 --threads 4 \
            $(1) tb/cells/*.v $(SRAM_MODELS) +test=$(2) +seed=1 +period_ns=$(3) > $(4) 2>&1 \
            && tail -1 $(4) | grep -q "BENCH PASS"

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------
# Every command that the flow and the checks run; a missing one fails.
TOOL_COMMANDS := $(SYNTH) $(PNR) $(EQUIV) $(SIMULATOR) $(VIEWER) $(SIGNOFF) verilator

.PHONY: check-tools
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done
