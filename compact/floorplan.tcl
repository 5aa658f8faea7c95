# ============================================================================
# floorplan.tcl  Compact derivative: outline, SRAM rows, pins and grid
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]
source $flow_dir/scan.tcl

load_netlist $::env(SYNTH_NETLIST)
read_constraints

source $flow_dir/floorplan_outline.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
if {$macros != $sram_count} {
    error "expected $sram_count SRAMs, found $macros"
}

proc sram_instances {names} {
    lmap name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "no SRAM $name in the netlist"
        }
        set inst
    }
}

set ring_rams  [sram_instances $ring_srams]
set north_rams [sram_instances $north_srams]

# Ring SRAMs in one row from the south-west corner, mirrored so their pins
# face up into the core, where the ring write and lane_word registers sit.
set ring_halo   [list $macro_halo $channel_halo $macro_halo $macro_halo]
set ring_height 0.0
set x $core_x0
foreach inst $ring_rams {
    place_sram $inst $x $core_y0 MX $ring_halo
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $macro_gap}]
    set ring_height [expr {max($ring_height, [microns [[$inst getMaster] getHeight]])}]
}
set ring_east [expr {$x - $macro_gap}]
set ring_top  [expr {$core_y0 + $ring_height}]

# Coefficient and offset SRAMs along the north edge, pins facing south
set north_height 0.0
foreach inst $north_rams {
    set north_height [expr {max($north_height, [microns [[$inst getMaster] getHeight]])}]
}
set north_y   [expr {$core_y1 - $north_height}]
set full_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
set x $core_x0
foreach inst $north_rams {
    place_sram $inst $x $north_y R0 $full_halo
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $macro_gap}]
}
set offs_east [expr {$x - $macro_gap}]

# ----------------------------------------------------------------------------
# Halos, rows and blockages
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $channel_halo

# Rows are cut only by the channel halo above and below the macros, so a
# hard blockage restores the full halo under the north SRAMs.
hard_blockage $core_x0 [expr {$north_y - $macro_halo}] \
              [expr {$offs_east + $macro_halo}] [expr {$north_y - $channel_halo}]

# The gaps between neighbouring SRAMs stay free of cells.
set soft_blockages 0
foreach row [list $ring_rams $north_rams] y0 [list $core_y0 $north_y] y1 [list $ring_top $core_y1] {
    foreach left [lrange $row 0 end-1] {
        set x0 [microns [[$left getBBox] xMax]]
        create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $macro_gap}] $y1]
        incr soft_blockages
    }
}

# ----------------------------------------------------------------------------
# Pins, scan, trigger region, grid and records
# ----------------------------------------------------------------------------
proc json_names {names} {
    return "\[[join [lmap name $names { format {"%s"} $name }] {, }]\]"
}

set plan_extras [list \
    sram_count     $sram_count \
    ring_row       [json_names $ring_srams] \
    north_row      [json_names $north_srams] \
    soft_blockages $soft_blockages]

source $flow_dir/floorplan_edges.tcl
