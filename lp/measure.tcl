# ============================================================================
# measure.tcl  Clock arrivals, port-register skew and counts of a stage
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

set stage  $::env(MEASURE_STAGE)
set report $reports/measure_$stage.rpt

set ::clock_tree_built 1
load_stage $stage

# ----------------------------------------------------------------------------
# Scenes at three corners
# ----------------------------------------------------------------------------
set typical_libs $::env(MEASURE_TYPICAL_LIBS)
foreach lib [concat $fast_libs $typical_libs] {
    read_liberty $lib
}
set corners {slow typical fast}
set_mode func
define_scene func_slow    -mode func -liberty $slow_libs
define_scene func_typical -mode func -liberty $typical_libs
define_scene func_fast    -mode func -liberty $fast_libs
read_constraints func
set_wire_values
scale_wire_values

if {$stage in {7_route 7_recover}} {
    set parasitics "flow extraction"
    extract_for_timing
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}

set text "Measurement of $stage, func mode, $parasitics\n"

# ----------------------------------------------------------------------------
# Mean clock arrival at the registers
# ----------------------------------------------------------------------------
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

append text "\nRegister clock arrival, midway between early and late (ns)\n"
append text [format "  %-8s %-8s %6s %8s %8s %8s\n" clock corner sinks mean earliest latest]
foreach clock {clk_core clk_apb} {
    set found [::clock_arrival::sinks $clock]
    foreach corner $corners {
        set pins [dict get $found func_$corner]
        set times [dict values $pins]
        set average [mean $times]
        append text [format "  %-8s %-8s %6d %8.3f %8.3f %8.3f\n" $clock $corner [llength $times] $average \
            [expr {[tcl::mathfunc::min {*}$times] - $average}] [expr {[tcl::mathfunc::max {*}$times] - $average}]]
        set arrivals($clock,$corner) $pins
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that take a port's data or drive a port, by clock: the spread of
# their arrival around their own mean
set port_groups {
    clk_core {adc_* cap_req_valid cap_req_addr*} {trig_* cap_req_ready cap_rsp_*}
    clk_apb  {apb_p*}                            {apb_p*}
}

proc clock_pin_of {pin} {
    set cell [$pin instance]
    return [get_pins -of_objects $cell -filter "name == CLK"]
}

append text "\nPort registers around their mean arrival (ns)\n"
append text [format "  %-8s %-8s %6s %8s %8s %8s %8s\n" clock corner regs mean earliest latest spread]
foreach {clock inputs outputs} $port_groups {
    set clock_pins {}
    set from_inputs [find_timing_paths -from [get_ports -filter "direction == input" $inputs] -path_delay max -scenes func_slow \
                         -group_path_count 100000 -endpoint_path_count 1]
    foreach path $from_inputs {
        set end [get_property $path endpoint]
        if {[get_property [$end instance] is_macro]} continue
        foreach pin [clock_pin_of $end] { dict set clock_pins [get_full_name $pin] $pin }
    }
    set to_outputs [find_timing_paths -to [get_ports -filter "direction == output" $outputs] -path_delay max \
                        -scenes func_slow -group_path_count 100000 -endpoint_path_count 1]
    foreach path $to_outputs {
        set start [get_property $path startpoint]
        if {[get_property [$start instance] is_macro]} continue
        foreach pin [clock_pin_of $start] { dict set clock_pins [get_full_name $pin] $pin }
    }
    foreach corner $corners {
        set times {}
        foreach {name pin} $clock_pins {
            if {[dict exists $arrivals($clock,$corner) $pin]} {
                lappend times [dict get $arrivals($clock,$corner) $pin]
            }
        }
        if {[llength $times] != [dict size $clock_pins]} {
            error "[dict size $clock_pins] port registers of $clock, [llength $times] with an arrival at $corner"
        }
        set average [mean $times]
        set low  [expr {[tcl::mathfunc::min {*}$times] - $average}]
        set high [expr {[tcl::mathfunc::max {*}$times] - $average}]
        append text [format "  %-8s %-8s %6d %8.3f %8.3f %8.3f %8.3f\n" $clock $corner [llength $times] $average \
            $low $high [expr {max(-$low, $high)}]]
    }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set counts [dict create cells 0 registers 0 clock_gates 0 tree_cells 0 hold_buffers 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set name [$inst getName]
    set kind [$master getName]
    dict incr counts cells
    if {[string match sg13g2_*dfr* $kind]} { dict incr counts registers }
    if {$kind eq "sg13g2_slgcp_1"} { dict incr counts clock_gates }
    if {[string match clkbuf_* $name]} { dict incr counts tree_cells }
    if {[string match hold* $name]} { dict incr counts hold_buffers }
}
append text "\nCounts\n"
dict for {name value} $counts {
    append text [format "  %-14s %6d\n" $name $value]
}

set channel [open $report w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text

write_verilog $build/$stage.v
