==========================================
Puppis-TRIG integration notes
==========================================

1. Block
========

Puppis-TRIG is delivered as one hard block, ``puppis_trig``, in IHP
SG13G2, in two revisions with the same function, outline, supply and
clocks. The base revision has its trigger-event pins on the north edge.
The ECO revision has them on the east edge and raises two port budgets,
for the chip floorplan in which the timebase block moves. The chip uses
exactly one of them. Each is one flat level with ten kit SRAMs inside.

The table below lists what differs between the revisions.

===================================  ==============================  =================================
Item                                 Base revision                   ECO revision
===================================  ==============================  =================================
Trigger-event pins                   north edge, Metal2              east edge, Metal3
Trigger-event order                  west to east                    north to south
ADC input budget                     3.2 ns                          4.0 ns
Trigger-event output budget          3.2 ns                          4.4 ns
Sign-off configuration               ``puppis_trig``                 ``puppis_trig_eco``
View folder                          ``build/puppis_trig/views``     ``build/puppis_trig_eco/views``
===================================  ==============================  =================================

Both revisions keep the trigger-event order ``trig_valid``,
``trig_slope``, ``trig_lane[0..2]``, ``trig_cmp[0..15]``.

2. Pins
=======

The die is 1,717.92 x 1,145.34 um. Positions are pin centres in um from
the die's south-west corner. West and east pins are 0.72 x 0.20 um on
Metal3 and north and south pins 0.20 x 0.72 um on Metal2. The LEF of each
revision gives every pin exactly.

2.1 West edge
-------------

The west edge holds the ADC lanes with the core clock and reset in their
middle, lane 0 to the south, at a pitch of about 5.0 um (x = 0.36 um).

=====================  ==========  ==========
Pins                   First y     Last y
=====================  ==========  ==========
``adc_data[0..31]``    553.98      708.54
``clk_core``           713.16
``rst_core_n``         718.20
``adc_valid``          723.24
``adc_data[32..63]``   728.28      882.84
=====================  ==========  ==========

2.2 North edge
--------------

The north edge holds the test pins in both revisions and the trigger
events in the base revision only, at a pitch of about 10.1 um
(y = 1,144.98 um).

===========================================  ==========  ==========  ===========
Pins, west to east                           First x     Last x      Revision
===========================================  ==========  ==========  ===========
``test_mode``, ``scan_en``                   1,311.36    1,321.44    both
``scan_in[n]``, ``scan_out[n]``, n = 0..7    1,331.52    1,484.16    both
``trig_valid`` to ``trig_cmp[15]``           1,494.24    1,697.76    base
===========================================  ==========  ==========  ===========

2.3 South edge
--------------

The south edge holds the capture port and APB in both revisions, at a
pitch of about 4.3 um (y = 0.36 um), in the order below from the west.

=======================================================  ==========  ==========
Pins, west to east                                       First x     Last x
=======================================================  ==========  ==========
``cap_req_valid``, ``cap_req_ready``, ``cap_req_addr``   1,137.12    1,188.48
``cap_rsp_valid``, ``cap_rsp_ready``, ``cap_rsp_data``   1,192.80    1,333.92
``apb_paddr``, ``apb_psel``, ``apb_penable``,            1,338.24    1,543.68
``apb_pwrite``, ``apb_pwdata``
``clk_apb``, ``rst_apb_n``                               1,548.00    1,552.32
``apb_prdata``, ``apb_pready``, ``apb_pslverr``          1,556.64    1,697.76
=======================================================  ==========  ==========

2.4 East edge
-------------

The east edge holds no pin in the base revision. In the ECO revision it
holds the trigger events at x = 1,717.56 um, from ``trig_valid`` at
890.40 um down to ``trig_cmp[15]`` at 806.40 um, every 4.20 um. The
specification (section 7.2) lists every pin. The span lies between the
chip's TopMetal2 straps at 800 and 900 um.

3. Clocks and resets
====================

``clk_core`` must come from the ADC demultiplexer's divide-by-eight output
at 125 MHz, and all ports but APB are timed to it at the block boundary.
``clk_apb`` is asynchronous to ``clk_core`` and may have any phase.

