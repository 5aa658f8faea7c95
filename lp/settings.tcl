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
# Clock tree
# ----------------------------------------------------------------------------
# Routed with the three gating trials, the version's clk_apb registers see
# the clock 213, 130 and 85 ps earlier than release 1.1's at the slow,
# typical and fast corners (0.872, 0.550 and 0.371 ns), while clk_core stays
# within 21 ps. Two buffers of drive 2 on the trunk of clk_apb, about 0.1 ns
# each at the slow corner, bring it back within 50 ps at all three corners.
set trunk_delays {clk_apb sg13g2_buf_2 2}
