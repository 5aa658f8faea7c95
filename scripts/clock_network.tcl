# ============================================================================
# clock_network.tcl  Clock-network cells and sinks of one database
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

set database $::env(CLOCK_DATABASE)
set table    $::env(CLOCK_TABLE)
set roots    {clk_core clk_apb}

read_libraries
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock arcs
# ----------------------------------------------------------------------------
# A cell passes the clock from an input pin to every output that the pin
# reaches by a combinational arc of the Liberty view. Flops, latches and
# SRAMs have only clock-to-output, check and width arcs on a clock pin, so
# the trace stops there.
proc clock_outputs {master pin} {
    global clock_arcs
    if {![info exists clock_arcs($master/$pin)]} {
        set lib_cells [get_lib_cells -quiet */$master]
        if {![llength $lib_cells]} {
            error "$master has no Liberty view"
        }
        set outputs {}
        foreach arc_set [[lindex $lib_cells 0] timing_arc_sets] {
            if {[$arc_set role] eq "combinational" && [[$arc_set from] name] eq $pin} {
                lappend outputs [[$arc_set to] name]
            }
        }
        set clock_arcs($master/$pin) [lsort -unique $outputs]
    }
    return $clock_arcs($master/$pin)
}

# ----------------------------------------------------------------------------
# Trace from the clock ports
# ----------------------------------------------------------------------------
foreach root $roots {
    set port [$block findBTerm $root]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock port $root is missing or unconnected"
    }
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name  [$net getName]
        if {[info exists net_roots($name)] && $root in $net_roots($name)} continue
        lappend net_roots($name) $root
        set nets($name) $net

        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst    [$iterm getInst]
            set outputs [clock_outputs [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
            if {![llength $outputs]} continue
            set cell [$inst getName]
            if {![info exists cell_roots($cell)] || $root ni $cell_roots($cell)} {
                lappend cell_roots($cell) $root
            }
            set cells($cell) $inst
            foreach output $outputs {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set channel [open $table w]
puts $channel "# Clock network of [$block getName] in [file tail $database], from ports [join $roots {, }]"
puts $channel "# Locations are the placement origins in um."
puts $channel ""
puts $channel [format "# %-4s %-16s %-44s %-20s %11s %11s %s" kind roots instance master x y orient]

foreach cell [lsort [array names cells]] {
    set inst $cells($cell)
    lassign [$inst getLocation] x y
    puts $channel [format "cell   %-16s %-44s %-20s %11.3f %11.3f %s" \
        [join [lsort $cell_roots($cell)] ,] $cell [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

puts $channel ""
puts $channel [format "# %-4s %-16s %-44s %-44s %5s %s" kind roots net driver sinks "sink pins"]

foreach name [lsort [array names nets]] {
    set net     $nets($name)
    set driver  -
    set sinks   {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
        } else {
            lappend sinks [$bterm getName]
        }
    }
    set sinks [lsort $sinks]
    puts $channel [format "net    %-16s %-44s %-44s %5d %s" \
        [join [lsort $net_roots($name)] ,] $name $driver [llength $sinks] [join $sinks " "]]
}

puts $channel ""
puts $channel "end    [array size cells] cells [array size nets] nets"
close $channel

puts "clock network: [array size cells] cells, [array size nets] nets written to $table"
