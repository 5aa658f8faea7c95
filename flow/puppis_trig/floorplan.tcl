# ============================================================================
# floorplan.tcl  Outline, macros, pins, scan swap and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_netlist $::env(SYNTH_NETLIST)
read_constraints

source $flow_dir/floorplan_outline.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set ring_rams {}
set coef_ram  NULL
set offs_ram  NULL
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x16_c2_bm_bist {
            regexp {u_ring_ram\\?\[([0-9]+)\\?\]} [$inst getName] -> lane
            lappend ring_rams [list $lane $inst]
        }
        RM_IHPSG13_1P_512x64_c2_bm_bist { set coef_ram $inst }
        RM_IHPSG13_1P_512x32_c2_bm_bist { set offs_ram $inst }
    }
}
if {[llength $ring_rams] != 8 || $coef_ram eq "NULL" || $offs_ram eq "NULL"} {
    error "expected eight ring SRAMs, u_coef_ram and u_offs_ram"
}
set ring_rams [lmap item [lsort -integer -index 0 $ring_rams] { lindex $item 1 }]

set ring_width  [microns [[[lindex $ring_rams 0] getMaster] getWidth]]
set ring_height [microns [[[lindex $ring_rams 0] getMaster] getHeight]]
set upper_row_y [expr {$core_y0 + $ring_height + $ring_channel}]

# Ring SRAMs: lanes 0 to 3 below, mirrored so their pins face the channel,
# lanes 4 to 7 above, upright with their pins facing down into it.
set ring_halo [list $macro_halo $channel_halo $macro_halo $macro_halo]
foreach inst $ring_rams lane {0 1 2 3 4 5 6 7} {
    set x [expr {$core_x0 + ($lane % 4) * ($ring_width + $macro_gap)}]
    if {$lane < 4} {
        place_sram $inst $x $core_y0 MX $ring_halo
    } else {
        place_sram $inst $x $upper_row_y R0 $ring_halo
    }
}
set ring_east [expr {$core_x0 + 4 * $ring_width + 3 * $macro_gap}]
set ring_top  [expr {$upper_row_y + $ring_height}]

# Coefficient and offset SRAMs along the north edge, pins facing south.
set north_height [microns [[$coef_ram getMaster] getHeight]]
set north_y      [expr {$core_y1 - $north_height}]
set coef_width   [microns [[$coef_ram getMaster] getWidth]]
set offs_x       [expr {$core_x0 + $coef_width + $macro_gap}]
set full_halo    [list $macro_halo $macro_halo $macro_halo $macro_halo]
place_sram $coef_ram $core_x0 $north_y R0 $full_halo
place_sram $offs_ram $offs_x  $north_y R0 $full_halo
set offs_east [expr {$offs_x + [microns [[$offs_ram getMaster] getWidth]]}]

# ----------------------------------------------------------------------------
# Halos, rows and blockages
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $channel_halo

# Rows are cut only by the channel halo above and below the macros, so
# hard blockages restore the full halo where a side faces open core.
hard_blockage $core_x0 [expr {$ring_top + $channel_halo}] \
              [expr {$ring_east + $macro_halo}] [expr {$ring_top + $macro_halo}]
hard_blockage $core_x0 [expr {$north_y - $macro_halo}] \
              [expr {$offs_east + $macro_halo}] [expr {$north_y - $channel_halo}]

# The gaps between neighbouring SRAMs would fill with logic that then jams
# the routes at their mouths, so they stay free of cells.
for {set column 1} {$column < 4} {incr column} {
    set x1 [expr {$core_x0 + $column * ($ring_width + $macro_gap)}]
    set x0 [expr {$x1 - $macro_gap}]
    create_blockage -soft -region [list $x0 $core_y0 $x1 [expr {$core_y0 + $ring_height}]]
    create_blockage -soft -region [list $x0 $upper_row_y $x1 $ring_top]
}
create_blockage -soft -region [list [expr {$offs_x - $macro_gap}] $north_y $offs_x $core_y1]

source $flow_dir/floorplan_edges.tcl
