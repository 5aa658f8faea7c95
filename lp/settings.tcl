# ============================================================================
# settings.tcl  Layout settings of the low-power version
# ============================================================================

# Read after the base revision's settings, which hold unless set here. The
# version keeps the trials that saved power.
set trial_dir [file normalize [file join [file dirname [info script]] trials]]

source $trial_dir/copies.tcl
source $trial_dir/read.tcl
