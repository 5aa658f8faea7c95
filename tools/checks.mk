# ============================================================================
# checks.mk  Simulator and power runs of the netlist checks
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and options
# ----------------------------------------------------------------------------
POWER_TOOL  := openroad
POWER_FLAGS := -exit -no_init -no_splash -threads 4

# Netlists run on the kit's cell models with specify blocks off, from X and
# without delays. Flop outputs need no added delay behind a clock tree in
# this simulator (checked on the netlist after clock tree synthesis).
CELL_MODELS       = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, \
                    sg13g2_stdcell.v sg13g2_udp.v)
NETLIST_SIM_FLAGS := -nospecify

# ----------------------------------------------------------------------------
# Run commands
# ----------------------------------------------------------------------------
# $(call check_sim,TOP,SOURCES,OPTIONS,LOG,LAST LINE): passes when the run
# exits 0 and its log ends on LAST LINE
check_sim = $(TIME) -o $(4).time $(SIMULATOR) sim +define+FUNCTIONAL --top $(1) --seed 1 --threads 4 \
            $(3) $(2) $(SRAM_MODELS) > $(4) 2>&1 \
            && tail -1 $(4) | grep -qx '$(5)' || { tail -20 $(4); false; }

# $(call workload_vcd,NETLIST,VCD,LOG): the testbench's workload run on a
# netlist at the clk_core period of the configuration, with every signal
# dumped by the simulator
WORKLOAD_BENCH  ?= tb/tb_puppis_trig.sv
WORKLOAD_PERIOD ?= 8
workload_vcd = $(call check_sim,tb_puppis_trig,$(WORKLOAD_BENCH) $(1) $(CELL_MODELS), \
               $(NETLIST_SIM_FLAGS) -vcd $(2) +test=workload +seed=1 +period_ns=$(WORKLOAD_PERIOD),$(3),BENCH PASS)

# $(call bench_vcd,SOURCES,TEST,PERIOD,VCD,LOG): one run of tb_puppis_trig on
# the given sources with every signal dumped; passes on BENCH PASS
bench_vcd = $(call check_sim,tb_puppis_trig,$(1) tb/cells/*.v, \
            -vcd $(4) +test=$(2) +seed=1 +period_ns=$(3),$(5),BENCH PASS)

# $(call power_run,SCRIPT,LOG)
power_run = $(TIME) -o $(2).time $(POWER_TOOL) $(POWER_FLAGS) -log $(2) $(1) > /dev/null 2>&1 \
            || { tail -30 $(2); false; }
