# ============================================================================
# floorplan_edges.tcl  Pins, scan swap, trigger region, grid and records
# ============================================================================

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
# A configuration with its own macro arrangement adds it as JSON values.
if {[info exists plan_extras]} {
    foreach {name value} $plan_extras {
        puts $record "  \"$name\": $value,"
    }
}
puts $record "  \"clock_layers\": \"$clock_layers\""
puts $record "\}"
close $record

save_stage 2_floorplan def
