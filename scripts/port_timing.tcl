# ============================================================================
# port_timing.tcl  ADC setup and trigger clock-to-output of the block
# ============================================================================

set_thread_count 4

set corner  $::env(TIMING_CORNER)
set libs    $::env(VIEW_LIBS_$corner)
set sdc_dir $::env(TIMING_SDC_DIR)
set sdcs    $::env(TIMING_SDCS)

# ----------------------------------------------------------------------------
# Database, parasitics and constraints of one corner
# ----------------------------------------------------------------------------
foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(TIMING_DATABASE)
read_spef -name $corner $::env(TIMING_SPEF)

# The scenes come before the constraints, because behind a built tree the
# port budgets time every scene. A constraint file that warns stops the run.
foreach mode [dict keys $sdcs] {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libs -spef $corner
}
set ::clock_tree_built 1
foreach mode [dict keys $sdcs] {
    set sdc [file join $sdc_dir [dict get $sdcs $mode]]
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1556)[^\n]*} $text]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings while reading $sdc"
    }
}

set adc_ports  [get_ports {adc_data[*] adc_valid}]
set trig_ports [get_ports {trig_valid trig_slope trig_lane[*] trig_cmp[*]}]
set channel    [open $::env(TIMING_OUT) w]
puts $channel "corner $corner"

# Worst path of one port and edge in one mode, or none
proc worst_path {mode side option port} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side $option $port -scenes $mode \
                      -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path [expr {$option in {-rise_from -fall_from} ? "endpoint_clock" : "startpoint_clock"}]]
        if {$clock eq "" || [get_name $clock] ne "clk_core"} {
            continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# The rising clk_core edge at 0 reaches the pin only after the input
# driver's delay, which the path properties do not give apart, so it is
# read from the launching half of a report on a path to the trigger events.
proc clock_pin_arrival {mode side} {
    with_output_to_variable text {
        report_checks -path_delay $side -rise_from [get_clocks clk_core] -to $::trig_ports -scenes $mode \
            -format full_clock -digits 6 -group_path_count 1
    }
    set launch [lindex [split [string map {"data arrival time" \x00} $text] \x00] 0]
    if {![regexp {(-?[0-9.]+)\s+\^ clk_core \(in\)} $launch -> arrival]} {
        error "no rising clk_core edge at the pin in mode $mode ($side)"
    }
    return $arrival
}

# Clock-to-output of every trigger-event port, from the clk_core pin
proc write_delays {channel mode derate} {
    set clock_arrival [dict create max [clock_pin_arrival $mode max] min [clock_pin_arrival $mode min]]
    foreach port $::trig_ports {
        set name [get_full_name $port]
        set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
        foreach edge {rise fall} {
            foreach {side sense} {max late min early} {
                set path [worst_path $mode $side -${edge}_to $port]
                if {$path eq ""} {
                    set delay "-"
                } else {
                    set delay [format %.5f [expr {[get_property $path arrival] - [dict get $clock_arrival $side]}]]
                }
                puts $channel [format "delay %-8s %-14s %-4s %-5s %-8s %8s %9.5f" \
                                   $mode $name $edge $sense $derate $delay $load]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Block timing with the constraints' derate
# ----------------------------------------------------------------------------
# The models leave clock uncertainty to the chip's own constraints, so it
# is cleared before the setup requirements are taken.
foreach mode [dict keys $sdcs] {
    set_mode $mode
    set clock [get_clocks clk_core]
    set_clock_uncertainty -setup 0.0 $clock
    set period [get_property $clock period]
    set early  [clock_pin_arrival $mode min]
    set clock_port [get_ports clk_core]
    puts $channel [format "clock %-8s %8.4f %9.5f %9.5f" $mode $period \
                       [get_property $clock_port slew_min_rise] [get_property $clock_port slew_max_rise]]

    # Setup requirement at each ADC pin before the capturing edge at the
    # clk_core pin, from the slack of the worst path
    foreach port $adc_ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set path [worst_path $mode max -${edge}_from $port]
            if {$path eq ""} {
                set setup "-"
            } else {
                set start [lindex [get_property $path points] 0]
                if {[get_full_name [get_property $start pin]] ne $name} {
                    error "the path from $name starts at [get_full_name [get_property $start pin]]"
                }
                set required [expr {[get_property $start arrival] + [get_property $path slack]}]
                set setup [format %.5f [expr {$period + $early - $required}]]
            }
            puts $channel [format "setup %-8s %-14s %-4s %8s %9.5f" \
                               $mode $name $edge $setup [get_property $port slew_max_$edge]]
        }
    }

    write_delays $channel $mode derated
}

# ----------------------------------------------------------------------------
# Nominal clock-to-output
# ----------------------------------------------------------------------------
foreach mode [dict keys $sdcs] {
    set_mode $mode
    unset_timing_derate
}
foreach mode [dict keys $sdcs] {
    set_mode $mode
    write_delays $channel $mode nominal
}

close $channel