The port budgets count from the mean arrival of ``clk_core`` at the
block's registers. The chip's clock tree must therefore deliver
``clk_core`` to the pin ahead of its own registers by the block's
insertion delay, which the timing models carry. The table below gives
that delay as sign-off measured it (mean register clock arrival in func),
the same in both revisions because the clock network is frozen (run 34).

==================  ============  ============  ============
Clock               Slow          Typical       Fast
==================  ============  ============  ============
``clk_core``        1.781 ns      1.149 ns      0.794 ns
``clk_apb``         0.911 ns      0.580 ns      0.397 ns
==================  ============  ============  ============

``rst_core_n`` and ``rst_apb_n`` may be asserted at any time and in either
order. Each is synchronized inside the block. ``test_mode`` must be held at
0 in functional operation and only changed while both resets are
asserted.

4. Power
========

The block's supply pins are vertical TopMetal1 straps of ``VDD`` and
``VSS`` (22 of ``VDD`` and 23 of ``VSS``), at a pitch of 75.6 um, the same
in both revisions. The chip joins them from horizontal TopMetal2 straps
that cross the block at the positions below, counted from the block's
south edge.

=======  ==================  ==========
Net      First strap (um)    Pitch (um)
=======  ==================  ==========
VDD      100                 200
VSS      200                 200
=======  ==================  ==========

The static IR-drop limit of 3% per rail is shared between the block and
the chip, because their drops add. The block takes 1.0% from the points
where these TopMetal2 straps cross its TopMetal1 straps of the same net,
and the chip takes 2.0% from its pads to those points. The block feeds
every rail from each TopMetal1 strap of its net, and its grid drops less
than 0.1% at full load in every configuration, so its share leaves a wide
margin. The chip's grid carries the block's current over the longer way
from the pads, and it takes the larger share. The sign-off drop analysis
feeds each rail at exactly the crossing points (132 points on ``VDD``, 115
on ``VSS``), and holds each configuration to the block's share. The
table below gives the split and the worst drop of each configuration in
run 37. A chip grid at a wider pitch needs the analysis repeated.

==========================  =============  ============  ======================  =================
Configuration               Block's share  Chip's share  Worst drop, run 37      Power, full load
==========================  =============  ============  ======================  =================
``puppis_trig``             1.0%           2.0%          0.084% (1.01 mV)        47.7 mW
``puppis_trig_eco``         1.0%           2.0%          0.084% (1.01 mV)        47.7 mW
``puppis_trig_arming``      1.0%           2.0%          0.084% (1.01 mV)        47.8 mW
``puppis_trig_eco_arming``  1.0%           2.0%          0.084% (1.01 mV)        47.8 mW
``puppis_trig_150``         1.0%           2.0%          0.088% (1.06 mV)        57.5 mW
``puppis_trig_150_eco``     1.0%           2.0%          0.088% (1.06 mV)        57.5 mW
``puppis_trig_compact``     1.0%           2.0%          0.084% (1.01 mV)        36.5 mW
``puppis_trig_lp``          1.0%           2.0%          0.062% (0.74 mV)        42.4 mW
==========================  =============  ============  ======================  =================

5. Keep-outs
============

The chip must not route on Metal1 to Metal5 over the block, and the LEF
of each revision obstructs Metal1 to TopMetal1 over the whole outline.
TopMetal2 is free over the whole block for the straps above and the
chip's own routes. In the ECO revision the north edge beyond
``scan_out[7]`` and the south half of the east edge hold no pin.

6. Hand-off views
=================

``make views`` builds the views below for each revision from its routed
database into its own folder (``build/puppis_trig/views`` and
``build/puppis_trig_eco/views``). Files are named for the revision
(``NAME`` is ``puppis_trig`` or ``puppis_trig_eco``), and the cell is
``puppis_trig`` in both. They are not committed.

=====================================  ==================================================
View                                   Contents
=====================================  ==================================================
``NAME.gds``                           layout with the kit's cells and SRAMs merged
``NAME.lef``                           abstract with the revision's pins, Metal1 to
                                       TopMetal1 obstructed, supply pins on TopMetal1
