# ============================================================================
# eco.tcl  Trigger-event pins moved to the east edge
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_libraries
read_db $base_build/7_route.odb
read_scenes
set_wire_values
foreach file {eco.rpt cells_touched.rpt} {
    file delete $reports/$file
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

set before [cell_states]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
global_route -start_incremental
set port_nets [move_trig_pins]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each port keeps the buffer that drives it, moved from the north edge to
# its new pin, so that the pin sees the same drive as in the base revision.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset      [expr {round($port_buffer_inset * $dbu)}]
set buffers    {}
foreach net $port_nets {
    set buffer NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "[$net getName] is not driven by a port buffer"
    }
    set box   [[lindex [[$block findBTerm [$net getName]] getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row   [expr {($pin_y - [$core yMin]) / $row_height}]
    set x     [expr {[$core xMax] - $inset - [[$buffer getMaster] getWidth]}]
    $buffer setLocation $x [expr {[$core yMin] + $row * $row_height}]
    lappend buffers $buffer
}

# Only the fillers under each buffer's new place give way, and the gaps
# left are filled again under a prefix of their own, so that the rest of
# the fill keeps its cells and names.
set cleared 0
foreach buffer $buffers {
    set box [$buffer getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} continue
        set fill [$inst getBBox]
        if {[$fill xMax] > [$box xMin] && [$fill xMin] < [$box xMax] &&
            [$fill yMax] > [$box yMin] && [$fill yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr cleared
        }
    }
}
puts "eco: $cleared fillers cleared for [llength $buffers] port buffers"

# Every other cell is locked while the buffers are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The port nets and the nets into the buffers lose their wires and are
# routed again from new guides.
set touched {}
foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes eco.rpt "Global routes after the edits"

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_report eco.rpt {check_antennas}

filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
check_supplies
save_stage eco_route def

write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# ----------------------------------------------------------------------------
# Cells touched
# ----------------------------------------------------------------------------
# Fill cells are counted apart, because the limit of 400 is on the cells
# that carry the function.
set after  [cell_states]
set counts {}
foreach kind {cells fill} {
    foreach change {added removed resized moved} {
        dict set counts $kind $change 0
    }
}
set lines {}
foreach {side states others} [list after $after $before before $before $after] {
    dict for {name state} $states {
        if {![dict exists $others $name]} {
            set change [expr {$side eq "after" ? "added" : "removed"}]
        } elseif {$side eq "before"} {
            continue
        } elseif {[lindex [dict get $others $name] 0] ne [lindex $state 0]} {
            set change resized
        } elseif {[dict get $others $name] ne $state} {
            set change moved
        } else {
            continue
        }
        set kind [expr {[lindex $state 0] in $fill_cells ? "fill" : "cells"}]
        dict set counts $kind $change [expr {[dict get $counts $kind $change] + 1}]
        set was [expr {$change in {resized moved} ? [join [dict get $others $name]] : "-"}]
        lappend lines [format "  %-5s %-8s %-28s %-18s %-26s %s" $kind $change $name [lindex $state 0] \
                           [lrange $state 1 end] $was]
    }
}
set channel [open $reports/cells_touched.rpt w]
puts $channel "Cells touched by the ECO, against the base's routed database"
puts $channel [format "  %-8s %6s %6s" change cells fill]
foreach change {added removed resized moved} {
    puts $channel [format "  %-8s %6d %6d" $change [dict get $counts cells $change] [dict get $counts fill $change]]
}
puts $channel [format "  %-8s %6d %6d" total \
    [tcl::mathop::+ {*}[dict values [dict get $counts cells]]] \
    [tcl::mathop::+ {*}[dict values [dict get $counts fill]]]]
puts $channel "\n  kind  change   instance                     master             location (dbu), orientation  before"
puts $channel [join [lsort $lines] \n]
close $channel

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes eco.rpt "Routed and extracted"
report_interfaces eco.rpt "Routed and extracted, by interface"
report_worst eco.rpt "Worst setup path to a trigger-event pin" -path_delay max -to [get_ports trig_*]
write_report eco.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
