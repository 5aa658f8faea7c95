# ============================================================================
# clock_report.tcl  Built SRAM leads and gated clock branches
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

set stage  $::env(CLOCK_STAGE)
set report $::env(CLOCK_REPORT)
set scenes {func_slow func_fast}

set ::clock_tree_built 1
load_stage $stage
read_scenes
set_wire_values
scale_wire_values
if {[file exists $build/$stage.def] && $stage in {7_route 7_eco eco_route}} {
    extract_for_timing
} else {
    estimate_parasitics -placement
}

set period [get_property [get_clocks clk_core] period]
set text "Clock network of $stage, func mode, clk_core period $period ns\n"

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_clock_pin {cell} {
    set pins [get_pins -of_objects $cell -filter "name == CLK"]
    if {[llength $pins] != 1} {
        error "[get_full_name $cell] has no single clock pin"
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# Outputs that an input pin reaches by a combinational arc. Clock gates and
# the test clock multiplexer end a clock branch.
proc forward_outputs {cell pin stop_at_clock_cells} {
    set master [get_property $cell ref_name]
    if {$stop_at_clock_cells && ($master eq "sg13g2_slgcp_1" || [string match sg13g2_mux2* $master])} {
        return {}
    }
    set outputs {}
    foreach arc_set [[lindex [get_lib_cells */$master] 0] timing_arc_sets] {
        if {[$arc_set role] eq "combinational" && [[$arc_set from] name] eq [get_property $pin lib_pin_name]} {
            lappend outputs [[$arc_set to] name]
        }
    }
    return $outputs
}

# Register pins that the nets reach through buffers and inverters
proc register_loads {nets stop_at_clock_cells} {
    set loads {}
    set queue $nets
    set seen {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set outputs [forward_outputs $cell $pin $stop_at_clock_cells]
            if {[llength $outputs]} {
                foreach output $outputs {
                    set next [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/$output]]
                    if {[llength $next]} {
                        lappend queue [get_full_name $next]
                    }
                }
            } elseif {![string match RM_* $master] && $master ne "sg13g2_slgcp_1"
                      && ![string match sg13g2_mux2* $master]} {
                lappend loads $pin
            }
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# SRAM leads
# ----------------------------------------------------------------------------
# The lead of an SRAM is the mean arrival at the registers that take its
# outputs less the arrival at its own clock pin. The read slack is the worst
# setup slack from its clock pin, and the input slack the worst into its pins.
set srams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }]]
if {[llength $srams] != $sram_count} {
    error "expected $sram_count SRAMs, found [llength $srams]"
}

append text "\nSRAM leads against the registers that take their outputs (ns)\n"
append text [format "  %-34s %-10s %5s %8s %8s %8s %8s %8s\n" \
    SRAM scene regs sram_clk reg_mean lead read_wns input_wns]
set ring_read_worst 1e9
foreach sram $srams {
    set clock_pin [get_pins $sram/A_CLK]
    set outputs   [get_pins $sram/A_DOUT*]
    set registers {}
    set output_nets [lmap pin $outputs { get_full_name [get_nets -of_objects $pin] }]
    foreach pin [register_loads $output_nets 0] {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
        error "$sram drives no register"
    }
    set inputs [get_pins $sram/* -filter "direction == input && name != A_CLK"]
    foreach scene $scenes {
        set sram_time [arrival $clock_pin $scene]
        set register_times [lmap cell $registers { arrival [register_clock_pin [get_cells $cell]] $scene }]
        set register_mean [mean $register_times]
        set read [find_timing_paths -path_delay max -scenes $scene -from $clock_pin -sort_by_slack \
                      -group_path_count 1]
        set into [find_timing_paths -path_delay max -scenes $scene -to $inputs -sort_by_slack \
                      -group_path_count 1]
        set read_slack [get_property [lindex $read 0] slack]
        set into_slack [get_property [lindex $into 0] slack]
        append text [format "  %-34s %-10s %5d %8.3f %8.3f %8.3f %8.3f %8.3f\n" $sram $scene \
            [llength $registers] $sram_time $register_mean [expr {$register_mean - $sram_time}] \
            $read_slack $into_slack]
        if {$scene eq "func_slow" && [string match *u_ring_ram* $sram]} {
            set ring_read_worst [expr {min($ring_read_worst, $read_slack)}]
        }
    }
}

set branches [list "clk_core, ungated" [get_full_name [get_nets -of_objects [get_ports clk_core]]]]
# Gates that the settings add below the root gates are branches of their
# own, and the branches above them stop at them.
foreach gate [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] { get_full_name $cell }]] {
    set kind [expr {$gate in $added_clock_gates ? "added gate" : "gate"}]
    lappend branches "$kind $gate" [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
}
lappend branches "clk_apb, through the test multiplexer" [get_full_name [get_nets -of_objects [get_ports clk_apb]]]

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
append text "\nRegister clock arrival by branch (ns): insertion is the mean, skew the spread\n"
append text [format "  %-46s %-10s %6s %9s %8s %8s %8s\n" branch scene sinks insertion earliest latest skew]
foreach {name net} $branches {
    set sinks [register_loads [list $net] [expr {$name ne "clk_apb, through the test multiplexer"}]]
    if {![llength $sinks]} {
        error "branch $name has no register"
    }
    foreach scene $scenes {
        set times [lmap pin $sinks { arrival $pin $scene }]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        append text [format "  %-46s %-10s %6d %9.3f %8.3f %8.3f %8.3f\n" $name $scene [llength $sinks] \
            [mean $times] $low $high [expr {$high - $low}]]
    }
}

# ----------------------------------------------------------------------------
# Ring read
# ----------------------------------------------------------------------------
# The ring read stays a one-cycle read, so it is judged by its own slack
# after the tree, at least 5% of the period at the slow corner.
set floor [expr {0.05 * $period}]
append text [format "\nRing read, worst setup slack at func_slow: %.3f ns, floor %.3f ns\n" $ring_read_worst $floor]
if {$ring_read_worst < $floor} {
    append text "CLOCK REPORT FAIL: the ring read keeps less than 5% of the period\n"
} else {
    append text "CLOCK REPORT PASS\n"
}

set channel [open $report w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
if {$ring_read_worst < $floor} {
    error "the ring read keeps [format %.3f $ring_read_worst] ns, under 5% of the period"
}
