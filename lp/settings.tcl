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
# The chain that carries clk_core 1.4 mm from the west edge to the root
# gates came out of drive 4 and 8 on one placement of the version, and the
# tree 0.1 to 0.4 ns later than release 1.1's, whose chain is of drive 8 at
# the port and 16 after it. The chain is built so. The port's own driver
# sees the first inverter, so that one stays at drive 8.
set trunk_cells {clk_core {sg13g2_inv_8 sg13g2_inv_16}}

# Routed with the three gating trials, the version's clk_apb registers see
# the clock 213, 130 and 85 ps earlier than release 1.1's at the slow,
# typical and fast corners (0.872, 0.550 and 0.371 ns). Two buffers of
# drive 2 on the trunk of clk_apb, about 0.1 ns each at the slow corner,
# bring it back within 50 ps at all three corners.
set trunk_delays {clk_apb sg13g2_buf_2 2}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction scales every capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one, and takes 20 ohms a cut from the technology
# LEF. The stages' estimates and extraction follow it, which run 30's flow
# timing did not (0.59 ns apart on its worst path).
set corner_capacitance {slow 1.12 typical 1.00 fast 0.88}
