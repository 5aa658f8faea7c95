===========================================
Run 29: release 1.4 from a clean checkout
===========================================

1. Run
======

A clean clone of commit ee427d9, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release``
in 160 minutes (9,574 s) and ended with exit status 0. It built the six
released configurations from the committed files as release 1.3 does,
built the compact derivative from its sources through the whole flow,
wrote the views of all seven, ran the whole sign-off of each with the
release bars, then every own check and bad case, and last the SRAM
enable rules on the RTL of every configuration. The commit is tagged
v1.4.

The verdicts:

::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

All seven ``record`` checks passed (21, 22, 22, 22, 22, 23 and 21 figures
within 2% of ``signoff.csv``). Of the derivative's 108 figures in the
sign-off report, every one equals that of run 28 except the RTL
simulation time (1.805 s against 2.166 s), so the release repeats run 28:
die 1,644,471 um2 within the goal, setup in func +0.949, +2.740 and
+3.236 ns at the slow, typical and fast corners, shift and capture
+3.078, +4.982 and +6.058 ns, hold +0.232, +0.106 and +0.045 ns in every
mode, IR drop 1.42% and power 37.19 mW.

2. Rebuilt layouts
==================

``scripts/compare_builds.py`` compared the build folder of this run with
that of run 22 (release 1.3, commit d6a94f1) for the six released
configurations, and with the reference copy of run 26 for the derivative.

::

    python3 scripts/compare_builds.py --reference REL13 --candidate REL14 puppis_trig puppis_trig_eco \
        puppis_trig_arming puppis_trig_eco_arming puppis_trig_150 puppis_trig_150_eco
    155 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference RUN26 --candidate REL14 puppis_trig_compact
    13 files compared, 0 differ or are missing

The six released configurations therefore rebuild to the same netlists,
DEFs, GDS, chains and views as release 1.3, and the derivative to the
layout of run 26. The derivative's views are new in this release. They
equal those that run 28 wrote, 31 files with the layout, compared the
same way against the build of run 28.

3. Own checks
=============

Every own check of the six released configurations passed as in run 22.
The table below gives the derivative's own checks in this run.

=====================================  =================================================
Check                                  Result
=====================================  =================================================
Scan shift, every chain                8 chains of 326 and 327, SCAN PASS
Four-state reset, RTL and netlist      FOUR-STATE PASS, both
Idle power                             8.4% of full load, limit 15%
Outline and utilization                3:2 (1,570.56 x 1,047.06 um), 51.70%
Pins, macros, layers, chains           ``make compact-final-floorplan`` passes
Sources                                20 units equal release 1.1, ``pt_ring.v`` owned
Clock report                           ring read +0.952 ns, floor 0.400 ns
Ring cases                             RING CASES PASS
Gate rules                             twelve runs pass
Model check of the views               MODEL CHECK PASS
SRAM enable rules                      46 summary lines, 45 runs clean, mutant 18 refused
=====================================  =================================================

The SRAM enable rules ran the nine runs of release 1.0, the twelve of
release 1.1, of the grade and of the derivative, and the bad case. Every
run but the bad case reported 0 read/write overlaps, 0 stray ring enables
and 0 unknown enables. The bad case read as follows.

::

    sram enables: test workload, 9562 cycles, 4369 ring writes, 2144 requests taken, enables u_coef_ram 15 u_offs_ram 9 u_ring_ram_lower 6513 u_ring_ram_upper 6513, 4375 read/write overlaps, 0 stray ring enables, 0 unknown
    the SRAM enable rules refused read and write enables both asserted, as they should
    BENCH PASS
    the testbench alone passed read and write enables both asserted, so the mutant survives there

Every bad case was refused as it should be. The log holds 43 lines of
refusal, among them the derivative's upright ring SRAM, fill counted as
cells, ring read without a built lead, changed ``pt_loader.v``, two ring
case faults, data path gate always on, damaged timing models, broken
chain, unknown ``apb_pslverr``, busy idle window and mutant 18.

4. Continuous integration
=========================

``.ci/run`` on a fresh clone of commit ee427d9, with an empty ``HOME``
and its own build folder, passed in 596 s while this run went on.

5. Not checked
==============

The open points stand: 588 compare points of the sign-off's RTL check in
every configuration rest on random cycles, DRC ran without density rules
and without the kit's extra rules, LVS and DRC treat the kit's SRAMs as
black boxes, and the data path gate mutant is outside the sign-off's
mutant count. The SRAM enable rules ran at seed 1 on RTL only.
