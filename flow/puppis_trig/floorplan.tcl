# ============================================================================
# floorplan.tcl  Outline, macros, pins, scan swap and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_netlist $::env(SYNTH_NETLIST)
read_constraints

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
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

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

proc hard_blockage {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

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

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set full [$bterm getName]
        if {[regexp "^[string map {[ \\[ ] \\]} $name](\\\[(\[0-9\]+)\\\])?\$" $full -> bus index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] $full]
        }
    }
    if {![llength $bits]} {
        error "no port matches $name"
    }
    lmap item [lsort -integer -index 0 $bits] { lindex $item 1 }
}

proc ports {args} {
    set names {}
    foreach name $args {
        lappend names {*}[bus_bits $name]
    }
    return $names
}

# Pins spread evenly from $from to $to along one edge.
proc place_edge {edge names from to} {
    set count [llength $names]
    set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set layer [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set position $from
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $::die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    puts [format "pins %-5s %3d from %8.2f to %8.2f" $edge $count $from $to]
}

# ADC lanes on the west edge between the ring and the coefficient SRAM,
# lane 0 to the south, with the core clock and reset in their middle.
set adc_bits [ports adc_data]
set west_pins [concat [lrange $adc_bits 0 31] [ports clk_core rst_core_n adc_valid] [lrange $adc_bits 32 63]]
place_edge west $west_pins \
    [expr {$ring_top + $macro_halo + $pin_keepout}] \
    [expr {$north_y - $macro_halo - $pin_keepout}]

# Capture port and APB on the south edge, east of the ring.
set capture_pins [ports cap_req_valid cap_req_ready cap_req_addr cap_rsp_valid cap_rsp_ready cap_rsp_data]
set apb_pins [concat [ports apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata] \
                     [ports clk_apb rst_apb_n] \
                     [ports apb_prdata apb_pready apb_pslverr]]
place_edge south [concat $capture_pins $apb_pins] \
    [expr {$ring_east + $macro_halo + $pin_keepout}] \
    [expr {$die_width - $pin_keepout}]

# Test pins, then trigger events toward the north-east corner.
set test_pins [ports test_mode scan_en]
foreach chain {0 1 2 3 4 5 6 7} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set trig_pins [ports trig_valid trig_slope trig_lane trig_cmp]
place_edge north [concat $test_pins $trig_pins] \
    [expr {$offs_east + $macro_halo + $pin_keepout}] \
    [expr {$die_width - $pin_keepout}]

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan::swap_flops $scan_swap

# ----------------------------------------------------------------------------
# Trigger-event registers
# ----------------------------------------------------------------------------
# They sit near the north-east corner, so that the revision which moves the
# trigger pins to the east edge keeps their routes short.
set trig_x [expr {$die_width - $trig_corner_offset}]
set trig_y [expr {$die_height - $trig_corner_offset}]
set half   [expr {$trig_region_size / 2}]
set region [odb::dbRegion_create $block trig_events]
odb::dbBox_create $region \
    [expr {round(($trig_x - $half) * $dbu)}] [expr {round(($trig_y - $half) * $dbu)}] \
    [expr {round(($trig_x + $half) * $dbu)}] [expr {round(($trig_y + $half) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region trig_events]

# A port buffer between register and pin is passed.
proc port_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [port_driver [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return NULL
}

set trig_drivers 0
foreach name $trig_pins {
    set driver [port_driver [[$block findBTerm $name] getNet]]
    if {$driver ne "NULL"} {
        $group addInst $driver
        incr trig_drivers
    }
}
puts "trigger-event registers in the corner region: $trig_drivers"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $flow_dir/pdn.tcl

check_macros

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set record [open $build/floorplan.json w]
puts $record "\{"
foreach {name value} $derivation {
    puts $record "  \"$name\": $value,"
}
puts $record "  \"macro_halo_um\": $macro_halo,"
puts $record "  \"channel_halo_um\": $channel_halo,"
puts $record "  \"scan_chains\": $scan_chains,"
puts $record "  \"signal_layers\": \"$signal_layers\","
puts $record "  \"clock_layers\": \"$clock_layers\""
puts $record "\}"
close $record

save_stage 2_floorplan def
