# ============================================================================
# port_rule.tcl  Port paths of the built revision against the repair rule
# ============================================================================

source [file join [file dirname [info script]] ../../eco/setup.tcl]

set ::clock_tree_built 1
read_libraries
read_db $build/eco_route.odb
read_scenes
set_wire_values
extract_parasitics -ext_model_file $extraction_rules -for_timing

set report port_rule.rpt
file delete $reports/$report
report_mode_constraints $report
report_scenes $report "Built revision, routed and extracted"
report_interfaces $report "Built revision, routed and extracted, by interface"

# ----------------------------------------------------------------------------
# Recovery and removal
# ----------------------------------------------------------------------------
set reset_pins [get_pins -hierarchical */RESET_B]
set text "Recovery and removal at the asynchronous reset pins, [llength $reset_pins] pins\n"
append text [format "  %-14s %12s %12s\n" scene recovery_ns removal_ns]
foreach scene [scene_names] {
    set line [format "  %-14s" $scene]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $reset_pins \
                              -sort_by_slack -group_path_count 1] 0]
        if {$path ne ""} {
            append line [format " %12.3f" [get_property $path slack]]
        } elseif {$side eq "min" && ![string match func_* $scene]} {
            append line [format " %12s" untimed]
        } else {
            error "no [expr {$side eq "max" ? "recovery" : "removal"}] path to a reset pin in $scene"
        }
    }
    append text "$line\n"
}
append text "  In shift and capture the test mode takes the reset ports straight to the pins, and their\n"
append text "  hold is false, so removal is untimed there.\n"
set channel [open $reports/$report a]
puts -nonewline $channel $text
close $channel
puts -nonewline $text

# ----------------------------------------------------------------------------
# Repair rule
# ----------------------------------------------------------------------------
# A trigger or ADC path with less than this setup slack in any mode, at
# either corner, is fixed at its cause before sign-off.
set rule_slack 0.1
set classes {
    trig {-to   {trig_valid trig_slope trig_lane[*] trig_cmp[*]}}
    adc  {-from {adc_data[*] adc_valid}}
}
set text "Repair rule: trigger and ADC setup slack of at least $rule_slack ns\n"
append text [format "  %-14s %-5s %9s %6s  %s\n" scene class worst_ns below "worst path"]
set below_rule {}
foreach scene [scene_names] {
    dict for {class selection} $classes {
        lassign $selection side ports
        set paths [find_timing_paths -path_delay max -scenes $scene $side [get_ports $ports] \
                       -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
            error "no $class path in $scene"
        }
        set count 0
        foreach path $paths {
            if {[get_property $path slack] < $rule_slack} {
                incr count
                lappend below_rule "$scene $class [get_full_name [get_property $path endpoint]]"
            }
        }
        set worst [lindex $paths 0]
        append text [format "  %-14s %-5s %9.3f %6d  %s to %s\n" $scene $class [get_property $worst slack] $count \
                         [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}
if {[llength $below_rule]} {
    append text "RULE FIRES on [llength $below_rule] paths: fix them at their cause\n  [join $below_rule "\n  "]\n"
} else {
    append text "RULE MET: no trigger or ADC path below $rule_slack ns, so no fix is made\n"
}
set channel [open $reports/$report a]
puts -nonewline $channel $text
close $channel
puts -nonewline $text

report_worst $report "Worst setup path to a trigger-event pin" -path_delay max -to [get_ports trig_*]
report_worst $report "Worst setup path from an ADC lane" -path_delay max -from [get_ports adc_*]
report_worst $report "Worst hold path from an ADC lane" -path_delay min -from [get_ports adc_*]

if {[llength $below_rule]} {
    error "the repair rule fires on [llength $below_rule] trigger or ADC paths"
}
