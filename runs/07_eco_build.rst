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

3. Own checks
=============

``make clock-network`` found 492 clock-network cells in each revision
(488 tree buffers and inverters, three clock gates and the test clock
multiplexer), none added, removed, resized or moved, and the same sink
pins on all 494 clock nets. Its bad case, a clock buffer moved by 5 um,
was refused. ``make eco-check-floorplan`` passed on the ECO layout and
refused ``trig_cmp[15]`` moved under the chip strap at 800 um.
