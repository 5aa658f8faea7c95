==================================================
Run 7: ECO revision built, sign-off by groups
==================================================

1. Run
======

``make eco`` (commit b417f73) built the ECO revision from the base's
routed database in 23 s: the 21 trigger-event pins moved to the east edge,
their 21 port buffers moved beside them, 29 fill cells cleared under the
buffers' new places, 42 nets routed again and the gaps filled with 86 new
fill cells. The flow's own timing after extraction:

==============  =========  =========
Scene           Setup      Hold
==============  =========  =========
func_slow       +0.881     +0.169
func_fast       +2.979     +0.054
shift_slow      +3.063     +0.171
shift_fast      +5.962     +0.056
==============  =========  =========

Capture equals shift. No endpoint failed, and the router and the antenna
check found nothing.

2. Sign-off by groups
=====================

``signoff run signoff/puppis_trig_eco.toml`` was run with ``--only``
twice. The first run (lock, frozen, equiv, timing, placement, goals)
passed every check it ran but ``goals``. Two goals had no figure because
the bench was not in the run, and the formula for the cells touched had
been written as a figure name. With the formula under ``value``, and the
bench in the run, the goals passed:

::

    PASS  frozen       7 of 7 items passed, 67 s
            note: pins: frozen.except allows 21 changes
            note: pin_order: frozen.except allows 21 changes
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... die_area_um2=1.9676e+06 ... cells_touched=21

The sign-off counts ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0 and ``cells_moved`` 21, so it leaves fill cells out of
the count as the specification (section 7.3) does. ``equiv`` proved the
ECO netlist equal to the base's routed netlist, and the timing groups
passed with setup +0.867 ns (func, slow) and hold +0.047 ns (fast), the
base's figures, because the worst paths lie away from the edits.

The second run (logic, layout, decks) was spoiled: a change to the
testbench that read inside the design was in the working tree while it
ran, so ``power`` and ``ir`` could not build the bench and failed. It was
stopped during DRC. Its other checks passed: size, placement, structure,
grid, antenna, equiv, crossings (9 of 9), macros, frozen, routing and rtl.
The testbench change was then moved into a wrapper of its own
(``make gate-rules``), and run 8 repeats the whole sign-off.

3. Cells touched
================

The 21 cells below are the only ones that carry the function and were
touched, all moved and none added, removed or resized (from
``cells_touched.rpt`` of ``make eco`` and the base's final DEF).

===============  ==================  ===========================  ===========================
Instance         Port                Base (x, y um, orient.)      ECO (x, y um, orient.)
===============  ==================  ===========================  ===========================
``output3811``   ``trig_valid``      1493.28,  1130.22, N         1702.08,   888.30, N
``output3810``   ``trig_slope``      1503.84,  1130.22, N         1702.08,   884.52, FS
``output3807``   ``trig_lane[0]``    1513.92,  1130.22, N         1702.08,   880.74, N
``output3808``   ``trig_lane[1]``    1524.00,  1130.22, N         1702.08,   876.96, FS
``output3809``   ``trig_lane[2]``    1534.08,  1130.22, N         1702.08,   873.18, N
``output3791``   ``trig_cmp[0]``     1544.16,  1130.22, N         1702.08,   869.40, FS
``output3798``   ``trig_cmp[1]``     1554.72,  1130.22, N         1702.08,   861.84, FS
``output3799``   ``trig_cmp[2]``     1564.80,  1130.22, N         1702.08,   858.06, N
``output3800``   ``trig_cmp[3]``     1574.88,  1130.22, N         1702.08,   854.28, FS
``output3801``   ``trig_cmp[4]``     1584.96,  1130.22, N         1702.08,   850.50, N
``output3802``   ``trig_cmp[5]``     1595.04,  1130.22, N         1702.08,   846.72, FS
``output3803``   ``trig_cmp[6]``     1605.60,  1130.22, N         1702.08,   842.94, N
``output3804``   ``trig_cmp[7]``     1615.68,  1130.22, N         1702.08,   839.16, FS
``output3805``   ``trig_cmp[8]``     1625.76,  1130.22, N         1702.08,   835.38, N
``output3806``   ``trig_cmp[9]``     1635.84,  1130.22, N         1702.08,   831.60, FS
``output3792``   ``trig_cmp[10]``    1645.92,  1130.22, N         1702.08,   824.04, FS
``output3793``   ``trig_cmp[11]``    1656.48,  1130.22, N         1702.08,   820.26, N
``output3794``   ``trig_cmp[12]``    1666.56,  1130.22, N         1702.08,   816.48, FS
``output3795``   ``trig_cmp[13]``    1676.64,  1130.22, N         1702.08,   812.70, N
``output3796``   ``trig_cmp[14]``    1686.72,  1130.22, N         1702.08,   808.92, FS
``output3797``   ``trig_cmp[15]``    1696.80,  1130.22, N         1702.08,   805.14, N
===============  ==================  ===========================  ===========================

The fill cells touched were 29 removed under the buffers' new places and
86 added in the gaps, under the prefix ``ECO_FILLER_``.

4. Own checks
=============

``make clock-network`` found 492 clock-network cells in each revision
(488 tree buffers and inverters, three clock gates and the test clock
multiplexer), none added, removed, resized or moved, and the same sink
pins on all 494 clock nets. Its bad case, a clock buffer moved by 5 um,
was refused. ``make eco-check-floorplan`` passed on the ECO layout and
refused ``trig_cmp[15]`` moved under the chip strap at 800 um.
