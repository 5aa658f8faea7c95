# ============================================================================
# whatif.tcl  Base routed database timed with the ECO budgets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_libraries
read_db $base_build/7_route.odb
read_scenes
set_wire_values
file delete $reports/whatif.rpt
report_mode_constraints whatif.rpt

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Base pins with the ECO budgets
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_interfaces whatif.rpt "Base pins, extracted, ECO budgets"

# ----------------------------------------------------------------------------
# Trigger-event pins on the east edge, nothing else changed
# ----------------------------------------------------------------------------
global_route -start_incremental
set nets [move_trig_pins]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/whatif_drc.rpt -verbose 1

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_interfaces whatif.rpt "East-edge pins, only the port nets routed again, extracted, ECO budgets"
report_worst whatif.rpt "Worst setup path to a trigger-event pin" -path_delay max -to [get_ports trig_*]
report_worst whatif.rpt "Worst setup path from an ADC lane" -path_delay max -from [get_ports adc_*]
report_worst whatif.rpt "Worst hold path from an ADC lane" -path_delay min -from [get_ports adc_*]
report_worst whatif.rpt "Worst hold path to a trigger-event pin" -path_delay min -to [get_ports trig_*]
write_report whatif.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage whatif def
