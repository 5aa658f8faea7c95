=======================================================
Run 12: release 1.1, whole sign-off of both revisions
=======================================================

1. Run
======

``make arming-signoff SIGNOFF_FLAGS=--record`` (commit 32ddb21, whose
build is that of run 11) ran the whole sign-off of both revisions with
arming, one after the other, in 66 minutes, and wrote their figures to
``signoff.csv``. The verdicts:

::

    SIGNOFF PASS puppis_trig_arming: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS puppis_trig_eco_arming: 30 passed; not applicable: rebuilt, levels, faults, record

The record check had nothing to judge, because this run wrote the
figures. Some lines of the reports:

::

    PASS  equiv        6 of 6 items passed, 145 s
    PASS  frozen       7 of 7 items passed, 217 s
            note: clock_tree: frozen.except allows 12 changes
    PASS  goals        5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1813 s

2. Figures
==========

The table below gives the main figures of both revisions with arming
beside those of release 1.0 (run 9).

========================================  ==============  =================  =================
Figure                                    Release 1.0     Base with arming   ECO with arming
========================================  ==============  =================  =================
Setup slack, func, slow                   +0.867 ns       +0.867 ns          +0.867 ns
Setup slack, shift and capture, slow      +2.883 ns       +2.712 ns          +2.712 ns
Hold slack, worst (fast)                  +0.047 ns       +0.048 ns          +0.048 ns
Port-register skew                        65 ps           61 ps              61 ps
Placed cells                              27,287          27,376             27,376
Cells added, removed, resized, moved      --              89, 0, 0, 0        89, 0, 0, 0
Nets rerouted, sign-off's count           --              219                219
Power, workload                           48.05 mW        48.15 mW           48.15 mW
Static IR drop                            1.49%           1.49%              1.49%
DRC markers                               0               0                  0
========================================  ==============  =================  =================

The worst setup path in shift and capture runs from ``rst_core_n`` to the
reset pins of the loader's registers, which the test mode drives from the
port. The twelve new registers add loads to that reset tree, the likely
cause of the 0.171 ns that the path lost; the path was not compared with
release 1.0's stage by stage. The functional setup path and the worst
hold path lie away from the change. The sign-off counts 219 rerouted nets
against the 168 whose wires the ECO removed. The other 51 were not
compared net by net. No start cell moved.

3. Own checks
=============

``make arming-netlist-checks`` then ran on the netlists and typical-corner
parasitics that the two sign-off runs extracted. The table gives the
project's own checks of this run.

=================================  =========================  =========================
Check                              Base with arming           ECO with arming
=================================  =========================  =========================
Scan shift, eight chains           SCAN PASS                  SCAN PASS
Four-state, patched RTL, netlist   FOUR-STATE PASS            FOUR-STATE PASS
Idle over full-load power          8.2% (2.028 / 24.848 mW)   8.2% (2.028 / 24.848 mW)
Model check, slow and fast         MODEL CHECK PASS           MODEL CHECK PASS
Equivalence with the patched RTL   equivalent                 equivalent
Clock network against the start    0 of 492 cells differ,     0 of 492 cells differ,
                                   12 named new sinks         12 named new sinks
Gate rules, twelve runs            BENCH PASS                 --
=================================  =========================  =========================

The first pass of ``make arming-signoff`` ran the idle-power workload
with the testbench of release 1.0, which failed on ``STATUS.ARMED``, and
the four-state check of the RTL with the RTL of release 1.0. Both now take
the patched files, and ``make arming-netlist-checks`` repeated the
netlist checks of both revisions with them. The bad case of the clock
network comparison was refused as it should be.

4. Not checked
==============

As in release 1.0, 588 of 9,256 compare points of the sign-off's RTL
check rest on random cycles, DRC ran without density rules, and LVS
treats the kit's SRAMs as black boxes. The sign-off's mutant draw holds
one mutant of the change (``armed_live`` stuck at 0, caught), and its
only survivor is the data path gate mutant 101, which
``make arming-gate-rules`` catches.
