# ============================================================================
# stage.tcl  Loading and saving the design between stages
# ============================================================================

proc read_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    keep_lef_layers
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc load_netlist {netlist} {
    read_libraries
    read_verilog $netlist
    link_design $::design
}

proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
}

# The wire settings of the stages change the layers' resistance and
# capacitance in the database, so the technology LEF's values are kept
# before a database is read.
proc keep_lef_layers {} {
    set ::lef_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set ::lef_layers [$layer getName] [layer_values $layer]
    }
}

proc layer_values {layer} {
    list [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]
}

proc set_layer_values {layer values} {
    lassign $values resistance capacitance edge
    $layer setResistance $resistance
    $layer setCapacitance $capacitance
    $layer setEdgeCapacitance $edge
}

# Capacitance factor of a scene's corner. Before the scenes are defined the
# default scene holds the slow libraries alone.
proc scene_capacitance {scene} {
    if {$scene eq "default"} {
        return [dict get $::corner_capacitance slow]
    }
    if {![regexp {_(slow|typical|fast)$} $scene -> corner]} {
        error "scene $scene names no corner"
    }
    return [dict get $::corner_capacitance $corner]
}

proc set_wire_values {} {
    source $::platform/setRC.tcl
}

# The platform's values again, scene by scene, with each capacitance scaled
# for the scene's corner. The tree builder keeps the platform's values.
proc scale_wire_values {} {
    if {![dict size $::corner_capacitance]} {
        return
    }
    set calls {}
    set channel [open $::platform/setRC.tcl]
    foreach line [split [read $channel] "\n"] {
        set words [string trim $line]
        if {[lindex $words 0] in {set_layer_rc set_wire_rc} && "-capacitance" in $words} {
            lappend calls $words
        }
    }
    close $channel
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set factor [scene_capacitance $name]
        foreach call $calls {
            set at [expr {[lsearch -exact $call -capacitance] + 1}]
            set scaled [lreplace $call $at $at [expr {[lindex $call $at] * $factor}]]
            {*}$scaled -corner $name
        }
    }
}

# Parasitics of the routed layout for the timer. With corner factors set,
# the extraction sees the technology LEF's layers and each scene reads the
# result with its corner's capacitance factor in the SPEF's unit, as
# sign-off's extraction does.
proc extract_for_timing {} {
    if {![dict size $::corner_capacitance]} {
        extract_parasitics -ext_model_file $::extraction_rules -for_timing
        return
    }

    set tech [ord::get_db_tech]
    set stage_layers {}
    dict for {name values} $::lef_layers {
        set layer [$tech findLayer $name]
        dict set stage_layers $name [layer_values $layer]
        set_layer_values $layer $values
    }
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal $::build/extracted_nominal.spef
    write_spef $nominal
    dict for {name values} $stage_layers {
        set_layer_values [$tech findLayer $name] $values
    }

    set channel [open $nominal]
    set text [read $channel]
    close $channel
    set written [list $nominal]
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set factor [format %g [scene_capacitance $name]]
        set spef $::build/extracted_x$factor.spef
        if {$spef ni $written} {
            if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
                error "$nominal has no capacitance unit of 1 PF"
            }
            set channel [open $spef w]
            puts -nonewline $channel $scaled
            close $channel
            lappend written $spef
        }
        read_spef -corner $name $spef
    }
    file delete {*}$written
}

# A constraint file that warns while it is read (a name that matches
# nothing, say) stops the run. STA-1556 only says that a mode has several
# scenes, which the port budgets meet once the corners are defined.
proc read_constraints {{mode func}} {
    set sdc [file join $::constraint_dir ${::design}_${mode}.sdc]
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1556)[^\n]*} $text]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings while reading $sdc"
    }
}

# Each mode is timed at the slow corner and at the fast one, in scenes
# named MODE_slow and MODE_fast. The scenes come before the constraints,
# because behind a built tree the port budgets time every scene.
proc read_scenes {} {
    foreach lib $::fast_libs {
        read_liberty $lib
    }
    foreach mode $::modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    foreach mode $::modes {
        read_constraints $mode
    }
    set_mode func
}

proc scene_names {} {
    set names {}
    foreach mode $::modes {
        lappend names ${mode}_slow ${mode}_fast
    }
    return $names
}

proc save_stage {name args} {
    write_db $::build/$name.odb
    if {"def" in $args} {
        write_def $::build/$name.def
    }
    if {"verilog" in $args} {
        write_verilog $::build/$name.v
    }
}

proc write_report {file command} {
    with_output_to_variable text $command
    set channel [open $::reports/$file a]
    puts $channel $text
    close $channel
    puts $text
}

# One line for each scene: worst slack and total negative slack of setup
# and of hold, in ns.
proc report_scenes {file title} {
    set text "$title\n"
    append text [format "  %-14s %9s %10s %9s %10s %6s\n" scene setup_wns setup_tns hold_wns hold_tns fails]
    foreach scene [scene_names] {
        set line [format "  %-14s" $scene]
        set fails 0
        foreach side {max min} {
            set worst [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            set tns 0.0
            foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 0.0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set tns [expr {$tns + [get_property $path slack]}]
                incr fails
            }
            append line [format " %9.3f %10.3f" $wns $tns]
        }
        append text "$line [format %6d $fails]\n"
    }
    set channel [open $::reports/$file a]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
}
