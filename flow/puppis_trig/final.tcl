# ============================================================================
# final.tcl  Sign-off views of the routed block and final timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $::env(FINAL_STAGE)
read_scenes
set_wire_values
scale_wire_values
file delete $reports/8_final.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# ----------------------------------------------------------------------------
# Checks and timing
# ----------------------------------------------------------------------------
check_placement
check_supplies
write_report 8_final.rpt {check_antennas}
write_report 8_final.rpt [list detailed_route -check_only -output_drc $reports/8_final_drc.rpt]

extract_for_timing
report_scenes 8_final.rpt "Final, extracted"
foreach scene {func_slow func_fast} {
    write_report 8_final.rpt [list report_checks -path_delay max -scenes $scene -format full_clock_expanded -digits 3]
}
foreach scene [scene_names] {
    write_report 8_final.rpt [list report_checks -path_delay min -scenes $scene -digits 3]
}
write_report 8_final.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_report 8_final.rpt {report_design_area}