``NAME_MODE_CORNER.lib``               timing model of one mode (func, shift or capture)
                                       at one corner, written with only that corner loaded
``NAME.v``                             routed netlist without fill cells
``NAME_CORNER.spef``                   parasitics at each corner
``NAME_MODE.sdc``                      flattened constraints of each mode
=====================================  ==================================================

The ECO revision's models and SDC are written from its own constraints,
so they carry its budgets. The flattened SDC refers to the block's
register clock pins for the port budgets, so it suits flat timing with the
netlist and SPEF, not timing against the models.

``make views-check`` times each revision's routed database at its pins
with its own constraints and compares the models with it at the slow and
fast corners. The setup arcs of the ADC inputs include the block's 5%
derate, and the clock-to-output arcs of the trigger events are nominal.
In run 35, on the layouts of run 34, the setup arcs agree with the
block's timing within 0.3 ps and the clock-to-output arcs with its nominal
timing within 1.6 ps. The table below gives how far the block's derated
timing lies from them in func, as measured by ``make views-check`` in
that run. Shift and capture differ from func by under 0.01 ps.

==========  ===============  ===================  ===================
Revision    Corner           Late, worst (ns)     Early, worst (ns)
==========  ===============  ===================  ===================
base        slow             +0.139 (+4.95%)      -0.140 (-5.01%)
base        fast             +0.058 (+4.92%)      -0.059 (-5.01%)
ECO         slow             +0.130 (+4.95%)      -0.131 (-5.01%)
ECO         fast             +0.055 (+4.92%)      -0.056 (-5.01%)
==========  ===============  ===================  ===================

The chip must therefore derate the models' delay arcs by 5% late and 5%
early, as it does its own cells, or the trigger outputs are up to 139 ps
optimistic for setup at the slow corner and 59 ps optimistic for hold at
the fast one.

7. Release 1.1
==============

Release 1.1 adds pre-trigger arming (Puppis-TRIG block specification,
section 8) to both revisions, by an ECO on each routed database. The
table below lists the two revisions of release 1.1 beside those of
release 1.0.

=========================  ==================================  ==================================
Item                       Base pins                           ECO pins
=========================  ==================================  ==================================
Release 1.0                ``puppis_trig``                     ``puppis_trig_eco``
Release 1.1                ``puppis_trig_arming``              ``puppis_trig_eco_arming``
View folder, release 1.1   ``build/puppis_trig_arming/views``  ``build/puppis_trig_eco_arming/views``
View file names            ``puppis_trig``                     ``puppis_trig_eco``
=========================  ==================================  ==================================

The views of release 1.1 keep the file names of the revision that each
starts from, because they are written from its constraints, and differ
from release 1.0 in their folder. The outline, pins, supply pins,
feed points, keep-outs, clocks and port budgets are those of release 1.0.
In run 35 the clock-to-output of the trigger events is up to 8 ps longer
than release 1.0's and the ADC setup requirement up to 22 ps shorter at
the slow corner (3 ps and 8 ps at the fast corner), and ``make
arming-views-check`` finds the derates of section 6 within 0.4 ps.

Firmware sees two changes. The register at 0x00C holds ``PRE_COUNT`` in
bits 24:16, and ``STATUS`` bit 7 is ``ARMED``. Firmware that writes
``POST_COUNT`` with the upper bits clear gets the behaviour of release
1.0, but reads ``ARMED`` set once the first block has passed, so a test
that compares ``STATUS`` whole must expect 0x98 where release 1.0 gave
0x18.

The chip's test flow sees new scan chains. Each chain holds up to seven
more registers, 332 to 339 in all, and the existing registers keep their
order. The chain order of each revision goes with its views as
``scan_chains.txt`` (chain, position, instance), and test patterns of
release 1.0 do not apply to release 1.1.

8. Release 1.2: the 150 MHz grade
=================================

