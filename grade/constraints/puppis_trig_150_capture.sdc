# ============================================================================
# puppis_trig_150_capture.sdc  Scan capture mode constraints of the 150 MHz grade
# ============================================================================

# The base revision's constraints of this mode hold.
source [file join [file dirname [info script]] ../../constraints/puppis_trig_capture.sdc]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset release keeps the grade's bound of one functional core period,
# which replaces the one of the common file.
set_max_delay 6.666 -ignore_clock_latency -from $reset_ports
