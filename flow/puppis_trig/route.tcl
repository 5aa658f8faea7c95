# ============================================================================
# route.tcl  Global routing with antenna repair, then detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
if {$step eq "global"} {
    load_stage 5_cts
    read_scenes
    set_wire_values
    scale_wire_values
    file delete $reports/6_groute.rpt

    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer share} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -congestion_report_file $reports/6_congestion.rpt -verbose

    estimate_parasitics -global_routing
    report_scenes 6_groute.rpt "Global routes"

    # Misses that the global routes show are repaired here, ahead of the
    # detailed route, on routes that are updated around the edits.
    set setup_paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    set hold_paths  [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
    set worst_setup [tcl::mathfunc::min {*}[lmap path $setup_paths { get_property $path slack }]]
    set worst_hold  [tcl::mathfunc::min {*}[lmap path $hold_paths { get_property $path slack }]]
    puts [format "global routes: worst setup %.3f ns, worst hold %.3f ns" $worst_setup $worst_hold]
    if {$worst_setup < 0 || $worst_hold < 0} {
        global_route -start_incremental
        repair_timing -setup
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        report_scenes 6_groute.rpt "Repaired on global routes"
    }

    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    write_report 6_groute.rpt {check_antennas}

    global_connect
    check_placement
    estimate_parasitics -global_routing
    report_scenes 6_groute.rpt "Antennas repaired"
    save_stage 6_groute
}

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
if {$step eq "detail"} {
    load_stage 6_groute
    read_scenes
    set_wire_values
    scale_wire_values
    file delete $reports/7_route.rpt

    detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
    write_report 7_route.rpt {check_antennas}

    filler_placement $fill_cells
    global_connect
    check_placement
    check_supplies

    # Extraction drops the router's patches, so the database is written first.
    save_stage 7_route def

    extract_for_timing
    report_scenes 7_route.rpt "Routed and extracted"
    write_report 7_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    write_report 7_route.rpt {report_design_area}
}