Release 1.2 adds the 150 MHz grade, ``puppis_trig_150``, for the channel
card whose trigger ADC runs at 1.2 GS/s (Puppis-TRIG block specification,
section 9). It is a drop-in for the slot of the base revision: the die,
the pins and their order, the supply pins, the feed points and the
keep-outs are those of sections 2, 4 and 5, with the trigger events on the
north edge, and the cell in every view is ``puppis_trig``. The chip uses
either the base revision with arming or the grade in that slot. The
table below lists what differs for the chip.

=============================  ==================================  ==================================
Item                           Base revision, release 1.1          Grade, release 1.2
=============================  ==================================  ==================================
``clk_core``                   8.0 ns (125 MHz)                    6.666 ns (150 MHz)
Crossing and reset bound       8.0 ns                              6.666 ns
Port budgets                   as section 3 of the specification   the same, in ns
Sign-off configuration         ``puppis_trig_arming``              ``puppis_trig_150``
View folder                    ``build/puppis_trig_arming/views``  ``build/puppis_trig_150/views``
View file names                ``puppis_trig``                     ``puppis_trig_150``
=============================  ==================================  ==================================

Inside the block the grade is built afresh from its RTL: placement, clock
tree, scan chains and routing all differ from the base revision's. The
coefficient and offset SRAMs are read in two cycles, so a load and a
coefficient or offset window access take one more core cycle. Firmware
can see one more ``apb_pready`` wait state on a window access, and a
START held behind a load acts one edge later. Everything else at the
ports, the register map and ``STATUS`` included, is release 1.1's.

The scan chains are new: eight chains of 333 registers each, whose order
goes with the views as ``build/puppis_trig_150/scan_chains.txt``. Test
patterns of the base revision do not apply to the grade.

The table below gives the mean arrival of each clock at the grade's
registers from its pin, as ``make grade-clock-report`` measured it on the
routed database in func (run 17). The timing models carry it. The ring
SRAMs are clocked about 1.0 ns ahead of their registers and the
coefficient and offset SRAMs about 0.6 ns, inside the block.

==================  ============  ============
Clock               Slow          Fast
==================  ============  ============
``clk_core``        2.156 ns      0.933 ns
``clk_apb``         0.619 ns      0.268 ns
==================  ============  ============

``make views-check-grade`` compares the grade's models with its own
timing at the pins, as section 6 does for the base revision. The delay
arcs of the models are nominal, and the block's derated timing lies within
the same 5% of them (slow: trigger outputs +0.164 ns late and -0.165 ns
early; fast: +0.066 and -0.066 ns), so the chip must derate the models by
5% late and early, as for the base revision.

9. Release 1.3: the 150 MHz grade in the ECO pinout
===================================================

Release 1.3 adds ``puppis_trig_150_eco``, the 150 MHz grade with the ECO
revision's pin move made on the grade's routed database. It is a drop-in
for the slot of the ECO revision: the die, the supply pins, the feed points
and the keep-outs are those of sections 2, 4 and 5, the 21 trigger-event
pins lie on the east edge at the positions, layer, shape and order of
section 2.4, every other pin is where the base revision has it, and the
cell in every view is ``puppis_trig``. The chip uses either the ECO
revision with arming or this revision in that slot. The table below
lists what differs for the chip.

=============================  ======================================  ======================================
Item                           ECO revision, release 1.1               Grade's ECO revision, release 1.3
=============================  ======================================  ======================================
``clk_core``                   8.0 ns (125 MHz)                        6.666 ns (150 MHz)
Crossing and reset bound       8.0 ns                                  6.666 ns
ADC input budget               4.0 ns                                  4.0 ns
Trigger-event output budget    4.4 ns                                  4.4 ns
Other port budgets             as section 3 of the specification       the same, in ns
Sign-off configuration         ``puppis_trig_eco_arming``              ``puppis_trig_150_eco``
View folder                    ``build/puppis_trig_eco_arming/views``  ``build/puppis_trig_150_eco/views``
View file names                ``puppis_trig_eco``                     ``puppis_trig_150_eco``
=============================  ======================================  ======================================

