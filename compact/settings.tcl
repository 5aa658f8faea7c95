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
# The SRAM leads are ideal latency until the tree is built.
source [file join $flow_dir sram_leads.tcl]
rename read_constraints read_base_constraints

proc read_constraints {{mode func}} {
    read_base_constraints $mode
    set_ideal_sram_leads $mode
}
