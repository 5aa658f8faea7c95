# ============================================================================
# synth.tcl  Synthesis of puppis_trig at the slow corner
# ============================================================================

set design  $::env(DESIGN)
set out     $::env(SYNTH_DIR)

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, as they set the units, and the SRAMs follow.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Scan flops are left to the layout flow, which swaps them in after the
# floorplan. The others are barred by the platform.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity for the equivalence check and the
# register checks of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design {*}$::env(RTL_FILES)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates and the test clock multiplexer
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
        lappend clock_cells $cell
    }
}
set_dont_touch $clock_cells
puts "kept clock cells: [llength $clock_cells]"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_checks -path_count 5 > $out/paths.txt
