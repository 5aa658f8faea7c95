# ============================================================================
# settings.tcl  Layout settings of the 150 MHz grade
# ============================================================================

# Read after the base revision's settings, which hold unless set here.

set constraint_dir [file normalize [file join [file dirname [info script]] constraints]]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The ring read stays a one-cycle read at 6.666 ns, so the ring SRAMs get
# the larger lead. The coefficient and offset reads take two cycles.
set sram_clock_leads {
    RM_IHPSG13_1P_512x64_c2_bm_bist 0.6
    RM_IHPSG13_1P_512x32_c2_bm_bist 0.6
    RM_IHPSG13_1P_512x16_c2_bm_bist 1.0
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The grade's files carry the level name puppis_trig_150, and the SRAM
# leads are ideal latency until the tree is built.
source [file join $flow_dir sram_leads.tcl]
rename read_constraints read_base_constraints

proc read_constraints {{mode func}} {
    set design $::design
    set ::design ${design}_150
    try {
        read_base_constraints $mode
    } finally {
        set ::design $design
    }
    set_ideal_sram_leads $mode
}
