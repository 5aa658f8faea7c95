# ============================================================================
# puppis_trig_capture.sdc  Scan capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode: the test clock multiplexer feeds the APB domain from clk_core,
# and both reset ports act on the flops directly.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: the flops load their functional inputs and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# clk_apb is deselected at the test clock multiplexer and clocks nothing.
set_case_analysis 0 [get_ports clk_apb]

set apb_clock clk_core
source [file join [file dirname [info script]] puppis_trig_common.sdc]
