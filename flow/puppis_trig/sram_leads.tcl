# ============================================================================
# sram_leads.tcl  SRAM clock leads as ideal latency before the tree
# ============================================================================

# Until the tree is built, each SRAM clock pin carries its lead as ideal
# latency, so that the reads are credited with it and the paths into the
# SRAMs charged. The tree stage builds the same leads as skew.
proc set_ideal_sram_leads {mode} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        return
    }
    set_mode $mode
    foreach pin [get_pins -hierarchical */A_CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set_clock_latency [expr {-[dict get $::sram_clock_leads $master]}] $pin
    }
    set_mode func
}
