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

# Commands of the layout tool that take options beyond OpenROAD's
source [file normalize $flow_dir/../../tools/pnr_hooks.tcl]

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The make flow names the views, so that synthesis, layout and sign-off read
# the same files.
set tech_lef  $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)

# Every stage from the clock tree on times these modes at both corners.
set modes {func shift capture}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.52
set aspect_ratio       1.5
set core_margin        10.08
# Repair and the clock tree grew the cell area (scan flops included) by
# 6.9% from synthesis to the routed layout of run 4, so the outline plans
# for 7%.
set growth             0.07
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

# Further options of the design repair after placement, such as a slew
# margin, which the configuration's settings may give
set design_repair_options {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too.
set cts_cluster_size 8
set cts_max_skew     0.15

# Further options of the tree builder, and clock gates added below the root
# gates by instance name, which the configuration's settings may give
set cts_options       {}
set added_clock_gates {}

# Root gate whose clock sinks the three root gates are placed among before
# the tree is built, or empty to keep the placer's places
set root_gate_anchor {}

# Buffers between a clock port and its tree, as {port cell count ...}, for
# a tree that comes out earlier than the insertion delay the chip expects
set trunk_delays {}

# Inverters that the chain from a clock port to its first branch is built
# of, in order, as {port {cell ...} ...}, where the builder's own sizes
# would move the insertion delay
set trunk_cells {}

# SRAM instances of the level, counted by the clock-tree stage and the
# clock report
set sram_count 10

# The SRAMs are clocked this much ahead of the registers (see cts.tcl),
# set by macro.
set sram_clock_leads {
    RM_IHPSG13_1P_512x64_c2_bm_bist 0.6
    RM_IHPSG13_1P_512x32_c2_bm_bist 0.6
    RM_IHPSG13_1P_512x16_c2_bm_bist 0.6
}

# Hold into the SRAMs needs 0.1 ns in hand.
set hold_margin      0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's capacity that global routing leaves free. Metal2 is
# kept light, because a crowded Metal2 slows detailed routing most.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

set antenna_cell   sg13g2_antennanp
set antenna_margin 30

# Decap cells break rule M1.b, so the rows are filled with plain fillers.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set extraction_rules $platform/rcx_patterns.rules

# Capacitance factors of the corners against the rules' nominal values, as
# {slow F typical F fast F}. Empty keeps one set of parasitics for every
# scene, with the platform's cut resistances.
set corner_capacitance {}

# ----------------------------------------------------------------------------
# Configuration settings
# ----------------------------------------------------------------------------
# Another configuration, such as the 150 MHz grade, runs these stages with
# its own settings file read last.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
