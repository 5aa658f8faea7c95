# ============================================================================
# structure.tcl  RTL structure report: depth, memories, fanout
# ============================================================================

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out  $::env(STRUCTURE_DIR)

set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_register_policy keep
set_keep_registers
read_rtl -top puppis_trig {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize

# ----------------------------------------------------------------------------
# Memory inference
# ----------------------------------------------------------------------------
report_memories > $out/memories.txt

# ----------------------------------------------------------------------------
# Baseline loop depth
# ----------------------------------------------------------------------------
set loop [get_cells -hierarchical *accumulator*]
report_checks -from $loop -to $loop -path_count 1 -fields {fanout} > $out/baseline_loop.txt

# ----------------------------------------------------------------------------
# Coefficient broadcast fanout
# ----------------------------------------------------------------------------
report_check_types -max_fanout -violators > $out/fanout_violators.txt
report_net [get_nets -hierarchical {*taps_copy* u_loader.taps*}] > $out/coefficient_nets.txt
report_checks -path_count 10 > $out/worst_paths.txt
