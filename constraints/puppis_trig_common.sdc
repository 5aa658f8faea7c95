# ============================================================================
# puppis_trig_common.sdc  Margins and port budgets of all modes
# ============================================================================

# The mode file sets apb_clock before it sources this one. It is clk_apb in
# func and clk_core in shift and capture, where the test clock multiplexer
# feeds the APB domain from clk_core.

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_ports [get_ports {rst_core_n rst_apb_n}]
set_input_delay 0.0 -clock clk_core   [get_ports rst_core_n]
set_input_delay 0.0 -clock $apb_clock [get_ports rst_apb_n]

# Both resets assert asynchronously and are released through two-stage
# synchronizers (directly in test mode), so one core period bounds them.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
# An asynchronous reset has no hold relation to the clocks.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival $apb_clock]

# ADC lanes
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_outside -max 3.2 $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs

# Trigger events
set trig_outputs [get_ports {trig_valid trig_slope trig_lane[*] trig_cmp[*]}]
set_output_delay {*}$core_outside -max 3.2 $trig_outputs
set_output_delay {*}$core_outside -min 0.0 $trig_outputs

# Capture port
set capture_inputs  [get_ports {cap_req_valid cap_req_addr[*]}]
set capture_outputs [get_ports {cap_req_ready cap_rsp_valid cap_rsp_data[*]}]
set_input_delay  {*}$core_outside -max 3.6 $capture_inputs
set_input_delay  {*}$core_outside -min 0.0 $capture_inputs
set_output_delay {*}$core_outside -max 3.6 $capture_outputs
set_output_delay {*}$core_outside -min 0.0 $capture_outputs

# cap_rsp_ready is the one input with logic behind it. It drives the load
# enable of the two-entry response skid buffer directly, because a registered
# ready cannot tell a taken word from a refused one at full rate, and it
# keeps the capture budget.
set_input_delay {*}$core_outside -max 3.6 [get_ports cap_rsp_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports cap_rsp_ready]

# APB3
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan chains
set_input_delay  {*}$core_outside -max 3.2 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
