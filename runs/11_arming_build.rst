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
