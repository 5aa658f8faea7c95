===========================================
Run 13: release 1.1 from a clean checkout
===========================================

1. Run
======

A clean clone of commit 795611a, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release``
in 95 minutes and ended with exit status 0. It synthesized and laid out the
base revision from the committed files, built the ECO revision from the
base's routed database, applied the patches of release 1.1 to copies of
the RTL and testbench, synthesized the patched RTL, built both revisions
with arming from the two routed databases, wrote the views of all four,
ran the whole sign-off of each with the release bars, and then every own
check and bad case. The commit is tagged v1.1.

The verdicts:

::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco_arming: 31 passed; not applicable: rebuilt, levels, faults

All four ``record`` checks passed (21, 22, 22 and 22 figures within 2% of
``signoff.csv``), so the rebuilt layouts repeat runs 5, 8 and 12. Release
1.0's revisions came out as in run 9, with setup +0.867 ns and hold
+0.047 ns, so release 1.1 leaves them as they were.

2. Own checks
=============

The table below gives the project's own checks of the two revisions with
arming in this run. Those of release 1.0 passed as in run 9.

=================================  =========================  =========================
Check                              Base with arming           ECO with arming
=================================  =========================  =========================
Scan shift, eight chains           SCAN PASS                  SCAN PASS
Four-state, patched RTL, netlist   FOUR-STATE PASS            FOUR-STATE PASS
Idle over full-load power          8.2%                       8.2%
Model check, slow and fast         MODEL CHECK PASS           MODEL CHECK PASS
Equivalence with the patched RTL   equivalent                 equivalent
Clock network against the start    0 of 492 cells differ,     0 of 492 cells differ,
                                   12 named new sinks         12 named new sinks
Gate rules, twelve runs            BENCH PASS                 --
=================================  =========================  =========================

Every bad case was refused as it should be, those of release 1.0 and the
clock network comparison with an unnamed new sink.

3. Not checked
==============

The open points of runs 9 and 12 stand: the random-cycle compare points of
the RTL check, DRC without density rules, the SRAMs as black boxes in LVS,
and the data path gate mutant outside the sign-off's mutant count.
