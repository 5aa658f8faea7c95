# ============================================================================
# settings.tcl  Layout settings of the compact derivative
# ============================================================================

# Read after the base revision's settings, which hold unless set here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The ring is one row of two SRAMs along the south edge, listed from the
# west, and the coefficient and offset SRAMs stay on the north edge.
set sram_count  4
set ring_srams  {u_ring.u_ring_ram_lower.u_macro u_ring.u_ring_ram_upper.u_macro}
set north_srams {u_loader.u_coef_ram.u_macro u_loader.u_offs_ram.u_macro}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Until the tree is built, the SRAM clock pins carry their lead as ideal
# latency, so that the reads are credited with it and the paths into the
# SRAMs charged.
rename read_constraints read_base_constraints

proc read_constraints {{mode func}} {
    read_base_constraints $mode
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
