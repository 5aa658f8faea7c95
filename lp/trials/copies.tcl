# ============================================================================
# copies.tcl  Settings of the lane-pair copy gate trial
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Fourteen gates of up to eight copy registers in each lane pair, and one
# for each of the loop, broadcast, hold limit and trigger mode copies
for {set pair 0} {$pair < 4} {incr pair} {
    for {set group 0} {$group < 14} {incr group} {
        lappend added_clock_gates "u_datapath.u_settings.g_pair\[$pair\].g_group\[$group\].u_copy_gate.u_cell"
    }
}
foreach gate {loop broadcast hold mode} {
    lappend added_clock_gates u_datapath.u_settings.u_${gate}_gate.u_cell
}
