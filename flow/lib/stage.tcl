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
# nothing, say) stops the run.
proc read_constraints {{mode func}} {
    set sdc [file join $::constraint_dir ${::design}_${mode}.sdc]
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} $text]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings while reading $sdc"
    }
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
