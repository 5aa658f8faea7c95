==========================
Puppis-TRIG run records
==========================

1. Runs
=======

Each row below is one run that decided something. The record named in
the last column gives the reports, the diagnosis and what followed. WNS
and TNS are setup figures at ``slow_1p08V_125C`` in mode ``func``, hold
at ``fast_1p32V_m40C``. A dash means the stage did not produce the
figure.

====  ========  ===========================  ==========  =======  =======  ========  ===  ==========  ===========================
No.   Commit    Stage reached                WNS (ns)    TNS      Hold     Overflow  DRC  Area (um2)  Record
====  ========  ===========================  ==========  =======  =======  ========  ===  ==========  ===========================
1     b5693a4   synthesis, TAPS 5 and 6      --          --       --       --        --   899,322 /   ``01_first_synthesis.rst``
                                                                                          933,837
2     b5693a4   synthesis (structure)        -0.565 [1]  --       --       --        --   933,400     ``02_rtl_structure.rst``
3     183cc8c   detailed placement           +0.330 [2]  0        --       --        --   986,314     ``03_first_placement.rst``
4     537411c   GDS, sign-off groups         +0.669      0        +0.029   0         0    992,077     ``04_first_route.rst``
5     0cd4223   GDS, whole sign-off (PASS)   +0.867      0        +0.047   0         0    993,437     ``05_signoff.rst``
6     b417f73   ECO what-if, base database   -- [3]      0        -- [3]   --        --   993,437     ``06_eco_whatif.rst``
7     b417f73   ECO built, sign-off groups   +0.867      0        +0.047   0         --   993,437     ``07_eco_build.rst``
8     2971d00   ECO, whole sign-off (PASS)   +0.867      0        +0.047   0         0    993,437     ``08_eco_signoff.rst``
9     a7ba431   both, clean checkout,        +0.867      0        +0.047   0         0    993,437     ``09_release.rst``
                release bars (PASS)
10    78d34a3   arming plan, global route    +0.797 [4]  0        +0.043   --        --   --          ``10_arming_plan.rst``
11    78d34a3   arming built, sign-off       +0.867      0        +0.048   0         0    994,948     ``11_arming_build.rst``
                groups
12    32ddb21   arming, whole sign-off       +0.867      0        +0.048   0         0    994,948     ``12_arming_signoff.rst``
                (PASS, both)
13    795611a   all four, clean checkout,    +0.867      0        +0.048   0         0    994,948     ``13_release.rst``
                release bars (PASS)
14    dfc004d   testbench at any clk_core    --          --       --       --        --   --          ``14_tb_periods.rst``
                period from 5 to 10 ns
                (109 periods, 2 seeds),
                function groups of all four
                (PASS)
15    ea6d188   grade what-if: release 1.1   -0.190 [2]  -13.122  +0.128   --        --   987,304     ``15_grade_whatif.rst``
                placed at 6.666 ns
16    cde0920   grade placed, gate met       +0.500 [2]  0        +0.106   --        --   990,151     ``16_grade_place.rst``
17    804c64f   grade, whole sign-off        +0.449      0        +0.047   0         0    1,000,847   ``17_grade_signoff.rst``
                (PASS)
18    d2a4d0d   all five, clean checkout,    +0.449      0        +0.047   0         0    1,000,847   ``18_release.rst``
                release bars (PASS)
19    7ee9256   grade's ECO what-if, grade   -- [5]      0        -- [5]   --        --   1,000,847   ``19_grade_eco_whatif.rst``
                database, pins moved
20    7ee9256   grade's ECO built, repair    -- [5]      0        -- [5]   --        --   1,000,847   ``20_grade_eco_build.rst``
                rule met, no fix
21    7ee9256   grade's ECO, whole           +0.438      0        +0.047   0         0    1,000,847   ``21_grade_eco_signoff.rst``
                sign-off (PASS)
22    d6a94f1   all six, clean checkout,     +0.438      0        +0.047   0         0    1,000,847   ``22_release.rst``
                release bars (PASS)
23    b97e8d0   compact: locked testbench    --          --       --       --        --   --          ``23_compact_rtl.rst``
                on its RTL, ring cases
24    b97e8d0   compact: first synthesis,    --          --       --       --        --   759,534     ``24_compact_synthesis.rst``
                outline
25    b97e8d0   compact: detailed placement  +0.984 [6]  0        +0.116   0 [7]     --   811,467     ``25_compact_place.rst``
26    b97e8d0   compact: GDS, whole          +0.949      0        +0.045   0         0    821,027     ``26_compact_route.rst``
                sign-off (record only
                failed), RTL freeze
27    7b13009   compact and releases: SRAM   --          --       --       --        --   --          ``27_compact_sram_enables.rst``
                enable rules, mutant 18
                refused
28    31fc64a   compact: whole sign-off      +0.949      0        +0.045   0         0    821,027     ``28_compact_release_signoff.rst``
                with release bars and the
                outline goal (PASS), views
29    ee427d9   all seven, clean checkout,   +0.949      0        +0.045   0         0    821,027     ``29_release.rst``
                release bars (PASS)
30    c393d0c   low-power: routed, power     +0.539      0        +0.062   --        --   -- [8]      ``30_power_recovery.rst``
                and timing of sign-off,
                recovery trials
