# ============================================================================
# classes.tcl  Grade timed by path class
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

set stage  $::env(CLASS_STAGE)
set name   classes_$stage[expr {[info exists ::env(CLASS_PARASITICS)] ? "_signoff" : ""}]
set report $name.rpt
set paths_report ${name}_paths.rpt

# Before the tree the SRAM leads are ideal latency, after it they are built.
if {$stage ni {3_global 4_place}} {
    set ::clock_tree_built 1
}

load_stage $stage
read_scenes
set_wire_values
scale_wire_values
if {[info exists ::env(CLASS_PARASITICS)]} {
    set parasitics "sign-off parasitics"
    foreach scene [scene_names] {
        set corner [expr {[string match *_slow $scene] ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
        read_spef -corner $scene $::env(CLASS_PARASITICS)/$corner.spef
    }
} elseif {$stage in {7_route 7_eco 7_recover arming_route}} {
    set parasitics "extracted parasitics"
    extract_for_timing
} else {
    set parasitics "placement parasitics"
    estimate_parasitics -placement
}

file delete $reports/$report $reports/$paths_report
if {[info exists ::clock_tree_built]} {
    set clocks "clock tree built"
} else {
    set clocks "SRAM clock leads as ideal latency: [join [lmap {master lead} $sram_clock_leads {
        format "%s %.1f ns" $master $lead }] ", "]"
}
report_scenes $report "$stage, $parasitics, $clocks"

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# The first rule that matches a path names its class: crossings by clock,
# then ports, SRAM reads by startpoint, SRAM inputs, and registers by
# endpoint. Patterns match full pin names.
set class_rules {
    {crossings                clocks {}}
    {"reset release"          start  {rst_core_n rst_apb_n}}
    {"ADC port"               start  {adc_*}}
    {"capture port in"        start  {cap_*}}
    {"APB port in"            start  {apb_*}}
    {"test ports"             start  {scan_in* scan_en test_mode}}
    {"trigger-event port"     end    {trig_*}}
    {"capture port out"       end    {cap_*}}
    {"APB port out"           end    {apb_*}}
    {"test ports"             end    {scan_out*}}
    {"coefficient SRAM read"  start  {*u_coef_ram.u_macro/*}}
    {"offset SRAM read"       start  {*u_offs_ram.u_macro/*}}
    {"ring read"              start  {*u_ring_ram*u_macro/*}}
    {"into the SRAMs"         end    {*u_macro/*}}
    {"FIR edge 1"             end    {*u_fir_lane.g_tap*registered*}}
    {"FIR edge 2"             end    {*u_fir_lane.sum*}}
    {"FIR edge 3"             end    {*u_fir_lane.equalized*}}
    {"lane sum"               end    {*u_baseline.restored* *u_baseline.lane_sum* *u_baseline.stage4_valid*}}
    {"baseline loop"          end    {*u_baseline.accumulator* *u_baseline.hold_count* *u_baseline.seeded*
                                      *u_baseline.first_seen* *u_baseline.live*}}
    {"baseline broadcast"     end    {*u_baseline.g_pair*pair_baseline* *u_baseline.broadcast_live*
                                      *u_settings.broadcast_copy*}}
    {comparators              end    {*u_compare.*}}
    {qualifier                end    {*u_edge_qual.*}}
    {"control and settings"   end    {*}}
}

proc path_class {start end start_clock end_clock} {
    foreach rule $::class_rules {
        lassign $rule class side patterns
        switch $side {
            clocks {
                if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
                    return $class
                }
                continue
            }
            start { set name $start }
            end   { set name $end }
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }
    error "no class for $start to $end"
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_name $clock]
}

# Worst path of every endpoint in one scene, sorted into classes. Each
# line of the table gives endpoints, worst slack, failing endpoints and
# their total negative slack.
proc report_classes {scene side title} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -sort_by_slack]
    set stats [dict create]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set start_clock [clock_name [get_property $path startpoint_clock]]
        set end_clock   [clock_name [get_property $path endpoint_clock]]
        set class [path_class $start $end $start_clock $end_clock]
        set slack [get_property $path slack]
        if {![dict exists $stats $class]} {
            dict set stats $class [dict create count 0 worst $slack fails 0 tns 0.0 start $start end $end]
        }
        dict with stats $class {
            incr count
            if {$slack < $worst} {
                set worst $slack
                set start $start
                set end $end
            }
            if {$slack < 0.0} {
                incr fails
                set tns [expr {$tns + $slack}]
            }
        }
    }

    set text "$title\n"
    append text [format "  %-24s %9s %9s %9s %10s  %s\n" class endpoints worst_ns failing tns_ns "worst endpoint"]
    foreach rule $::class_rules {
        set class [lindex $rule 0]
        if {![dict exists $stats $class]} {
            continue
        }
        dict with stats $class {
            append text [format "  %-24s %9d %9.3f %9d %10.3f  %s\n" $class $count $worst $fails $tns $end]
        }
        dict unset stats $class
    }
    set channel [open $::reports/$::report a]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
    return $paths
}

proc report_worst_paths {scene side paths} {
    set done {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set class [path_class $start $end [clock_name [get_property $path startpoint_clock]] \
                       [clock_name [get_property $path endpoint_clock]]]
        if {$class in $done} {
            continue
        }
        lappend done $class
        set channel [open $::reports/$::paths_report a]
        puts $channel "==== $class, $scene, [expr {$side eq "max" ? "setup" : "hold"}]"
        close $channel
        write_report $::paths_report [list report_checks -path_delay $side -scenes $scene \
            -through [get_property $path endpoint] -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3]
    }
}

set setup_paths [report_classes func_slow max "Setup by class, func, slow corner"]
report_worst_paths func_slow max $setup_paths
set hold_paths [report_classes func_fast min "Hold by class, func, fast corner"]
report_worst_paths func_fast min $hold_paths
report_classes func_fast max "Setup by class, func, fast corner"
report_classes func_slow min "Hold by class, func, slow corner"

# ----------------------------------------------------------------------------
# SRAM reads
# ----------------------------------------------------------------------------
# A word register's worst path can start at the loader's control, so the
# reads are also timed from the SRAM clock pins themselves.
set text "SRAM reads from their clock pins, func, slow corner\n"
append text [format "  %-24s %9s %9s\n" class worst_ns endpoint]
foreach {class pattern} {
    "coefficient SRAM read" u_loader.u_coef_ram.u_macro/A_CLK
    "offset SRAM read"      u_loader.u_offs_ram.u_macro/A_CLK
    "ring read"             u_ring.u_ring_ram*u_macro/A_CLK
} {
    set path [lindex [find_timing_paths -path_delay max -scenes func_slow -from [get_pins $pattern] \
                          -sort_by_slack -group_path_count 1] 0]
    append text [format "  %-24s %9.3f  %s\n" $class [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
set channel [open $reports/$report a]
puts -nonewline $channel $text
close $channel
puts -nonewline $text

# ----------------------------------------------------------------------------
# Cell area against the grade's budget
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
set text [format "Standard cells after repair: %d cells, %.0f um2\n" $cells $cell_area]
set channel [open $reports/$report a]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
write_report $report {report_design_area}
