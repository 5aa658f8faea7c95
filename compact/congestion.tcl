# ============================================================================
# congestion.tcl  Routing congestion map of a placed DEF
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route

gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
