# ============================================================================
# place.tcl  Global and detailed placement of the grade
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set step $::env(PLACE_STEP)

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
    detailed_placement
    check_placement

    global_connect
    check_constraints
    check_macros
    check_supplies
    check_modes {shift capture}
    save_stage 3_global def
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
if {$step eq "detail"} {
    load_stage 3_global
    read_constraints
    set_wire_values
    estimate_parasitics -placement

    buffer_ports
    # The scan enable is held by case analysis in every mode, so its nets
    # need the repair that also buffers such inputs.
    repair_design_with_case_ports
    detailed_placement

    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    check_placement

    global_connect
    check_constraints
    check_supplies
    save_stage 4_place def verilog
}