Inside the block the revision is the grade of section 8 with the 21
trigger-event port buffers moved beside their new pins. Nothing else was
added, removed or resized, so the function, the two-cycle coefficient and
offset reads, the clock tree and the scan chains are the grade's
(``build/puppis_trig_150/scan_chains.txt``), and test patterns of the grade
apply unchanged. The clock arrivals at the registers are those of the
grade in section 8.

The table below gives the block's timing at its pins in func, as ``make
views-check-grade_eco`` measured it on the routed database with 20 fF on
each output (run 21). Clock-to-output counts from the ``clk_core`` pin and
is derated by 5%. ADC setup is the time the data must be stable before the
``clk_core`` edge at the pin, and a negative figure means after the edge.

=================================  ===========================  ===========================
Figure                             Slow corner                  Fast corner
=================================  ===========================  ===========================
Trigger clock-to-output, latest    3.133 ns (``trig_cmp[10]``)  1.277 ns (``trig_cmp[10]``)
Trigger clock-to-output, earliest  2.742 ns (``trig_cmp[3]``)   1.122 ns (``trig_cmp[3]``)
ADC setup, worst                   -0.320 ns (``adc_valid``)    -0.264 ns (``adc_valid``)
=================================  ===========================  ===========================

The timing models of each mode and corner carry these arcs. The models'
delay arcs are nominal, and the block's derated timing lies within 5% of
them (slow: trigger outputs +0.148 ns late and -0.150 ns early; fast:
+0.061 and -0.060 ns), so the chip must derate the models by 5% late and
early, as for the other revisions. Each model was written in a session of
its own, with one corner loaded.

10. Release 1.4: the compact derivative
=======================================

Release 1.4 adds ``puppis_trig_compact``, the block for a tapeout on which
die area sets the cost (Puppis-TRIG block specification, section 11). It
carries the function of release 1.1, pre-trigger arming included, at
125 MHz, and keeps the capture ring in one 512x64 and one 512x16 SRAM, so
it has four kit SRAMs instead of ten. It is not a drop-in for the slot of
the base revision, because its die, its pin positions and its supply
straps differ. Its pin edges and orders, clocks, resets, register map,
cycle timing and latency equal those of the base revision in release 1.1.
There is no 150 MHz grade of the derivative and no ECO pinout of it, and
the cell in every view is ``puppis_trig``. The table below lists what
differs for the chip.

=============================  ==================================  ==================================
Item                           Base revision, release 1.1          Compact derivative, release 1.4
=============================  ==================================  ==================================
Die                            1,717.92 x 1,145.34 um              1,570.56 x 1,047.06 um
Die area                       1,967,602 um2                       1,644,471 um2 (16.4% less)
Core                           1,697.76 x 1,122.66 um              1,550.40 x 1,024.38 um
Kit SRAMs                      ten                                 four
Supply straps (VDD, VSS)       22, 23                              20, 21
Feed points (VDD, VSS)         132, 115                            100, 105
Sign-off configuration         ``puppis_trig_arming``              ``puppis_trig_compact``
View folder                    ``build/puppis_trig_arming/views``  ``build/puppis_trig_compact/views``
View file names                ``puppis_trig``                     ``puppis_trig_compact``
=============================  ==================================  ==================================

10.1 Outline and pins
---------------------

The die is 1,570.56 x 1,047.06 um, with the core inset by 10.08 um on the
east and west and 11.34 um on the north and south. Pins sit on the same
edges, in the same order and on the same layers and shapes as in section
2, at the positions below, which are the centres of the pins in the
routed layout of run 26. The LEF in the view folder gives every pin
exactly. The west edge holds the ADC lanes with the core clock and reset
in their middle, lane 0 to the south, at a pitch of about 7.9 um
(x = 0.36 um).

=====================  ==========  ==========
Pins                   First y     Last y
=====================  ==========  ==========
``adc_data[0..31]``    262.50      507.78
``clk_core``           515.76
``rst_core_n``         523.74
``adc_valid``          531.30
``adc_data[32..63]``   539.28      784.56
=====================  ==========  ==========

The north edge holds the test pins and the trigger events, east of the
offset SRAM, at a pitch of about 6.2 um (y = 1,046.70 um), in the order
below from the west.

