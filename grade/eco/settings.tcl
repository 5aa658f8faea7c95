# ============================================================================
# settings.tcl  ECO settings of the 150 MHz grade's ECO revision
# ============================================================================

# Read after the ECO revision's settings, which hold unless set here. The
# grade's own layout settings come before both, from grade/settings.tcl.

set constraint_dir [file normalize [file join [file dirname [info script]] constraints]]
set eco_level      ${design}_150_eco
