# ============================================================================
# recover.tcl  Sizing recovery on the routed low-power version
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(RECOVER_FROM)
read_scenes
set_wire_values
scale_wire_values
file delete $reports/7_recover.rpt $reports/cells_resized.rpt

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]

extract_for_timing
report_scenes 7_recover.rpt "Routed, before recovery"

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set before [cell_masters]

# ----------------------------------------------------------------------------
# Cells kept
# ----------------------------------------------------------------------------
# The clock network, the hold buffers and every cell on a trigger-event or
# ADC path keep their size. These classes must keep the margins that the
# ECO revision's pin move needs, above the setup floor of the other paths.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* $name] || [string match hold* $name] || $master eq "sg13g2_slgcp_1"
            || [string match sg13g2_mux2_2 $master]} {
        lappend kept $name
    }
}
foreach {ports direction} {{trig_*} to {adc_*} from} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay max -scenes func_slow \
                   -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            lappend kept [get_full_name [$pin instance]]
        }
    }
}
set kept [lsort -unique $kept]
set_dont_touch $kept
puts "recovery: [llength $kept] cells keep their size"

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
# Every other path gives up slack down to the setup margin, which is the
# floor of 0.4 ns with 0.1 ns for the difference between this extraction
# and the sign-off's. No buffer is taken out.
repair_timing -recover_power 100 -setup_margin $recover_setup_margin -skip_buffer_removal
unset_dont_touch $kept

set after [cell_masters]
set resized {}
set channel [open $reports/cells_resized.rpt w]
puts $channel [format "%-56s %-20s %-20s" instance before after]
dict for {name master} $after {
    if {[dict get $before $name] ne $master} {
        lappend resized $name
        puts $channel [format "%-56s %-20s %-20s" $name [dict get $before $name] $master]
    }
}
close $channel
puts "recovery: [llength $resized] cells resized"

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
# The fillers make room for the legalizer and are placed again afterwards.
# The nets of every resized cell lose their wires and are routed again.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}
detailed_placement
check_placement

global_route -start_incremental
set touched {}
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "recovery: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/7_recover_drc.rpt -verbose 1
write_report 7_recover.rpt {check_antennas}
filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage 7_recover def
extract_for_timing
report_scenes 7_recover.rpt "Recovered, routed and extracted"
write_report 7_recover.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_report 7_recover.rpt {report_design_area}
