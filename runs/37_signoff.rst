========================================================
Run 37: all eight configurations from a clean checkout
========================================================

1. Run
======

A clean clone of commit 65f00da, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff`` without flags. It ran
for 123 minutes (123 min 21 s) on a 15-core machine, with a CI run beside
it for its first minutes, and ended with exit status 0. The verdicts::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_lp: 31 passed; not applicable: rebuilt, levels, faults

Every ``record`` check passed against ``runs/signoff.csv`` as runs 34 and
36 wrote it. The ``ir`` check of every configuration ran against the
locked limit of 1.0% and found 0.062% (the low-power version) to 0.088%
(the 150 MHz grade). The low-power version's mutation check, with the
core reset testbench as an extra bench, caught 26 of 30 and 19 of 20.

2. Own checks
=============

Every own check passed and every bad case was refused (53 lines of
refusal). ``make lp-arrival`` gave::

    clk_core  slow_1p08V_125C        1.790    1.768       -22
    clk_core  typ_1p20V_25C          1.154    1.141       -13
    clk_core  fast_1p32V_m40C        0.797    0.793        -4
    clk_apb   slow_1p08V_125C        0.912    0.924       +12
    clk_apb   typ_1p20V_25C          0.581    0.592       +11
    clk_apb   fast_1p32V_m40C        0.397    0.405        +9
    PASS: every arrival within 50 ps of release 1.1's

``make scan-enable-timing`` reported the figures of run 34 for every
configuration but the low-power version, whose thinnest margin is now
+0.354 ns of hold into its scan flops at the fast corner.

3. Layouts
==========

``scripts/compare_builds.py`` compared this run's build folder with run
35's and, for the low-power version, with the working build of run 36::

    python3 scripts/compare_builds.py --reference RUN35 --candidate RUN37 puppis_trig puppis_trig_eco \
        puppis_trig_arming puppis_trig_eco_arming puppis_trig_150 puppis_trig_150_eco
    155 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference RUN35 --candidate RUN37 puppis_trig_compact
    31 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference RUN36 --candidate RUN37 puppis_trig_lp
    32 files compared, 0 differ or are missing

Seven configurations therefore keep the layouts of run 34, and the
low-power version has those of run 36.

4. Figures
==========

The pin-timing tables of the integration notes (sections 6, 7, 10.5 and
11.3) were read again from this run's ``views/check`` files and equal
those of runs 35 and 36. The low-power version and release 1.1's base
revision in this run:

=============================  ================  ================
Figure                         Release 1.1       Low-power version
=============================  ================  ================
Setup, func, slow              +0.839 ns         +1.128 ns
Hold, worst mode, fast         +0.065 ns         +0.037 ns
Standard cells, sign-off       24.291 mW         18.928 mW
Standard cells, idle check     24.504 mW         19.083 mW
Idle ratio                     9.0%              7.9%
Total, full load               47.799 mW         42.436 mW
Static IR drop, worst rail     0.084%            0.062%
=============================  ================  ================

5. Not checked
==============

The run left out no target of ``make signoff``. What the sign-off itself
leaves unchecked is listed in ``signoff/pending``: compare points on
random cycles, the density rules, the SRAMs' insides and glitch power.