31    3c135d7   low-power: whole sign-off    +1.025      0        +0.042   0         0    998,909     ``31_lp_signoff.rst``
                with release bars and the
                power goal (PASS), views
32    e1feabb   all eight, clean checkout,   +1.025      0        +0.042   0         0    998,909     ``32_release.rst``
                release bars (PASS)
33    e1feabb   base revision rebuilt to     --          --       --       --        --   --          ``33_base_rebuild.rst``
                GDS for the README picture
34    ce7a849   all eight after the core     +0.841      0        +0.065   0         0    994,667     ``34_core_reset_repair.rst``
                reset and grid repair,
                clean checkout, --record
                (lp mutants FAIL)
35    3e954a1   all eight, clean checkout    +0.841      0        +0.065   0         0    994,667     ``35_signoff.rst``
                (PASS, lp-arrival FAIL)
36    2a113ff   low-power: clock-tree        +1.128      0        +0.037   0         0    1,002,536   ``36_lp_clock_tree.rst``
                trials, root gates placed,
                whole sign-off (record
                only failed)
37    65f00da   all eight, clean checkout    +0.841      0        +0.065   0         0    994,667     ``37_signoff.rst``
                (PASS)
====  ========  ===========================  ==========  =======  =======  ========  ===  ==========  ===========================

Runs 6 to 8 are of the ECO revision. Areas include the 592,297 um2 of
the ten SRAMs. [1] ideal clocks and
wires estimated by fanout, before any repair. [2] worst slack with ideal
clocks after repair, scan flops swapped, OCV and uncertainty in. Runs 4,
5, 7, 8 and 9 are the sign-off command's figures on the extracted layout.
[3] run 6 reports slack by interface in the flow's own extraction: no
failing endpoint, ADC setup +1.798 ns, trigger setup +2.093 ns, ADC hold
+0.066 ns.
Runs 10 to 13 are of release 1.1, with arming, and their figures are
those of the base revision with arming (the ECO revision with arming has
the same). Run 14 changed the testbench only. Its table of runs against
``clk_core`` periods is ``period_table.rst``, written by ``make periods``, and
the summary of its sweep is ``period_sweep.rst``, written by ``make
periods-sweep``. Run 15 is analysis toward the 150 MHz grade, with
``clk_core`` at 6.666 ns and the SRAM clock lead of 0.6 ns as ideal
latency; its hold figure is with ideal clocks. Runs 16 and 17 are of the
grade, ``puppis_trig_150``, at 6.666 ns. Run 16's hold is with ideal
clocks and the SRAM leads as ideal latency, and run 17's figures are the
sign-off command's. Run 18 is release 1.2, and its figures are the
grade's. The table of the grade's testbench runs at 8.0 and
6.666 ns is ``period_table_grade.rst``, written by ``make periods``.
[4] the flow's own timing with global-route parasitics.
Runs 19 to 21 are of the grade's ECO revision, ``puppis_trig_150_eco``, at
6.666 ns with the ADC budget at 4.0 ns and the trigger budget at 4.4 ns.
[5] runs 19 and 20 report slack by class in the flow's own extraction: no
failing endpoint; ADC setup +0.583 ns, trigger setup +0.696 ns with the
port buffers at the north edge (run 19) and +1.181 ns with them beside
the pins (run 20), ADC hold +0.057 ns. Run 22 is release 1.3, and its
figures are those of the grade's ECO revision.

Runs 23 to 28 are of the compact derivative, ``puppis_trig_compact``, at
8 ns, and run 27 also judges the released RTL. Run 29 is release 1.4, and
its figures are those of the derivative. [6] the flow's own timing
with placement parasitics and the SRAM leads as ideal latency. [7] the
router's global route of the placed design before the tree. The area of
run 26 is the routed standard cells and SRAMs, fill left out.

Runs 30 and 31 are of the low-power version, ``puppis_trig_lp``, at 8 ns.
Run 30 ran only the sign-off's power and timing groups; its hold is the
fast corner's in every mode, since no whole run reported it. [8] run 30
did not record the area. Run 31's area is the routed standard cells and
SRAMs, fill left out, and its hold the worst of the three modes (shift
and capture; +0.045 ns in func).
Run 32 is release 1.5, and its figures are those of the low-power
version. Run 33 rebuilt the base revision of release 1.5 to GDS without
timing it, for the README's picture, and found its files equal to release
1.4's.
Runs 34 and 35 rebuilt all eight configurations after the repair of the
core reset, the scan enable's timing and the power grid, and their
figures are those of the base revision.
Run 36 is of the low-power version. Its area is the routed standard
cells and SRAMs, fill left out. Run 37 signed off all eight
configurations, and its figures are those of the base revision.

``signoff.csv`` holds the figures that run 34 recorded for seven
configurations and those that run 36 recorded for ``puppis_trig_lp``,
written by ``signoff run --record``. Before them it held those that runs
5 (``puppis_trig``), 8 (``puppis_trig_eco``), 12 (``puppis_trig_arming``
and ``puppis_trig_eco_arming``), 17 (``puppis_trig_150``), 21
(``puppis_trig_150_eco``), 26 (``puppis_trig_compact``) and 31
(``puppis_trig_lp``) recorded.
