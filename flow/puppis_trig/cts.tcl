# ============================================================================
# cts.tcl  Clock trees, timing repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place
read_scenes
set_wire_values
estimate_parasitics -placement

file delete $reports/5_cts.rpt
report_scenes 5_cts.rpt "Placement, ideal clocks"

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
set root_gates {}
set added_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    if {[get_full_name $gate] in $added_clock_gates} {
        lappend added_gates [get_full_name $gate]
        continue
    }
    set source [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]]
    if {[get_full_name $source] ne "clk_core"} {
        error "clock gate [get_full_name $gate] is not at the root of clk_core"
    }
    lappend root_gates [get_full_name $gate]
}
if {[llength $root_gates] != 3} {
    error "expected three root clock gates on clk_core, found [llength $root_gates]"
}
if {[llength $added_gates] != [llength $added_clock_gates]} {
    error "expected the added clock gates $added_clock_gates, found $added_gates"
}
puts "root clock gates: $root_gates"
if {[llength $added_gates]} {
    puts "added clock gates: $added_gates"
}

set test_mux {}
foreach pin [get_pins -of_objects [get_nets clk_apb] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "sg13g2_mux2_2"} {
        set test_mux [get_full_name $cell]
    }
}
if {$test_mux eq ""} {
    error "clk_apb reaches no test clock multiplexer"
}
puts "test clock multiplexer: $test_mux"

# The tree and the repairs keep the kit cells that gate and select clocks.
set_dont_touch [concat $root_gates $added_gates [list $test_mux]]

# ----------------------------------------------------------------------------
# Root gate placement
# ----------------------------------------------------------------------------
# The placer leaves clock nets out, so a root gate lies by its enable logic
# alone. Where the settings name an anchor gate, the three root gates are
# moved to the centre of its clock sinks, one row apart, and the trunk ends
# there.
if {$root_gate_anchor ne ""} {
    set block [ord::get_db_block]
    set sink_net [[[$block findInst $root_gate_anchor] findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach term [$sink_net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x [expr {round($sum_x / double($sinks))}]
    set y [expr {round($sum_y / double($sinks))}]
    foreach gate [concat [list $root_gate_anchor] [lsearch -all -inline -not -exact $root_gates $root_gate_anchor]] {
        [$block findInst $gate] setLocation $x $y
        incr y $row_height
    }
    detailed_placement
    check_placement
    puts "root gates at the centre of the $sinks clock sinks of $root_gate_anchor"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The SRAMs are clocked ahead of the registers that capture their outputs,
# because the read access time is 6.25 to 6.6 ns at the slow corner and
# COEF SRAM to coef_word was the worst setup path after placement. The
# paths into the SRAMs keep over 2 ns, and their hold slack grows. The tree
# builds this latency as skew and removes it, so the SDC never carries it.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
if {[llength $sram_clocks] != $sram_count} {
    error "expected $sram_count SRAM clock pins, found [llength $sram_clocks]"
}
foreach mode $modes {
    set_mode $mode
    foreach pin $sram_clocks {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set_clock_latency [expr {-[dict get $sram_clock_leads $master]}] $pin
    }
}
set_mode func

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# clk_core is traced through the three root gates and the test clock
# multiplexer, so that the APB registers are balanced with the core ones.
# The test modes shift between the two domains without lockup latches.
build_clock_tree $cts_cluster_size $cts_max_skew $cts_options

# The tree builder sizes the chain from a clock port to the first branch by
# load alone. Where the settings give cells, the inverters of that chain
# take them in order, the last for the rest, so that the trunk's delay,
# which every register shares, does not follow the builder's choice.
foreach {port cells} $trunk_cells {
    set net [get_nets -of_objects [get_ports $port]]
    set sized {}
    set index 0
    while {1} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            break
        }
        set stage [get_cells -of_objects $loads]
        set master [get_property $stage ref_name]
        if {![string match clkbuf_* [get_full_name $stage]] || ![string match sg13g2_inv_* $master]} {
            break
        }
        set cell [lindex $cells [expr {min($index, [llength $cells] - 1)}]]
        if {$master ne $cell} {
            replace_cell $stage $cell
        }
        lappend sized "[get_full_name $stage] $master to $cell"
        set net [get_nets -of_objects [get_pins [get_full_name $stage]/Y]]
        incr index
    }
    puts "trunk of $port: [join $sized {, }]"
}

# Each trunk buffer goes in right after the port, so the chain grows from
# the tree back to the pin.
foreach {port cell count} $trunk_delays {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $port]] \
            -buffer_name ${port}_trunk -net_name ${port}_trunk -location $location
    }
    puts "trunk of $port: $count $cell"
}

# Port budgets count from the mean clock arrival of the built tree.
scale_wire_values
set ::clock_tree_built 1
foreach mode $modes {
    read_constraints $mode
}
set_mode func

estimate_parasitics -placement
report_scenes 5_cts.rpt "Clock trees built"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes 5_cts.rpt "Repaired and placed"

# ----------------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------------
# Spread of the register clock arrivals around their mean, as sign-off
# takes it: midway between early and late, macros and gates left out.
proc report_arrival_spread {file} {
    set text "Register clock arrival around the mean (ns)\n"
    append text [format "  %-8s %-14s %6s %8s %8s %8s\n" clock scene count mean earliest latest]
    foreach clock {clk_core clk_apb} {
        dict for {scene pins} [::clock_arrival::sinks $clock] {
            set times {}
            dict for {pin time} $pins {
                set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
                if {![$master isBlock]} {
                    lappend times $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low  [expr {[tcl::mathfunc::min {*}$times] - $mean}]
            set high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
            append text [format "  %-8s %-14s %6d %8.3f %8.3f %8.3f\n" $clock $scene [llength $times] $mean $low $high]
        }
    }
    set channel [open $::reports/$file a]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
}

report_arrival_spread 5_cts.rpt
foreach scene [scene_names] {
    write_report 5_cts.rpt [list report_clock_skew -scenes $scene -digits 3]
}
write_report 5_cts.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_report 5_cts.rpt {report_design_area}

global_connect
check_supplies

save_stage 5_cts def
