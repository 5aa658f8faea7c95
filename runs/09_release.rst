==================================================
Run 9: release 1.0 from a clean checkout
==================================================

1. Run
======

A clean clone of commit a7ba431, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release``
in 39 minutes and ended with exit status 0. It synthesized and laid out the
base revision from the committed files, built the ECO revision from the
base's routed database, wrote the views of both, ran the whole sign-off of
each with the release bars, and then every own check and bad case. The
commit is tagged v1.0.

The verdicts:

::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults

The base revision's ``goals`` check passed 4 of 4, among them the outline
goal of the locked limits (die area 1,967,602 um2, bounds 1,936,000 to
2,010,000 um2). It had first been seen to pass with ``--only
lock,bench,placement,goals`` at commit 562f1ac. Both ``record`` checks
passed (21 of 21 and 22 of 22 figures within 2% of ``signoff.csv``), so
the rebuilt layouts repeat runs 5 and 8.

2. Own checks
=============

The table below gives the project's own checks of this run.

=================================  =========================  =========================
Check                              Base revision              ECO revision
=================================  =========================  =========================
Scan shift, eight chains           SCAN PASS                  SCAN PASS
Four-state, RTL and netlist        FOUR-STATE PASS            FOUR-STATE PASS
Idle over full-load power          7.9% (1.956 / 24.749 mW)   7.9% (1.956 / 24.749 mW)
Model check, slow and fast         MODEL CHECK PASS           MODEL CHECK PASS
Clock network                      --                         0 of 492 cells differ
ECO floorplan                      --                         6 passed, 0 failed
Gate rules, nine runs              BENCH PASS                 --
=================================  =========================  =========================

Every bad case was refused as it should be: the base floorplan check, the
broken scan chain, the unbalanced chains, the unknown ``apb_pslverr``, the
busy idle window, the pin under the chip strap, the moved clock buffer,
the scaled and the lost model arcs, and the data path gate held on.

3. Sign-off report
==================

Base revision:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  bench        13 of 13 items passed, 42 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  electrical   28 of 28 items passed, 84 s
    PASS  corners      15 of 15 items passed, 90 s
    PASS  slack        57 of 57 items passed, 90 s
    PASS  crossings    9 of 9 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  macros       15 of 15 items passed, 128 s
    PASS  constrained  26 of 26 items passed, 157 s
    PASS  clocks       18 of 18 items passed, 157 s
    PASS  exceptions   3 of 3 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 170 s
    PASS  sdc          33 of 33 items passed, 171 s
    PASS  gatesim      18 of 18 items passed, 182 s
    PASS  power        4 of 4 items passed, 386 s
    PASS  routing      6 of 6 items passed, 633 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  rtl          7 of 7 items passed, 658 s
    PASS  lvs          12 of 12 items passed, 838 s
    PASS  drc          3 of 3 items passed, 864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

ECO revision:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        13 of 13 items passed, 28 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  electrical   28 of 28 items passed, 96 s
    PASS  corners      15 of 15 items passed, 102 s
    PASS  slack        57 of 57 items passed, 105 s
    PASS  crossings    9 of 9 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  macros       15 of 15 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 153 s
    PASS  clocks       18 of 18 items passed, 168 s
    PASS  constrained  26 of 26 items passed, 168 s
    PASS  exceptions   3 of 3 items passed, 168 s
    PASS  sdc          33 of 33 items passed, 175 s
    PASS  gatesim      18 of 18 items passed, 184 s
    PASS  frozen       7 of 7 items passed, 204 s
    PASS  power        4 of 4 items passed, 421 s
    PASS  routing      6 of 6 items passed, 679 s
    PASS  rtl          7 of 7 items passed, 704 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  lvs          12 of 12 items passed, 878 s
    PASS  drc          3 of 3 items passed, 902 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults

4. Not checked
==============

The sign-off's ``rtl`` check rests on random cycles for 588 of 9,220
compare points in both revisions, DRC ran without density rules, and LVS
treats the kit's SRAMs as black boxes. The sign-off cannot count the data
path gate mutant, which only ``make gate-rules`` catches.
