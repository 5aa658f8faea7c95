# ============================================================================
# puppis_trig_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.0  [get_ports clk_core]
create_clock -name clk_apb  -period 20.0 [get_ports clk_apb]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: the test clock multiplexer selects clk_apb and the
# reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop and clock gate follows its
# functional input.
set_case_analysis 0 [get_ports scan_en]

set apb_clock clk_apb
source [file join [file dirname [info script]] puppis_trig_common.sdc]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. The request passes a two-stage
# synchronizer and its address and data are held while it is up, so one
# core period bounds the crossing.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The acknowledge passes a two-stage synchronizer and its read data are held
# while it is up, so one core period bounds the crossing back.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Asynchronous clocks have no hold relation: the synchronizers take any
# arrival.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The same holds toward the APB domain.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
