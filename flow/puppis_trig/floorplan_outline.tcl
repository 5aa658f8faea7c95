# ============================================================================
# floorplan_outline.tcl  Outline, tracks and macro helpers of a floorplan
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Core size from the synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_swap [$master getName]]} {
        set twin [$db findMaster [dict get $scan_swap [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
        incr flop_count
    }
}

set planned_cells [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set core_target   [expr {($planned_cells + $macro_area) / $target_utilization}]

foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The die is 3:2 and the core lies inside it by whole rows and sites, so the
# die height solves (1.5 h - 2 mx) (h - 2 my) = core area.
set margin_y   [expr {ceil($core_margin / $row_height) * $row_height}]
set margin_x   [expr {ceil($core_margin / $site_width) * $site_width}]
set quadratic  [expr {2 * $aspect_ratio * $margin_y + 2 * $margin_x}]
set constant   [expr {4 * $margin_x * $margin_y - $core_target}]
set die_guess  [expr {($quadratic + sqrt($quadratic ** 2 - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
set rows       [expr {round(($die_guess - 2 * $margin_y) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites      [expr {round(($aspect_ratio * $die_height - 2 * $margin_x) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set utilization [expr {($planned_cells + $macro_area) / ($core_width * $core_height)}]

set derivation [list \
    synthesized_cell_area_um2 $cell_area \
    flops_to_scan             $flop_count \
    scan_area_um2             $scan_area \
    growth_share              $growth \
    planned_cell_area_um2     $planned_cells \
    macro_area_um2            $macro_area \
    target_utilization        $target_utilization \
    core_target_um2           $core_target \
    core_width_um             $core_width \
    core_height_um            $core_height \
    die_width_um              $die_width \
    die_height_um             $die_height \
    planned_utilization       $utilization]

set text "Floorplan derivation\n"
foreach {name value} $derivation {
    append text [format "  %-28s %14.3f\n" $name $value]
}
puts -nonewline $text
set channel [open $reports/2_floorplan.rpt w]
puts -nonewline $channel $text
close $channel

initialize_floorplan -site $site_name -rows $rows -sites $sites \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The cells' pins sit on a grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0  -y_pitch 4.0  -x_offset 2.0  -y_offset 2.0

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# $halo is {left bottom right top} in the macro's own frame, where the pins
# lie on the bottom edge.
proc place_sram {inst x y orient halo} {
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lassign [lmap value $halo { expr {round($value * $::dbu)} }] left bottom right top
    $inst setHalo $left $bottom $right $top
    puts [format "macro %-40s %4s at (%9.3f, %9.3f)" [$inst getName] $orient [microns $x] [microns $y]]
}

proc hard_blockage {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
