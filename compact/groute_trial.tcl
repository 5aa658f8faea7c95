# ============================================================================
# groute_trial.tcl  Global route trial on the placed derivative
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

load_stage 4_place

# The same layers and shares as the routing stage, before any tree
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/4_place_congestion.rpt -verbose
