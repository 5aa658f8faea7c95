===========================================
Run 18: release 1.2 from a clean checkout
===========================================

1. Run
======

A clean clone of commit d2a4d0d, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release``
in 105 minutes and ended with exit status 0. It synthesized and laid out
the base revision from the committed files, built the ECO revision from
the base's routed database, applied the patches of release 1.1 and built
both revisions with arming, built the 150 MHz grade from its sources
through the whole flow, wrote the views of all five, ran the whole
sign-off of each with the release bars, and then every own check and bad
case. The commit is tagged v1.2.

The verdicts:

::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150: 31 passed; not applicable: rebuilt, levels, faults

All five ``record`` checks passed (21, 22, 22, 22 and 22 figures within 2%
of ``signoff.csv``), so the rebuilt layouts repeat runs 5, 8, 12 and 17.
The grade's ``record`` check is the one that run 17 could not make, since
its row was written in that run. The grade's sign-off figures came out
equal to run 17's to the last digit given there:

=================================  ===========  ===========  ===========
Mode                               Slow         Typical      Fast
=================================  ===========  ===========  ===========
Setup, func (ns)                   +0.449       +1.525       +2.011
Setup, shift and capture (ns)      +3.100       +4.436       +5.180
Hold, func (ns)                    +0.257       +0.121       +0.048
Hold, shift and capture (ns)       +0.190       +0.114       +0.047
=================================  ===========  ===========  ===========

Other figures of the grade: port-register skew 0.043 ns, clock skew
0.077 ns, static IR drop 2.03%, power 57.9 mW, cell area 408,550 um2,
28,049 placed and 24,762 synthesized cells, DRC 0, LVS clean, coverage
99.3% of lines and 97.6% of branches, mutants 30 of 30 and 19 of 20 in
control logic, with mutant 102 the survivor as in run 17.

2. Own checks
=============

Those of the four released revisions passed as in run 13. The table below
gives the grade's own checks of this run.

====================================  =================================================
Check                                 Result
====================================  =================================================
Scan shift, every chain               8 chains of 333, no mismatch, SCAN PASS
Four-state reset, RTL and netlist     FOUR-STATE PASS, both
Idle power at 6.666 ns                8.0% (2.393 of 29.966 mW), limit 15%
Standard-cell area                    408,550 um2, 9,350 um2 under 417,900 um2
Routed floorplan against the base     outline, rows, tracks, macros, pins, blockages,
                                      supply nets and regions the same
Clock-network report                  ring read +0.425 ns, floor 0.333 ns, CLOCK
                                      REPORT PASS
Sources against release 1.1           20 units equal, the loader owned, SOURCES PASS
Model check of the views              within 1.5 ps, derates 4.96 to 5.01%, MODEL
                                      CHECK PASS
Gate rules, twelve runs at 6.666 ns   every run passes
====================================  =================================================

The clock-network report gave the same leads as run 17: 0.989 to
1.012 ns on the ring SRAMs, 0.626 ns on the coefficient SRAM and 0.610 ns
on the offset SRAM at the slow corner, and 0.421 to 0.428, 0.262 and
0.258 ns at the fast corner.

Every bad case was refused as it should be: those of the released
revisions, and the grade's broken chain, unknown ``apb_pslverr``, busy
idle window, changed ``pt_ring.v``, early load, moved pin in the placed
and in the routed floorplan, fill counted as cells and ring read without
a built lead.

3. Continuous integration
=========================

``.ci/run`` on a fresh clone of commit d2a4d0d, with an empty ``HOME``
and its own build folder, passed in 430 s while this run went on.

4. What failed on the way
=========================

The first try of this run, on the same commit in an earlier session, had
reached the grade's own checks with all five verdicts SIGNOFF PASS when
the machine was shut down. Its build folder and log were lost, so its
exit status is not known, and this run repeated everything.

5. Not checked
==============

The open points of runs 9, 13 and 17 stand: 588 compare points of the
sign-off's RTL check in every configuration rest on random cycles, DRC ran
without density rules and without the kit's extra rules, LVS and DRC
treat the kit's SRAMs as black boxes, the ADC inputs keep the thinnest
hold (+0.047 ns), and the data path gate mutant is outside the sign-off's
mutant count.
