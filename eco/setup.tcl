# ============================================================================
# setup.tcl  Settings of the ECO revision
# ============================================================================

# The base revision's libraries, layers and settings hold unchanged.
source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

set eco_dir        [file normalize [file dirname [info script]]]
set constraint_dir $eco_dir/constraints
set base_build     $::env(BASE_BUILD_DIR)
set eco_level      ${design}_eco

proc read_constraints {{mode func}} {
    set sdc [file join $::constraint_dir ${::eco_level}_${mode}.sdc]
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1556)[^\n]*} $text]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings while reading $sdc"
    }
}

# ----------------------------------------------------------------------------
# Trigger-event pins on the east edge
# ----------------------------------------------------------------------------
# North to south, on Metal3 tracks 4.2 um apart. The span lies between
# the chip's TopMetal2 straps at 800 and 900 um and faces the trigger-event
# register region, whose centre is at 845.3 um.
set trig_pin_order {
    trig_valid trig_slope trig_lane[0] trig_lane[1] trig_lane[2]
    trig_cmp[0]  trig_cmp[1]  trig_cmp[2]  trig_cmp[3]
    trig_cmp[4]  trig_cmp[5]  trig_cmp[6]  trig_cmp[7]
    trig_cmp[8]  trig_cmp[9]  trig_cmp[10] trig_cmp[11]
    trig_cmp[12] trig_cmp[13] trig_cmp[14] trig_cmp[15]
}
set trig_pin_top   890.40
set trig_pin_pitch 4.20

# The pins take the shape of the base revision's west-edge pins.
set trig_pin_size {0.72 0.20}

# Each port buffer goes this far inside the core from its pin.
set port_buffer_inset 4.0

proc move_trig_pins {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die_x [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set y     $::trig_pin_top
    set nets  {}
    foreach name $::trig_pin_order {
        place_pin -pin_name $name -layer $::pin_layer_horizontal \
            -location [list $die_x $y] -pin_size $::trig_pin_size -force_to_die_boundary
        lappend nets [[$block findBTerm $name] getNet]
        set y [expr {$y - $::trig_pin_pitch}]
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Worst and total slack of the paths from the ADC lanes, to the trigger
# events and of all others, with the failing endpoints of each class.
proc report_interfaces {file title} {
    set adc  [get_ports {adc_data[*] adc_valid}]
    set trig [get_ports {trig_valid trig_slope trig_lane[*] trig_cmp[*]}]
    set text "$title\n"
    append text [format "  %-14s %-5s %-6s %9s %10s %6s\n" scene check class worst total fails]
    foreach scene [scene_names] {
        foreach {check side} {setup max hold min} {
            foreach class {adc trig other} {
                switch $class {
                    adc   { set paths [find_timing_paths -path_delay $side -scenes $scene -from $adc \
                                           -group_path_count 100000 -endpoint_path_count 1] }
                    trig  { set paths [find_timing_paths -path_delay $side -scenes $scene -to $trig \
                                           -group_path_count 100000 -endpoint_path_count 1] }
                    other { set paths [find_timing_paths -path_delay $side -scenes $scene \
                                           -group_path_count 100000 -endpoint_path_count 1] }
                }
                set worst ""
                set total 0.0
                set fails 0
                foreach path $paths {
                    set start [get_full_name [get_property $path startpoint]]
                    set end   [get_full_name [get_property $path endpoint]]
                    if {$class eq "other" && ([regexp {^adc_} $start] || [regexp {^trig_} $end])} continue
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr fails
                    }
                }
                if {$worst eq ""} {
                    set worst "-"
                } else {
                    set worst [format %.3f $worst]
                }
                append text [format "  %-14s %-5s %-6s %9s %10.3f %6d\n" $scene $check $class $worst $total $fails]
            }
        }
    }
    set channel [open $::reports/$file a]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
}

proc report_worst {file title args} {
    set channel [open $::reports/$file a]
    puts $channel "\n$title"
    close $channel
    foreach scene {func_slow func_fast} {
        write_report $file [list report_checks {*}$args -scenes $scene -format full_clock_expanded \
                                     -fields {fanout cap slew} -digits 3]
    }
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------
# Clocks, bounds, exceptions and the two raised budgets of every mode, from
# the constraints that the tool holds after reading the files.
proc report_mode_constraints {file} {
    set text "Constraints as read, by mode\n"
    foreach mode $::modes {
        set_mode $mode
        set sdc [file join $::reports constraints_$mode.sdc]
        write_sdc $sdc
        set channel [open $sdc]
        set lines [split [string map {"\\\n" " "} [read $channel]] \n]
        close $channel
        append text "  $mode\n"
        set found {}
        foreach line $lines {
            set line [regsub -all {\s+} $line " "]
            if {[regexp {^(create_clock|set_max_delay) } $line -> command]} {
                append text "    $line\n"
                lappend found $command
            } elseif {[regexp {^set_multicycle_path (-\w+) -from (.*) -to (.*) (\d+)$} $line -> side from to count]} {
                set pins [regexp -all -inline {[\w.\[\]]+/A_CLK} $from]
                append text "    set_multicycle_path $side $count from [join $pins {, }] to [regexp -all {get_cells} $to] cells\n"
            } elseif {[regexp {^set_(input|output)_delay (\S+) .* -max .*\[get_ports \{(adc_data\[0\]|trig_valid)\}\]} $line -> side delay port]} {
                append text "    $side delay -max $delay on $port\n"
                lappend found $side
            }
        }
        foreach kind {create_clock input output} {
            if {$kind ni $found} {
                error "the constraints of $mode as written hold no $kind line to report"
            }
        }
    }
    set_mode func
    set channel [open $::reports/$file a]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
}

# Another revision built by these scripts, such as the 150 MHz grade's,
# names its constraints in a settings file read last.
if {[info exists ::env(ECO_SETTINGS)]} {
    source $::env(ECO_SETTINGS)
}
