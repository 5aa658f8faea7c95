# ============================================================================
# arming.tcl  Pre-trigger arming added to a routed revision
# ============================================================================

# The ECO revision's settings and reports serve both revisions. The base
# revision keeps its own constraints, so the flow's loader is read again.
source [file join [file dirname [info script]] ../setup.tcl]
if {$::env(ARMING_REVISION) eq "base"} {
    source [file join $flow_dir ../lib/stage.tcl]
    set constraint_dir [file normalize $flow_dir/../../constraints]
}

set step $::env(ARMING_STEP)

set ::clock_tree_built 1
read_libraries
if {$step eq "plan"} {
    read_db $::env(ARMING_START_DB)
} else {
    read_db $build/arming_plan.odb
}
read_scenes
set_wire_values

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Worst setup and hold slack of the paths into the registers whose next
# state the change alters, and of the paths from the new registers
proc report_change {file title} {
    source $::env(ARMING_EDITS)
    set new_registers {}
    foreach entry $arming_cells {
        if {[string match sg13g2_sdf* [lindex $entry 1]]} {
            lappend new_registers [lindex $entry 0]
        }
    }
    set changed $new_registers
    foreach register {u_core_regs.bus_rdata u_datapath.u_edge_qual.qualifier} {
        foreach inst [get_cells -quiet ${register}*] {
            lappend changed [get_full_name $inst]
        }
    }
    set ends [get_pins -quiet [lmap name $changed {string cat $name /D}]]
    set starts [get_pins -quiet [lmap name $new_registers {string cat $name /CLK}]]
    set text "$title\n"
    append text [format "  %-14s %-5s %9s %9s\n" scene check into from]
    foreach scene [scene_names] {
        foreach {check side} {setup max hold min} {
            set into [find_timing_paths -path_delay $side -scenes $scene -to $ends -sort_by_slack -group_path_count 1]
            set from [find_timing_paths -path_delay $side -scenes $scene -from $starts -sort_by_slack -group_path_count 1]
            append text [format "  %-14s %-5s %9.3f %9.3f\n" $scene $check \
                             [get_property [lindex $into 0] slack] [get_property [lindex $from 0] slack]]
        }
    }
    set channel [open $::reports/$file a]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
}

if {$step eq "plan"} {
    file delete $reports/arming.rpt
    source $::env(ARMING_EDITS)

    # ------------------------------------------------------------------------
    # Cells and connections
    # ------------------------------------------------------------------------
    proc arming_net {name} {
        set block [ord::get_db_block]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }

    set start_places {}
    foreach inst [$block getInsts] {
        dict set start_places [$inst getName] [$inst getLocation]
    }

    global_route -start_incremental

    set touched {}
    set added   {}
    foreach entry $arming_cells {
        lassign $entry name master_name x y pins
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "arming: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        foreach {pin net_name} $pins {
            set net [arming_net $net_name]
            [$inst findITerm $pin] connect $net
            dict set touched $net_name $net
        }
        lappend added $inst
    }
    foreach entry $arming_reconnect {
        lassign $entry name pin net_name
        set iterm [[$block findInst $name] findITerm $pin]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        set net [arming_net $net_name]
        $iterm connect $net
        dict set touched $net_name $net
    }
    puts "arming: [llength $added] cells added, [llength $arming_reconnect] pins reconnected"

    # A misspelt net would come out new and undriven
    dict for {name net} $touched {
        set drivers [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        if {$drivers != 1} {
            error "arming: net $name has $drivers drivers"
        }
    }

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------
    # Fill gives way within 16 um and two rows of each new cell, and the new
    # cells are legalized with every other cell locked. Registers planned on
    # one spot need the room of the rows around it.
    set window [expr {round(16.0 * $dbu)}]
    set row_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set cleared 0
    foreach inst $added {
        set box [$inst getBBox]
        foreach fill [$block getInsts] {
            if {[[$fill getMaster] getName] ni $fill_cells} continue
            set area [$fill getBBox]
            if {[$area xMax] > [$box xMin] - $window && [$area xMin] < [$box xMax] + $window &&
                [$area yMax] > [$box yMin] - $row_height && [$area yMin] < [$box yMax] + $row_height} {
                odb::dbInst_destroy $fill
                incr cleared
            }
        }
    }
    puts "arming: $cleared fillers cleared"

    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "arming: $moved cells of the start database moved"

    # ------------------------------------------------------------------------
    # Global routing
    # ------------------------------------------------------------------------
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "arming: [dict size $touched] nets routed again"
    global_route -end_incremental

    estimate_parasitics -global_routing
    report_scenes arming.rpt "Plan, placed and globally routed"
    report_interfaces arming.rpt "Plan, by interface"
    report_change arming.rpt "Plan, paths of the change"
    write_report arming.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

    set channel [open $reports/arming_cells.rpt w]
    puts $channel "Cells of the arming ECO after legalization"
    puts $channel "  added [llength $added], cells of the start database moved $moved, fillers cleared $cleared"
    puts $channel [format "\n  %-50s %-18s %9s %9s" instance master "x (um)" "y (um)"]
    foreach inst $added {
        lassign [$inst getLocation] x y
        puts $channel [format "  %-50s %-18s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                           [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $channel
    save_stage arming_plan
} else {
    # ------------------------------------------------------------------------
    # Detailed routing and fill
    # ------------------------------------------------------------------------
    detailed_route -output_drc $reports/arming_drc.rpt -verbose 1
    write_report arming.rpt {check_antennas}

    filler_placement -prefix ARMING_FILLER_ $fill_cells
    global_connect
    check_placement
    check_supplies
    save_stage arming_route def

    write_def $build/final.def
    write_verilog -remove_cells $fill_cells $build/final.v

    extract_parasitics -ext_model_file $extraction_rules -for_timing
    report_scenes arming.rpt "Routed and extracted"
    report_interfaces arming.rpt "Routed and extracted, by interface"
    report_change arming.rpt "Routed and extracted, paths of the change"
    write_report arming.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
