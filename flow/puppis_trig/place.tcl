# ============================================================================
# place.tcl  Global placement with scan stitching, then detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set step $::env(PLACE_STEP)

proc report_timing_summary {file} {
    file delete $::reports/$file
    estimate_parasitics -placement
    write_report $file {report_wns -digits 3}
    write_report $file {report_tns -digits 3}
    write_report $file {report_worst_slack -max -digits 3}
    write_report $file {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3}
    write_report $file {report_design_area}
}

# ----------------------------------------------------------------------------
# Global placement and stitching
# ----------------------------------------------------------------------------
if {$step eq "global"} {
    load_stage 2_floorplan
    read_constraints
    set_wire_values

    global_placement -density $place_density -random_seed $place_seed

    # The chains follow the first placement, and the second one pulls each
    # flop toward its neighbours in the chain.
    scan::stitch $scan_chains $scan_band $build/scan_chains.txt
    global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

    # Legal sites keep the cells out of the macro halos in the CI layout.
    detailed_placement
    check_placement

    global_connect
    check_constraints
    check_macros
    check_supplies

    report_timing_summary 3_global.rpt
    check_modes {shift capture}
    save_stage 3_global def verilog
    file copy -force $build/3_global.def $build/placed.def
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
if {$step eq "detail"} {
    load_stage 3_global
    read_constraints
    set_wire_values
    scale_wire_values
    estimate_parasitics -placement

    buffer_ports
    # The scan enable is held by case analysis in every mode, so its nets
    # need the repair that also buffers such inputs.
    repair_design_with_case_ports $design_repair_options
    detailed_placement

    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    check_placement

    global_connect
    check_constraints
    check_supplies

    report_timing_summary 4_place.rpt
    save_stage 4_place def verilog
}
