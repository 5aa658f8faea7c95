# ============================================================================
# settings.tcl  Layout settings of the low-power version
# ============================================================================

# Read after the base revision's settings, which hold unless set here. The
# version keeps the trials that saved power.
set trial_dir [file normalize [file join [file dirname [info script]] trials]]

source $trial_dir/copies.tcl
source $trial_dir/read.tcl
source $trial_dir/regs.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Design repair keeps 60% of the kit's 2.5 ns slew limit in hand, so that no
# net is slower than 1.0 ns at the slow corner. The limit alone let a
# minimum-size a22oi drive 0.6 mm of register-file read wire at 1.28 ns, on
# the worst setup path of run 30.
set design_repair_options {-slew_margin 60}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The placer puts the root gates by their enables, 1.35 mm from the
# clk_core pin and 260 to 430 um east of their sinks' centre. The tree reached
# the ring and coefficient SRAMs, which are clocked 0.6 ns ahead of the
# registers, over up to 1.8 mm, and every register followed them. At the
# centre of the datapath gate's sinks the three gates end a trunk of 1.0 mm.
set root_gate_anchor u_datapath_gate.u_cell

# The builder sized the trunk's inverters at drive 4 and 8 on one placement
# of the version. The chain is built like release 1.1's, drive 8 at the
# port, whose own driver sees the first inverter, and 16 after it.
set trunk_cells {clk_core {sg13g2_inv_8 sg13g2_inv_16}}

# With the shorter trunk the registers see clk_core earlier than release
# 1.1's registers do. One buffer of drive 2 at the pin gives the delay back,
# and clk_apb keeps two buffers of drive 2.
set trunk_delays {clk_core sg13g2_buf_2 1 clk_apb sg13g2_buf_2 2}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction scales every capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one, and takes 20 ohms a cut from the technology
# LEF. The stages' estimates and extraction follow it, which run 30's flow
# timing did not (0.59 ns apart on its worst path).
set corner_capacitance {slow 1.12 typical 1.00 fast 0.88}
