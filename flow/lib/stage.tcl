# ============================================================================
# stage.tcl  Loading and saving the design between stages
# ============================================================================

proc read_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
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

proc set_wire_values {} {
    source $::platform/setRC.tcl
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