===========================================  ==========  ==========
Pins, west to east                           First x     Last x
===========================================  ==========  ==========
``test_mode``, ``scan_en``                   1,311.36    1,317.60
``scan_in[n]``, ``scan_out[n]``, n = 0..7    1,323.84    1,418.40
``trig_valid``, ``trig_slope``               1,424.64    1,430.88
``trig_lane[0..2]``                          1,437.12    1,449.60
``trig_cmp[0..15]``                          1,455.84    1,550.40
===========================================  ==========  ==========

The south edge holds the capture port and APB, east of the ring SRAMs, at
a pitch of about 3.4 um (y = 0.36 um), in the order below from the west.

=======================================================  ==========  ==========
Pins, west to east                                       First x     Last x
=======================================================  ==========  ==========
``cap_req_valid``, ``cap_req_ready``, ``cap_req_addr``   1,131.36    1,169.76
``cap_rsp_valid``, ``cap_rsp_ready``, ``cap_rsp_data``   1,173.12    1,278.72
``apb_paddr``, ``apb_psel``, ``apb_penable``,            1,281.60    1,435.20
``apb_pwrite``, ``apb_pwdata``
``clk_apb``, ``rst_apb_n``                               1,438.56    1,441.92
``apb_prdata``, ``apb_pready``, ``apb_pslverr``          1,444.80    1,550.40
=======================================================  ==========  ==========

The east edge holds no pin.

10.2 Clocks and resets
----------------------

Clocks, resets and ``test_mode`` are used as in section 3. The table below
gives the mean arrival of each clock at the derivative's registers from
its pin, as the sign-off measured it on its parasitics in func (run 34).
The timing models carry it. In run 26 the four SRAMs were clocked 0.59 to
0.64 ns ahead of the registers that take their outputs at the slow
corner, and 0.25 to 0.27 ns at the fast corner, inside the block.

==================  ============  ============
Clock               Slow          Fast
==================  ============  ============
``clk_core``        1.637 ns      0.726 ns
``clk_apb``         0.632 ns      0.275 ns
==================  ============  ============

10.3 Power
----------

The supply pins are vertical TopMetal1 straps at a pitch of 75.6 um, as
in section 4, but over the smaller die there are 20 of ``VDD``, from
x = 61.48 um to 1,497.88 um, and 21 of ``VSS``, from x = 23.68 um to
1,535.68 um. The chip's horizontal TopMetal2 straps keep the positions of
section 4, counted from the block's south edge: ``VDD`` at 100, 300, 500,
700 and 900 um, and ``VSS`` at 200, 400, 600, 800 and 1,000 um. The
sign-off drop analysis feeds each rail where these cross the block's
straps of the same net, at 100 points on ``VDD`` and 105 on ``VSS``
(``signoff/puppis_trig_compact_power.toml``). The derivative keeps the
split of section 4, and its drop is in the table there.

The table below gives the derivative's power beside that of the base
revision in release 1.1, both from the workload run of the locked
testbench at 8 ns. Full load is the sign-off's figure for the whole
block, SRAMs included, at the typical corner. Idle is the project's own figure for the standard cells over an
idle window of the same run, against their power over the full-load
window.

==================================  ========================  ========================
Figure                              Base revision, 1.1        Compact derivative
==================================  ========================  ========================
Power at full load (sign-off)       48.1 mW                   37.2 mW
Standard cells at full load         24.848 mW                 24.093 mW
Standard cells at idle              2.028 mW (8.2%)           2.016 mW (8.4%)
==================================  ========================  ========================

10.4 Keep-outs
--------------

The keep-outs are those of section 5 over the derivative's outline. The
chip must not route on Metal1 to Metal5 over the block, and the LEF
obstructs Metal1 to TopMetal1 over the whole outline. TopMetal2 is free
for the straps above and the chip's own routes. The four SRAMs lie along
the north and south edges west of the pins, so no pin lies within the
span of an SRAM on its edge.

10.5 Hand-off views and timing at the pins
------------------------------------------

