# ============================================================================
# setup.tcl  Paths, libraries and settings for every stage
# ============================================================================

set design         puppis_trig
set flow_dir       [file normalize [file dirname [info script]]]
set constraint_dir [file normalize $flow_dir/../../constraints]
set build          $::env(BUILD_DIR)
set reports        $build/reports
set platform       $::env(FLOW_HOME)/platforms/ihp-sg13g2

file mkdir $reports

foreach file [glob $flow_dir/../lib/*.tcl] {
    source $file
}

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The make flow names the views, so that synthesis, layout and sign-off read
# the same files.
set tech_lef  $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set slow_libs $::env(SLOW_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.52
set aspect_ratio       1.5
set core_margin        10.08
set growth             0.20
set site_name          CoreSite

set macro_halo         40.0
set channel_halo       10.0
set macro_gap          40.0
set ring_channel       100.0

set trig_corner_offset 300.0
set trig_region_size   100.0

set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_keepout          20.0

# Signals stay within Metal1 to Metal5, and Metal1 is left to the cells.
set signal_layers        Metal2-Metal5
set clock_layers         Metal2-Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains 8
set scan_band   60.0
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
set place_seed    1
