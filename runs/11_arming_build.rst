==================================================
Run 11: release 1.1 built, sign-off by groups
==================================================

1. Build
========

``make arming`` (commit 78d34a3) routed the 168 touched nets of each
revision in detail in 18 s and 20 s. The router and the antenna check
found nothing. The flow's timing after extraction:

================  ===============  ===============  ===============  ===============
Scene             Base setup       Base hold        ECO setup        ECO hold
================  ===============  ===============  ===============  ===============
func_slow         +0.881           +0.138           +0.881           +0.138
func_fast         +3.106           +0.043           +2.978           +0.043
shift_slow        +2.909           +0.140           +2.909           +0.140
shift_fast        +5.900           +0.044           +5.900           +0.044
================  ===============  ===============  ===============  ===============

The paths of the change have +1.516 ns of setup (func, slow) and +0.185 ns
of hold (fast) after routing, in both revisions.

2. Own checks
=============

The table below gives the project's own checks on both revisions.

==================================  ===================================================
Check                               Result, both revisions
==================================  ===================================================
``make arming-equivalence``         equivalent to the patched RTL, 31 s each
``make arming-clock-network``       492 clock-network cells, 0 differ; 494 clock nets,
                                    0 differ beyond the 12 named new sinks
``make arming-clock-network-bad``   a list without ``armed`` is refused
``make scan-sim`` (base)            all eight chains, 331 to 337 registers, 0 mismatches
``make arming-views-check``         models within 1.4 ps, derates as in release 1.0
``make arming-gate-rules``          the twelve runs pass with the gate rules on
==================================  ===================================================

The new sinks lie on ``clknet_leaf_3``, ``4``, ``5``, ``10``, ``12`` and ``17``
of ``clk_core`` (``PRE_COUNT``), ``clknet_leaf_210__00229_``
(``compare_armed``) and ``clknet_leaf_215__00229_`` (``qualifier_armed``,
``armed``), each now at 8 sinks or fewer.

3. Sign-off by groups
=====================

``signoff run signoff/puppis_trig_arming.toml`` ran every group that needs
no bench. All 22 checks passed. ``goals`` could not judge the throughput
and latency figures without the bench, as expected:

::

    PASS  equiv        6 of 6 items passed, 165 s
    PASS  frozen       7 of 7 items passed, 260 s
    PASS  lvs          12 of 12 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 2123 s
    ERROR goals        3 of 5 items passed, 0 s
            error bench_samples_per_cycle: this run measured no figure bench_samples_per_cycle; ...
    figures: synth_cells=24300 ... setup_slack_ns=0.86703 hold_slack_ns=0.048217 ... cells_touched=89

The first try of ``frozen`` named no exception and failed on the twelve
added clock sinks, as the specification (section 8.9) expects. With the
twelve registers under ``except``, it passed. The function groups passed
apart (lock, design, bench, coverage, mutants), with the bench at 25 s for
twelve runs and one mutant of the change (``armed_live`` stuck at 0) in
the draw, caught. Run 12 repeats the whole sign-off of both revisions.

4. Cells touched
================

``11_arming_cells.png`` shows the added cells of the ECO revision with
arming, highlighted among the cell outlines: the register file and the
arming decision in the lower middle, the qualifier's gates and registers
to the upper right, and the read data gates of bits 19 to 22 at the upper
left, beside the read multiplexers that they join. The base revision has
them at the same places.

The 89 cells below are the only ones that the change touched, all added,
none removed, resized or moved, in both revisions at the same places.
Around them 747 fill cells were cleared and the gaps filled again under
the prefix ``ARMING_FILLER_``. The list is ``reports/arming_cells.rpt`` of
``make arming``:

