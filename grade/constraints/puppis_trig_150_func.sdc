# ============================================================================
# puppis_trig_150_func.sdc  Functional mode constraints of the 150 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_apb  -period 20.0  [get_ports clk_apb]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: the test clock multiplexer selects clk_apb and the
# reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop and clock gate follows its
# functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
# The tree clocks the ten SRAMs this much ahead of the registers, so until
# it is built their clock pins carry the lead as ideal latency. The reads
# are credited with it and the paths into the SRAMs are charged.
set sram_clock_lead 0.6
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -$sram_clock_lead [get_pins -hierarchical */A_CLK]
}

set apb_clock clk_apb
source [file join [file dirname [info script]] ../../constraints/puppis_trig_common.sdc]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
# One core period bounds the reset release and both crossings, as at 8 ns.
# The reset bound replaces the one of the common file.
set_max_delay 6.666 -ignore_clock_latency -from $reset_ports
# The request passes a two-stage synchronizer and its address and data are
# held while it is up.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The acknowledge passes a two-stage synchronizer and its read data are held
# while it is up.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Asynchronous clocks have no hold relation: the synchronizers take any
# arrival.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The same holds toward the APB domain.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
