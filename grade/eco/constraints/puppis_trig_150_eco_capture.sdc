# ============================================================================
# puppis_trig_150_eco_capture.sdc  Scan capture mode constraints of the grade's ECO revision
# ============================================================================

# The grade's constraints of this mode hold (grade/constraints), with its
# period, crossing bounds and exceptions, except the two port budgets that
# the ECO revision raises.
source [file join [file dirname [info script]] ../../constraints/puppis_trig_150_capture.sdc]

# ----------------------------------------------------------------------------
# Raised port budgets
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

# ADC lanes
set_input_delay {*}$core_outside -max 4.0 [get_ports {adc_data[*] adc_valid}]

# Trigger events, on the east edge
set_output_delay {*}$core_outside -max 4.4 [get_ports {trig_valid trig_slope trig_lane[*] trig_cmp[*]}]