::

  Cells of the arming ECO after legalization
    added 89, cells of the start database moved 0, fillers cleared 747
  
    instance                                           master                x (um)    y (um)
    arming_pre_enable_0_gate                           sg13g2_inv_2        1381.440   355.320
    arming_pre_enable_1_gate                           sg13g2_inv_2        1352.160   328.860
    arming_pre_mux_0                                   sg13g2_mux2_1       1376.160   343.980
    arming_pre_mux_1                                   sg13g2_mux2_1       1388.640   370.440
    arming_pre_mux_2                                   sg13g2_mux2_1       1379.520   366.660
    arming_pre_mux_3                                   sg13g2_mux2_1       1370.400   351.540
    arming_pre_mux_4                                   sg13g2_mux2_1       1366.560   343.980
    arming_pre_mux_5                                   sg13g2_mux2_1       1343.520   321.300
    arming_pre_mux_6                                   sg13g2_mux2_1       1325.280   317.520
    arming_pre_mux_7                                   sg13g2_mux2_1       1318.560   306.180
    arming_pre_mux_8                                   sg13g2_mux2_1       1314.240   294.840
    arming_decision_21876_                             sg13g2_inv_1        1361.280   378.000
    arming_decision_21884_                             sg13g2_inv_1        1339.200   340.200
    arming_decision_21930_                             sg13g2_inv_1        1330.080   340.200
    arming_decision_21933_                             sg13g2_inv_1        1326.240   343.980
    arming_decision_21975_                             sg13g2_inv_1        1317.120   340.200
    arming_decision_22975_                             sg13g2_inv_1        1363.200   359.100
    arming_decision_22981_                             sg13g2_inv_1        1359.360   355.320
    arming_decision_23001_                             sg13g2_inv_1        1315.200   328.860
    arming_decision_42608_                             sg13g2_inv_1        1345.920   351.540
    arming_decision_42615_                             sg13g2_inv_1        1300.800   317.520
    arming_decision_42632_                             sg13g2_o21ai_1      1384.800   378.000
    arming_decision_43374_                             sg13g2_inv_1        1308.960   325.080
    arming_decision_43375_                             sg13g2_inv_1        1331.520   340.200
    arming_decision_43377_                             sg13g2_nor2_1       1353.120   370.440
    arming_decision_43378_                             sg13g2_a221oi_1     1373.760   378.000
    arming_decision_43379_                             sg13g2_nor2_1       1375.680   381.780
    arming_decision_43380_                             sg13g2_nor2_1       1356.960   359.100
    arming_decision_43381_                             sg13g2_nor3_1       1372.320   374.220
    arming_decision_43382_                             sg13g2_a221oi_1     1353.120   359.100
    arming_decision_43383_                             sg13g2_a221oi_1     1332.960   340.200
    arming_decision_43384_                             sg13g2_a221oi_1     1318.560   332.640
    arming_decision_43385_                             sg13g2_a221oi_1     1320.000   340.200
    arming_decision_43386_                             sg13g2_a221oi_1     1303.680   309.960
    arming_decision_43387_                             sg13g2_nor2_1       1313.280   340.200
    arming_decision_43388_                             sg13g2_o21ai_1      1302.240   317.520
    arming_qualifier_armed                             sg13g2_and2_1       1441.920   464.940
    arming_gate_0                                      sg13g2_and2_1       1448.640   453.600
    arming_gate_1                                      sg13g2_and2_1       1494.240   551.880
    arming_gate_2                                      sg13g2_and2_1       1432.320   487.620
    arming_gate_3                                      sg13g2_and2_1       1448.640   468.720
    arming_gate_4                                      sg13g2_and2_1       1451.520   495.180
    arming_armed_hold_gate                             sg13g2_or2_1        1452.960   442.260
    arming_armed_clear                                 sg13g2_nor2b_1      1455.360   442.260
    arming_page_low_gate                               sg13g2_nor4_1       1389.600   223.020
    arming_page_mid_gate                               sg13g2_nor3_1       1397.280   238.140
    arming_page_high_gate                              sg13g2_nor2_1       1394.400   264.600
    arming_read_gate                                   sg13g2_inv_1        1356.000   404.460
    arming_valid_low_gate                              sg13g2_inv_1        1415.520   351.540
    arming_access_new_gate                             sg13g2_nor4_1       1402.080   378.000
    arming_page_gate                                   sg13g2_and4_1       1385.280   298.620
    arming_page_read_gate                              sg13g2_and2_1       1377.120   366.660
    arming_offset_4_low_gate                           sg13g2_inv_1        1366.080   385.560
    arming_offset_3_low_gate                           sg13g2_inv_1        1369.920   393.120
    arming_select_status_gate                          sg13g2_and4_1       1374.720   389.340
    arming_select_count_0_gate                         sg13g2_and4_1       1362.240   389.340
    arming_select_count_1_gate                         sg13g2_and4_1       1353.120   378.000
    arming_field_7                                     sg13g2_nand2_1      1434.720   438.480
    arming_read_7                                      sg13g2_and2_1       1457.760   461.160
    arming_field_16                                    sg13g2_nand2_1      1372.800   389.340
    arming_read_16                                     sg13g2_and2_1       1404.960   480.060
    arming_field_17                                    sg13g2_nand2_1      1381.440   396.900
    arming_read_17                                     sg13g2_and2_1       1404.000   472.500
    arming_field_18                                    sg13g2_nand2_1      1371.840   400.680
    arming_read_18                                     sg13g2_and2_1       1399.680   483.840
    arming_field_19                                    sg13g2_nand2_1      1344.960   389.340
    arming_read_19                                     sg13g2_and2_1       1166.400   529.200
    arming_field_20                                    sg13g2_nand2_1      1341.600   381.780
    arming_read_20                                     sg13g2_and2_1       1167.840   536.760
    arming_field_21                                    sg13g2_nand2_1      1310.880   362.880
    arming_read_21                                     sg13g2_and2_1       1164.480   521.640
    arming_field_22                                    sg13g2_nand2_1      1297.440   355.320
    arming_read_22                                     sg13g2_and2_1       1166.400   517.860
    arming_field_23                                    sg13g2_nand2_1      1303.200   351.540
    arming_read_23                                     sg13g2_and2_1       1277.760   514.080
    arming_field_24                                    sg13g2_nand2_1      1298.400   340.200
    arming_read_24                                     sg13g2_and2_1       1272.960   506.520
    u_core_regs.pre_count\[0\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1380.960   343.980
    u_core_regs.pre_count\[1\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1406.880   359.100
    u_core_regs.pre_count\[2\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1386.240   359.100
    u_core_regs.pre_count\[3\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1334.880   332.640
    u_core_regs.pre_count\[4\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1324.320   351.540
    u_core_regs.pre_count\[5\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1348.800   366.660
    u_core_regs.pre_count\[6\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1291.680   306.180
    u_core_regs.pre_count\[7\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1253.760   260.820
    u_core_regs.pre_count\[8\]$_DFFE_PP0P_             sg13g2_sdfrbpq_1    1263.840   272.160
    u_datapath.u_compare.compare_armed$_DFF_PP0_       sg13g2_sdfrbpq_1    1394.880   430.920
    u_datapath.u_edge_qual.qualifier_armed$_DFF_PP0_   sg13g2_sdfrbpq_1    1398.720   442.260
    u_datapath.u_edge_qual.armed$_DFFE_PP0P_           sg13g2_sdfrbpq_1    1432.320   472.500

5. New clock sinks
==================

``make arming-clock-network`` lists the new sinks of each revision, the
same in both:

::

    new register sinks: 12
      u_core_regs.pre_count\[2\]$_DFFE_PP0P_/CLK on clknet_leaf_10_clk_core
      u_core_regs.pre_count\[0\]$_DFFE_PP0P_/CLK on clknet_leaf_12_clk_core
      u_core_regs.pre_count\[1\]$_DFFE_PP0P_/CLK on clknet_leaf_17_clk_core
      u_datapath.u_compare.compare_armed$_DFF_PP0_/CLK on clknet_leaf_210__00229_
      u_datapath.u_edge_qual.armed$_DFFE_PP0P_/CLK on clknet_leaf_215__00229_
      u_datapath.u_edge_qual.qualifier_armed$_DFF_PP0_/CLK on clknet_leaf_215__00229_
      u_core_regs.pre_count\[7\]$_DFFE_PP0P_/CLK on clknet_leaf_3_clk_core
      u_core_regs.pre_count\[8\]$_DFFE_PP0P_/CLK on clknet_leaf_3_clk_core
      u_core_regs.pre_count\[6\]$_DFFE_PP0P_/CLK on clknet_leaf_4_clk_core
      u_core_regs.pre_count\[3\]$_DFFE_PP0P_/CLK on clknet_leaf_5_clk_core
      u_core_regs.pre_count\[4\]$_DFFE_PP0P_/CLK on clknet_leaf_5_clk_core
      u_core_regs.pre_count\[5\]$_DFFE_PP0P_/CLK on clknet_leaf_5_clk_core
    summary: clock-network cells 492 start, 492 arming, 0 differ (added 0, removed 0, resized 0, moved 0); sink nets 494 start, 494 arming, 0 differ