``make compact-views`` writes the set of section 6 for the derivative from
its signed-off routed database into ``build/puppis_trig_compact/views``,
with the file stem ``puppis_trig_compact``: the GDS, LEF, netlist,
parasitics at each corner, a timing model of each mode at each corner
(each written in a session of its own with one corner loaded), the
flattened SDC of each mode and the scan chain order
(``scan_chains.txt``). The models and SDC are written from the base
revision's constraints, which the derivative keeps. The scan chains are
new, eight chains of 326 and 327 registers, and test patterns of the
other configurations do not apply to the derivative.

The table below gives the block's timing at its pins in func, as ``make
views-check-compact`` measured it in run 35 on the routed database of
run 34 with 20 fF on each output, beside the base revision of release 1.1
measured the same way. Clock-to-output counts from the ``clk_core`` pin
and is derated by 5%. ADC setup is the time the data must be stable
before the ``clk_core`` edge at the pin, and a negative figure means after
the edge.

=================================  ==============  ============================  ============================
Figure                             Corner          Base revision, 1.1            Compact derivative
=================================  ==============  ============================  ============================
Trigger clock-to-output, latest    slow            2.944 ns (``trig_cmp[5]``)    2.718 ns (``trig_cmp[7]``)
Trigger clock-to-output, earliest  slow            2.366 ns (``trig_cmp[2]``)    2.248 ns (``trig_lane[0]``)
ADC setup, worst                   slow            -0.458 ns (``adc_data[14]``)  -0.457 ns (``adc_valid``)
Trigger clock-to-output, latest    fast            1.229 ns (``trig_cmp[5]``)    1.136 ns (``trig_cmp[7]``)
Trigger clock-to-output, earliest  fast            1.017 ns (``trig_cmp[2]``)    0.959 ns (``trig_lane[0]``)
ADC setup, worst                   fast            -0.326 ns (``adc_data[14]``)  -0.307 ns (``adc_valid``)
=================================  ==============  ============================  ============================

The timing models of each mode and corner carry these arcs, and ``make
views-check-compact`` compares them with the block's own timing at the
slow and fast corners. Its bad case, ``make views-check-compact-bad``,
must refuse a model with the trigger-event arcs scaled by 1.1 and one
that has lost the setup arc of ``adc_data[7]``. The models' delay arcs
are nominal, and in run 35 the block's derated timing lies about 5% from
them, by up to +0.129 ns late and -0.130 ns early on the trigger outputs
at the slow corner and +0.054 and -0.054 ns at the fast corner, so the
chip must derate the models by 5% late and early, as for the other
configurations.

11. Release 1.5: the low-power version
======================================

Release 1.5 adds ``puppis_trig_lp``, the base revision with release 1.1's
function, pre-trigger arming included, at lower full-load power (Puppis-TRIG
block specification, section 12). It is a drop-in for the slot of the base
revision with arming. The chip uses either that revision or the version
there. There is no 150 MHz grade of the version and no ECO pinout of it,
so a chip with the trigger events on the east edge keeps
``puppis_trig_eco_arming``.

11.1 What stays and what differs
--------------------------------

The table below lists what is equal to release 1.1's base revision.

==============================  ===========================================================
Item                            Low-power version
==============================  ===========================================================
Die                             1,717.92 x 1,145.34 um, the same outline
Pins and their order            the same on every edge (sections 2.1 to 2.4)
Supply straps and feed points   the same TopMetal1 straps, and the same 247 feed points
                                under the chip's TopMetal2 straps (section 4)
SRAMs                           the same ten, in the same places and orientations
Keep-outs                       as section 5
Register map, ``STATUS``        release 1.1's, arming included
Cycle timing and latency        release 1.1's at every port, 8 cycles from ADC to trigger
Scan ports                      ``scan_en``, ``test_mode``, ``scan_in[0..7]``,
                                ``scan_out[0..7]`` as before
==============================  ===========================================================

Inside the block the version is built afresh from its RTL, with 66 clock
gates added below the three root gates. The scan chains are new, eight
chains of 333 and 334 registers, whose order goes with the views as
``build/puppis_trig_lp/views/scan_chains.txt``. Test patterns of release
1.1 do not apply to the version. The table below gives what differs,
from the sign-off's power check of the workload at the typical corner
with extracted parasitics and from the idle window of the same workload
(``make lp-netlist-checks``), all from run 37.

