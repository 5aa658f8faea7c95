===========================================
Run 32: release 1.5 from a clean checkout
===========================================

1. Run
======

A clean clone of commit e1feabb, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release``
in 80 minutes (4,809 s between the clock readings at its start and end)
and ended with exit status 0. It built the six configurations of
releases 1.0 to 1.3 from the committed files, built the compact
derivative and the low-power version from their sources through the whole
flow, wrote the views of all eight, ran the whole sign-off of each with
the release bars, then every own check and bad case, and last the SRAM
enable rules on the RTL of every configuration. The commit is tagged
v1.5.

The verdicts:

::

    SIGNOFF PASS puppis_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_eco_arming: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_150_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_trig_lp: 31 passed; not applicable: rebuilt, levels, faults

All eight ``record`` checks passed (21, 22, 22, 22, 22, 23, 21 and 22
figures within 2% of ``signoff.csv``). The low-power version's report
gives the figures of run 31 to the last digit read: standard-cell power
19.164 mW against the goal of 19.7 mW (``goals``, 5 of 5), total
42.672 mW, setup in func +1.025, +2.519 and +3.099 ns at the slow,
typical and fast corners, hold in func +0.262, +0.125 and +0.045 ns and
in shift and capture +0.259, +0.122 and +0.042 ns, IR drop 1.53%, and the
frozen figures against ``puppis_trig_arming`` (4 of 4): 4,613 cells
added, 4,071 removed, 18,233 resized, 23,298 moved and 30,813 nets
rerouted, with ports, pins, pin order and outline unchanged.

The machine was a new one of the same kind as that of run 31, with 15
cores. While the run went on, the release 1.4 rebuild of section 2 ran
beside it for its first seven minutes, and a CI run (section 4) for 50.

2. Rebuilt layouts
==================

A clean clone of commit ee427d9 (release 1.4) built the seven released
configurations into a folder of its own, with an empty ``HOME``, in 434 s::

    make final eco views arming arming-views grade-final grade-views grade-eco \
        grade-eco-views grade-eco-whatif compact-final compact-views

``scripts/compare_builds.py`` then compared the build folder of this run
with it::

    python3 scripts/compare_builds.py --reference REL14 --candidate REL15 puppis_trig puppis_trig_eco \
        puppis_trig_arming puppis_trig_eco_arming puppis_trig_150 puppis_trig_150_eco
    155 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference REL14 --candidate REL15 puppis_trig_compact
    31 files compared, 0 differ or are missing

The seven released configurations therefore rebuild at release 1.5 to
the same 186 netlists, DEFs, GDS files, chains and views as at release
1.4. The low-power version has no earlier release to compare with. Its
19 view files (the set of section 6 of the integration notes, with its
scan chains), written by this run from its signed-off database, passed
``make views-check-lp``.

3. Own checks
=============

Every own check of the seven released configurations passed as in run
29, and every bad case was refused. The log holds 65 lines of refusal
(``as it should`` or ``as they should``), 23 of them of the low-power
version. The version's own checks gave the following.

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Scan shift, final netlist              8 chains of 332 and 333, 674 cycles, SCAN PASS
Four-state reset, RTL and netlist      FOUR-STATE PASS, both
Idle power                             7.8% of full load (1.500 of 19.316 mW), limit 15%
Sources                                16 units equal release 1.1's, 5 owned
Floorplan against release 1.1          every DEF section the same, 247 feed points
Routed floorplan                       8 passed, utilization 52.41%
Clock arrivals                         within 44 ps of release 1.1's at three corners
Floors by class                        every class at or above its floor
Model check of the views               MODEL CHECK PASS, derate 4.92 to 5.01%
Gate rules, copies, SRAM enables       twelve runs each, 0 errors
=====================================  ==================================================

The worst setup slack of each class in func at the slow corner, from
``make lp-floors`` in this run, is the following (ns). Release 1.1's
figures are its routed database timed on its own sign-off parasitics,
and the flow's are the version's own extraction.

========================  ===========  =====  ========  ======  =======
Class                     Release 1.1  Floor  Sign-off  Flow    Flow-so
========================  ===========  =====  ========  ======  =======
crossings                 +1.710       0.400  +2.326    +2.315  -0.011
reset release             +6.773       0.400  +6.759    +6.759  +0.000
ADC port                  +2.444       1.000  +2.864    +2.847  -0.017
capture port in           +1.547       0.400  +1.502    +1.475  -0.027
APB port in               +10.014      0.400  +9.951    +9.949  -0.002
test ports                +2.849       0.400  +2.392    +2.442  +0.050
trigger-event port        +3.517       1.500  +3.519    +3.518  -0.001
capture port out          +2.716       0.400  +3.221    +3.223  +0.002
APB port out              +9.783       0.400  +9.306    +9.312  +0.006
coefficient SRAM read     +0.969       0.400  +1.106    +1.105  -0.001
offset SRAM read          +0.864       0.400  +1.228    +1.227  -0.001
ring read                 +1.069       0.400  +1.295    +1.302  +0.007
into the SRAMs            +2.104       0.400  +2.083    +2.055  -0.028
FIR edge 1                +1.220       0.400  +1.406    +1.354  -0.052
FIR edge 2                +1.048       0.400  +1.024    +0.948  -0.076
FIR edge 3                +1.813       0.400  +2.826    +2.750  -0.076
lane sum                  +2.208       0.400  +1.840    +1.772  -0.068
baseline loop             +1.217       0.400  +1.187    +1.105  -0.082
baseline broadcast        +3.615       0.400  +3.649    +3.610  -0.039
comparators               +2.555       0.400  +1.823    +1.772  -0.051
qualifier                 +3.355       0.400  +4.455    +4.415  -0.040
control and settings      +1.348       0.400  +2.370    +2.303  -0.067
========================  ===========  =====  ========  ======  =======

No class differs by more than 0.1 ns between the flow and the sign-off.
The version's bad cases were refused as follows: the copy gates always on,
the read gate always on, the copies clocked one edge late (by the gate
rules and by the copy comparison at case k10), the hold limit gate and
the read data gate always on, a changed ``pt_loader.v``, a missing trial
patch, a moved pin, fill counted as cells, the ring read at the grade's
period, a copy gate with its test enable tied low (chain 7 unknown after
332 edges), release 1.1's arrivals moved by 60 ps, FIR edge 2 under a
floor of 3 ns, the data path gate always on, and two damaged timing
models.

4. Continuous integration
=========================

``.ci/run`` on a fresh clone of commit e1feabb, with an empty ``HOME`` and
its own build folder, passed (exit status 0), but in about 51 minutes,
since it shared the machine with this run. On the machine alone it took
637 s at the same commit in run 31. The run on the commit that lands this
record is given in the release notes, section 3.1 (``doc/releases.rst``).

5. Not checked
==============

The open points stand, as ``signoff/pending`` keys them: 588 compare
points of the sign-off's RTL check in every configuration rest on random
cycles, DRC ran without density rules and without the kit's extra rules,
LVS and DRC treat the kit's SRAMs as black boxes, and every power figure
leaves glitch power out. The gate rules and the SRAM enable rules ran at
seed 1 on RTL only, and the version's capture mode is not simulated. The
low-power version's arrivals keep 6 ps to the 50 ps bound at the slow
corner.
