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

# ----------------------------------------------------------------------------
# Coefficient and offset SRAM reads
# ----------------------------------------------------------------------------
set read_clocks [get_pins {u_loader.u_coef_ram.u_macro/A_CLK u_loader.u_offs_ram.u_macro/A_CLK}]
set read_words  [get_cells {u_loader.coef_word* u_loader.offset_word*}]

# Two-cycle reads. The loader accesses an SRAM at one edge, makes no access
# at the next, holds the address, and loads coef_word and offset_word only at
# the second edge, as the assertion two_cycle_read in the loader checks in
# every testbench run. The outputs change only after an access edge and are
# taken two edges later, so the setup check moves to the second edge.
set_multicycle_path 2 -setup -from $read_clocks -to $read_words
# The next access comes at least three edges after the load, so the hold
# check stays at the access edge.
set_multicycle_path 1 -hold  -from $read_clocks -to $read_words