=================================  ===================  ===================
Figure                             Release 1.1          Low-power version
=================================  ===================  ===================
Full load, standard cells          24.29 mW             18.93 mW
Full load, clock group             5.61 mW              4.67 mW
Full load, sequential group        13.90 mW             9.37 mW
Full load, combinational group     4.78 mW              4.90 mW
Full load, SRAMs                   23.51 mW             23.51 mW
Full load, total                   47.80 mW             42.44 mW
Idle, standard cells               2.20 mW (9.0%)       1.50 mW (7.9%)
Idle, clock and sequential         0.82 and 1.20 mW     0.52 and 0.82 mW
Static IR drop, worst rail         0.084%               0.062%
Scan chains                        332 to 339 flops     333 and 334 flops
=================================  ===================  ===================

The idle figures come from the project's own power run of the idle
window, whose full-load standard-cell figure is 19.08 mW for the version
(24.50 mW for release 1.1).

11.2 Clocks
-----------

The chip's tree relies on the block's insertion delay. The table below
gives the mean register clock arrival of each clock from its pin in func,
from the sign-off's parasitics (run 37), with those of release 1.1's base
revision of the same run in parentheses. Each lies within the version's
bound of 50 ps of release 1.1's (``make lp-arrival``), so a chip whose
tree is balanced to release 1.1 takes the version unchanged.

==========  ===============  ===============  ===============
Clock       Slow             Typical          Fast
==========  ===============  ===============  ===============
clk_core    1.768 (1.790)    1.141 (1.154)    0.793 (0.797)
clk_apb     0.924 (0.912)    0.592 (0.581)    0.405 (0.397)
==========  ===============  ===============  ===============

The ring SRAMs and the coefficient and offset SRAMs are clocked about
0.6 ns ahead of their registers inside the block, as in release 1.1.

11.3 Hand-off views and timing at the pins
------------------------------------------

``make lp-views`` writes the set of section 6 for the version from its
signed-off routed database into ``build/puppis_trig_lp/views``, with the
file stem ``puppis_trig_lp``. The cell inside is ``puppis_trig``, and the
models and SDC are written from the base revision's constraints, which the
version keeps. The table below gives the block's timing at its pins in
func, as ``make views-check-lp`` measured it in run 37 on the routed
database with 20 fF on each output, beside release 1.1's base revision
measured the same way. Clock-to-output counts from the ``clk_core`` pin and is derated
by 5%.

=================================  ==============  ============================  ============================
Figure                             Corner          Base revision, 1.1            Low-power version
=================================  ==============  ============================  ============================
Trigger clock-to-output, latest    slow            2.944 ns (``trig_cmp[5]``)    2.805 ns (``trig_valid``)
Trigger clock-to-output, earliest  slow            2.366 ns (``trig_cmp[2]``)    2.352 ns (``trig_lane[0]``)
ADC setup, worst                   slow            -0.458 ns (``adc_data[14]``)  -0.314 ns (``adc_valid``)
Trigger clock-to-output, latest    fast            1.229 ns (``trig_cmp[5]``)    1.183 ns (``trig_valid``)
Trigger clock-to-output, earliest  fast            1.017 ns (``trig_cmp[2]``)    1.012 ns (``trig_lane[0]``)
ADC setup, worst                   fast            -0.326 ns (``adc_data[14]``)  -0.271 ns (``adc_valid``)
=================================  ==============  ============================  ============================

The models' delay arcs are nominal, and in run 37 the block's derated
timing lies about 5% from them, by up to +0.133 ns late and -0.134 ns
early on the trigger outputs at the slow corner and +0.056 and -0.056 ns
at the fast corner, so the chip must derate the models by 5% late and
early, as for the other configurations. ``make views-check-lp-bad`` must refuse a model with the trigger-event arcs
scaled by 1.1 and one that has lost the setup arc of ``adc_data[7]``.
