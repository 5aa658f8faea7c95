# ============================================================================
# scan_enable_timing.tcl  Shift-mode slack of the scan enable tree
# ============================================================================

set_thread_count 4

set corner $::env(TIMING_CORNER)
set folder $::env(TIMING_SIGNOFF)

# ----------------------------------------------------------------------------
# Sign-off netlist, parasitics and shift constraints of one corner
# ----------------------------------------------------------------------------
foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty $lib
}
read_verilog $folder/layout/final.v
link_design $::env(DESIGN)
read_spef $folder/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# ----------------------------------------------------------------------------
# Worst paths from scan_en
# ----------------------------------------------------------------------------
# Scan flops and clock gates both take it at SCE
set flop_pins {}
set gate_pins {}
foreach pin [get_pins -hierarchical */SCE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_sdf* $master]} {
        lappend flop_pins $pin
    } elseif {[string match sg13g2_slgcp* $master]} {
        lappend gate_pins $pin
    }
}

set channel [open $::env(TIMING_OUT) w]
foreach {side check} {max setup min hold} {
    foreach {group pins} [list "scan flops" $flop_pins "clock gates" $gate_pins] {
        if {[llength $pins] == 0} {
            error "no $group pins"
        }
        set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "no $check path from scan_en to the $group"
        }
        set path [lindex $paths 0]
        puts $channel [format "%-5s %-18s %-12s %4d pins  slack %+.3f ns  at %s" $check $corner $group \
                           [llength $pins] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
