========================================================
Run 35: all eight configurations from a clean checkout
========================================================

1. Run
======

A clean clone of commit 3e954a1, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff`` without flags.
It ran for 142 minutes (141 min 60 s) on a 15-core machine, with a CI run
beside it for its first six minutes, and ended with exit status 2. The verdicts::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_lp: 31 passed; not applicable: rebuilt, levels, faults

Every ``record`` check passed against ``runs/signoff.csv`` as run 34
wrote it, and the low-power version's mutation check, with the core reset
testbench as an extra bench, caught 26 of 30 and 19 of 20.

2. Own checks
=============

Every own check passed but one, and every bad case was refused (54 lines
of refusal). ``make lp-arrival`` failed, as in run 34, which makes the
exit status 2::

    FAIL: clk_core at slow_1p08V_125C arrives +171 ps from release 1.1's
    FAIL: clk_core at typ_1p20V_25C arrives +132 ps from release 1.1's
    FAIL: clk_core at fast_1p32V_m40C arrives +107 ps from release 1.1's
    FAIL: clk_apb at slow_1p08V_125C arrives +88 ps from release 1.1's
    FAIL: clk_apb at typ_1p20V_25C arrives +52 ps from release 1.1's

It stays open as ``open:lp:arrival``. The SRAM enable rules passed on the
RTL of every configuration, ``make ir-shares`` found every rail of every
configuration within the block's share of 1.0%, and ``make
scan-enable-timing`` reported the figures of run 34 to the picosecond.

3. Layouts
==========

``scripts/compare_builds.py`` compared this run's build folder with run
34's::

    python3 scripts/compare_builds.py --reference RUN34 --candidate RUN35 puppis_trig puppis_trig_eco \
        puppis_trig_arming puppis_trig_eco_arming puppis_trig_150 puppis_trig_150_eco
    155 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference RUN34 --candidate RUN35 puppis_trig_compact
    31 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference RUN34 --candidate RUN35 puppis_trig_lp
    32 files compared, 0 differ or are missing

Commit 3e954a1 therefore builds the same 218 netlists, DEFs, GDS files,
chains and views as ce7a849, whose figures the documents give.

4. Not checked
==============

* The run applied no release bars, since the low-power version's
  mutation check reaches its bar only with the extra bench, which a
  release run leaves out.
* Figures of the layouts are those of run 34 (section 3), and the
  documents cite that run.
