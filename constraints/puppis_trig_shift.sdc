# ============================================================================
# puppis_trig_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode: the test clock multiplexer feeds the APB domain from clk_core,
# and both reset ports act on the flops directly. test_mode is static, as it
# changes only while both resets are asserted.
set_case_analysis 1 [get_ports test_mode]
# clk_apb is deselected at the test clock multiplexer and clocks nothing.
set_case_analysis 0 [get_ports clk_apb]

set apb_clock clk_core
source [file join [file dirname [info script]] puppis_trig_common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en falls after the last shift edge and rises after the capture pulse
# of every pattern, so it is timed here with the test-pin budget, into every
# scan flop and clock gate test enable. Left free, this mode also times the
# functional paths at the test clock.
set_input_delay {*}$core_outside -max 3.2 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
