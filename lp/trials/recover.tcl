# ============================================================================
# recover.tcl  Settings of the sizing recovery trial
# ============================================================================

source [file join [file dirname [info script]] ../settings.tcl]

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
# Setup floor of 0.4 ns (5% of the period) with 0.1 ns for the difference
# between the flow's extraction and the sign-off's
set recover_setup_margin 0.5
