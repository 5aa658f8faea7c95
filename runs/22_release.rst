===========================================
Run 22: release 1.3 from a clean checkout
===========================================

1. Run
======

A clean clone of commit d6a94f1, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release``
in 142 minutes and ended with exit status 0. It synthesized and laid out
the base revision from the committed files, built the ECO revision from
the base's routed database, applied the patches of release 1.1 and built
both revisions with arming, built the 150 MHz grade from its sources
through the whole flow, built the grade's ECO revision from the grade's
routed database, wrote the views of all six, ran the whole sign-off of
each with the release bars, and then every own check and bad case. The
commit is tagged v1.3.

The verdicts:

::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150_eco: 31 passed; not applicable: rebuilt, levels, faults

All six ``record`` checks passed (21, 22, 22, 22, 22 and 23 figures within
2% of ``signoff.csv``), so the rebuilt layouts repeat runs 5, 8, 12, 17
and 21. The new revision's figures came out equal to run 21's to the last
digit given there:

=================================  ===========  ===========  ===========
Figure                             Slow         Typical      Fast
=================================  ===========  ===========  ===========
Setup, func (ns)                   +0.438       +1.271       +1.708
Setup, shift and capture (ns)      +3.099       +4.436       +5.180
Hold, func (ns)                    +0.257       +0.121       +0.048
Hold, shift and capture (ns)       +0.190       +0.114       +0.047
ADC class, func (ns)               +0.438       +1.271       +1.723
Trigger class, func (ns)           +1.185       +1.520       +1.708
=================================  ===========  ===========  ===========

Other figures of the revision: 21 cells touched (all moved), static IR
drop 2.03% (VSS) and 1.72% (VDD), power 57.9 mW, cell area 408,550 um2,
DRC 0 and LVS clean.

2. Own checks
=============

Those of the five released configurations passed as in run 18. The table
below gives the new revision's own checks of this run.

=====================================  =================================================
Check                                  Result
=====================================  =================================================
Scan shift, every chain                8 chains of 333, no mismatch, SCAN PASS
Four-state reset, RTL and netlist      FOUR-STATE PASS, both
Idle power at 6.666 ns                 8.0% (2.393 of 29.966 mW), limit 15%
Constraints on the grade's placed      three files read without a warning
database
What-if pins and routed floorplan      every section equal to ``puppis_trig_eco``'s
Clock network against the grade        0 of 545 cells differ, sink nets the same
Standard-cell area                     408,550 um2, 9,350 um2 under 417,900 um2
Grade's clock report                   ring read +0.425 ns, floor 0.333 ns
Model check of the views               MODEL CHECK PASS
=====================================  =================================================

Every bad case was refused as it should be, 31 in all: those of the
released configurations, the grade's data path gate mutant (``make
grade-gate-rules-bad``, new in this release), and the new revision's
misspelt port, moved pin, moved clock buffer, fill counted as cells, ring
read without a built lead, broken chain, unknown ``apb_pslverr`` and busy
idle window.

3. Continuous integration
=========================

``.ci/run`` on a fresh clone of commit d6a94f1, with an empty ``HOME``
and its own build folder, passed in 472 s while this run went on.

4. Not checked
==============

The open points of runs 18 and 21 stand: 588 compare points of the
sign-off's RTL check in every configuration rest on random cycles, DRC ran
without density rules and without the kit's extra rules, LVS and DRC
treat the kit's SRAMs as black boxes, the ADC inputs keep the thinnest
hold (+0.047 ns), and the data path gate mutant is outside the sign-off's
mutant count.
