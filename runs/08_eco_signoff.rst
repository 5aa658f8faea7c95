==================================================
Run 8: whole sign-off of the ECO revision
==================================================

1. Run
======

``signoff run signoff/puppis_trig_eco.toml --record`` (commit 2971d00)
judged the ECO revision of run 7, unchanged, in 34 minutes: SIGNOFF PASS,
30 checks passed, and ``rebuilt``, ``levels`` and ``faults`` had nothing
to judge. The figures went into ``runs/signoff.csv`` under
``puppis_trig_eco``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        13 of 13 items passed, 25 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  crossings    9 of 9 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   28 of 28 items passed, 123 s
    PASS  corners      15 of 15 items passed, 127 s
    PASS  slack        57 of 57 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  macros       15 of 15 items passed, 149 s
    PASS  mutants      2 of 2 items passed, 169 s
    PASS  gatesim      18 of 18 items passed, 184 s
    PASS  clocks       18 of 18 items passed, 198 s
    PASS  constrained  26 of 26 items passed, 199 s
    PASS  exceptions   3 of 3 items passed, 199 s
    PASS  sdc          33 of 33 items passed, 202 s
    PASS  frozen       7 of 7 items passed, 211 s
    PASS  power        4 of 4 items passed, 274 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  routing      6 of 6 items passed, 772 s
    PASS  rtl          7 of 7 items passed, 800 s
    PASS  lvs          12 of 12 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS puppis_trig_eco: 30 passed; not applicable: rebuilt, levels, faults, record

2. Figures
==========

The table below sets the revision beside the base revision of run 5.

============================================  ===============  ===============
Figure                                        Base (run 5)     ECO (run 8)
============================================  ===============  ===============
Setup slack, func, slow                       +0.867 ns        +0.867 ns
Setup slack, shift and capture, slow          +2.883 ns        +2.883 ns
Hold slack, worst (fast)                      +0.047 ns        +0.047 ns
Clock insertion (``clk_core``, slow)          1.671 ns         1.671 ns
Port-register skew                            65 ps            65 ps
Placed cells                                  27,287           27,287
Wire length                                   1,542,529 um     1,539,275 um
Power, workload                               48.05 mW         48.05 mW
Static IR drop                                1.49%            1.49%
DRC markers                                   0                0
Cells touched (added, removed, resized,       --               0, 0, 0, 21
moved)
Nets rerouted, sign-off's count               --               43
Idle over full-load power                     7.9%             7.9%
============================================  ===============  ===============

The sign-off counts 43 rerouted nets, one more than the 42 whose wires
``make eco`` removed. A comparison of the two final DEFs shows that the
router also rerouted ``_21258_``, a logic net beside the new trigger
routes at x = 1,472 um, which joins no edited cell.

The worst setup and hold paths lie away from the edits, so the slacks
equal the base's. The wire is 3,254 um shorter, because the trigger-event
registers stand nearer their east-edge pins than they stood to the north
ones. The ADC budget rose by 0.8 ns and the worst ADC path keeps
+1.798 ns (run 6); the trigger budget rose by 1.2 ns and the worst
trigger path keeps +2.421 ns in the flow's own timing (run 7).

3. Own checks
=============

On the netlist and typical parasitics that this run extracted, the scan
shift passed all eight chains, the four-state check passed on the RTL and
the netlist, and the idle power was 1.956 mW against 24.749 mW at full
load, 7.9% (limit 15%), exactly the base's figure.

4. Not checked
==============

As in the base: 588 of 9,220 compare points of the sign-off's ``rtl``
check rest on random cycles, density rules were not run, and LVS treats
the kit's SRAMs as black boxes.
