# ============================================================================
# views.tcl  Hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The make flow names the revision: its build folder (BUILD_DIR), routed
# database, constraint folder and constraint file of each mode.
set step     $::env(VIEWS_STEP)
set revision $::env(VIEWS_NAME)
set views    $build/views
set database $build/$::env(VIEWS_STAGE).odb
set sdc_dir  $::env(VIEWS_SDC_DIR)
set sdcs     $::env(VIEWS_SDCS)

# The platform's rules are nominal only, so the slow and fast corners scale
# every capacitance by 12% up and down through the SPEF's unit, as sign-off
# does.
set rc_scale {
    slow_1p08V_125C  1.12
    typ_1p20V_25C    1.00
    fast_1p32V_m40C  0.88
}

proc read_lefs {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
}

proc corner_libraries {corner} {
    set name VIEW_LIBS_$corner
    if {![info exists ::env($name)]} {
        error "no libraries for corner $corner"
    }
    return $::env($name)
}

proc spef_file {corner} {
    return $::views/${::revision}_$corner.spef
}

# A constraint file that warns while it is read stops the run, as in the
# stages.
proc read_mode_constraints {mode} {
    set sdc [file join $::sdc_dir [dict get $::sdcs $mode]]
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1556)[^\n]*} $text]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings while reading $sdc"
    }
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
    # The stages' wire settings leave 2 ohms a cut in the database (0.4 and
    # 0.22 on the top vias). The extraction takes the technology LEF's
    # values, kept here before the database is read, as sign-off does.
    read_lefs
    set cut_ohms {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set cut_ohms [$layer getName] [$layer getResistance]
        }
    }
    read_db $database

    # Every layer the block uses is blocked over the whole outline, because
    # the chip routes only on TopMetal2 above it.
    write_abstract_lef -bloat_occupied_layers $views/$revision.lef

    # Nominal extraction
    set tech [ord::get_db_tech]
    dict for {name ohms} $cut_ohms {
        [$tech findLayer $name] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    set nominal $views/${revision}_nominal.spef
    write_spef $nominal

    # Parasitics of each corner
    set text [read_text $nominal]
    dict for {corner scale} $rc_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [format %g $scale] PF" scaled]} {
            error "$nominal has no capacitance unit of 1 PF"
        }
        write_text [spef_file $corner] $scaled
        puts "parasitics: $corner, capacitance x $scale"
    }
    file delete $nominal
}

# ----------------------------------------------------------------------------
# Timing model of one mode and corner
# ----------------------------------------------------------------------------
# Each mode has a model of its own, as the test modes run clk_core at 40 ns
# and hold test_mode by case analysis, and only the shift mode times
# scan_en. Only this corner is loaded, because with several corners in the
# session the fast model takes the slow clock-to-output. The constraints
# leave out the input drivers, which would otherwise be counted into every
# arc.
if {$step eq "model"} {
    set mode   $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    read_lefs
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    read_db $database
    read_spef [spef_file $corner]

    set ::clock_tree_built 1
    read_mode_constraints $mode

    set model $views/${revision}_${mode}_$corner.lib
    write_timing_model -library_name ${revision}_${mode}_$corner -cell_name $design $model

    # The writer gives the area of the cells, fill included. The kit's
    # macros state their outline, and so does this block.
    set die  [[ord::get_db_block] getDieArea]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    set text [read_text $model]
    if {![regsub {(\n\s+area\s*:\s*)[0-9.]+} $text "\\1$area" text]} {
        error "$model states no area"
    }
    write_text $model $text
    puts "timing model: $mode, $corner, area $area um2"
}

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# Each mode is written out as plain SDC, with the port budgets resolved to
# the register nearest the mean clock arrival at all three corners.
if {$step eq "constraints"} {
    read_lefs
    foreach corner [dict keys $rc_scale] {
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
    }
    read_db $database
    foreach corner [dict keys $rc_scale] {
        read_spef -name $corner [spef_file $corner]
    }

    # Scenes of every mode and corner
    foreach mode [dict keys $sdcs] {
        set_mode $mode
        foreach corner [dict keys $rc_scale] {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
        }
    }
    set ::clock_tree_built 1
    foreach mode [dict keys $sdcs] {
        read_mode_constraints $mode
    }

    # The writer names the first library read in every set_driving_cell,
    # which ties the file to the slow corner, so that name is dropped.
    foreach mode [dict keys $sdcs] {
        set file $views/${revision}_$mode.sdc
        set_mode $mode
        write_sdc $file
        regsub -all -line {^(set_driving_cell) -library \S+} [read_text $file] {\1} text
        write_text $file $text
    }
}
