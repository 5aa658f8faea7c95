# ============================================================================
# pnr_hooks.tcl  Layout tool commands with options of its own
# ============================================================================

# Clock tree with a bound on skew, counting insertion latency as skew so
# that gated and free branches are balanced together.
proc build_clock_tree {cluster_size max_skew {options {}}} {
    clock_tree_synthesis \
        -sink_clustering_size $cluster_size \
        -max_skew             $max_skew \
        -latency_as_skew \
        {*}$options
}

# Design repair that also buffers nets of inputs held by case analysis,
# such as the scan enable.
proc repair_design_with_case_ports {{options {}}} {
    repair_design -case_ports {*}$options
}
