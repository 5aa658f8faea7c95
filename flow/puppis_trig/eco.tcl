# ============================================================================
# eco.tcl  Timing repair on the routed block, routed again in place
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 7_route
read_scenes
set_wire_values
file delete $reports/7_eco.rpt

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes 7_eco.rpt "Routed, before the ECO"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

remove_fillers
set before [cell_states]

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells may move, so the other wires stay valid.
set locked {}
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net on a new, resized or moved cell loses its wires and is routed
# again from its guides.
set touched {}
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
write_report 7_eco.rpt {check_antennas}

filler_placement $fill_cells
global_connect
check_placement
check_supplies
save_stage 7_eco def

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes 7_eco.rpt "Routed after the ECO"
