==========================================
Puppis-TRIG integration notes
==========================================

1. Block
========

Puppis-TRIG is delivered as one hard block, ``puppis_trig``, in IHP
SG13G2. It is one flat level with ten kit SRAMs inside. The chip sees its
pins, its supply pins on TopMetal1, and the views listed in section 5.

2. Clocks and resets
====================

``clk_core`` must come from the ADC demultiplexer's divide-by-eight output
at 125 MHz, and all ports but APB are timed to it at the block boundary.
The port budgets in the block specification (section 5) count from the
mean arrival of ``clk_core`` at the block's registers, so the chip's clock
tree must deliver ``clk_core`` to the pin with the insertion delay that the
timing model states. ``clk_apb`` is asynchronous to ``clk_core`` and may
have any phase.

``rst_core_n`` and ``rst_apb_n`` may be asserted at any time and in either
order. Each is synchronized inside the block. ``test_mode`` must be held at
0 in functional operation and only changed while both resets are
asserted.

3. Power
========

The block's supply pins are vertical TopMetal1 straps of ``VDD`` and
``VSS`` (22 of ``VDD`` and 23 of ``VSS``), at a pitch of 75.6 um. The chip joins them from
horizontal TopMetal2 straps that cross the block at the positions below,
counted from the block's south edge.

=======  ==================  ==========
Net      First strap (um)    Pitch (um)
=======  ==================  ==========
VDD      100                 200
VSS      200                 200
=======  ==================  ==========

The block takes the whole static IR-drop limit of 3% per rail from the
points where these TopMetal2 straps cross its TopMetal1 straps of the
same net, and the sign-off drop analysis feeds each rail at exactly those
points. The drop from the pads to the crossings is the chip's own budget
and is not part of the block's 3%. A chip grid at a wider pitch needs the
analysis repeated.

4. Floorplan constraints
========================

The east edge carries no pin in the base revision. In the ECO revision the
trigger-event pins move to the north half of the east edge. TopMetal2 is
free over the whole block. The chip must not route on Metal1 to Metal5
over the block.

5. Hand-off views
=================

``make views`` builds the views below from the routed database into
``build/puppis_trig/views/``. They are not committed.

=================================  ==================================================
View                               Contents
=================================  ==================================================
``puppis_trig.gds``                layout with the kit's cells and SRAMs merged
``puppis_trig.lef``                abstract with pins; Metal1 to TopMetal1 obstructed
``puppis_trig_CORNER.lib``         timing model of mode func at each corner
``puppis_trig.v``                  routed netlist without fill cells
``puppis_trig_CORNER.spef``        parasitics at each corner
``puppis_trig_MODE.sdc``           flattened constraints of func, shift and capture
=================================  ==================================================

The delay arcs of the timing models are nominal, while their setup and
hold arcs include the block's 5% derate. The chip must therefore apply its
own 5% derate to the block's delay arcs, or minimum clock-to-output is
optimistic for hold by about 77 ps at the typical corner. The flattened
SDC refers to the block's register clock pins for the port budgets, so it
suits flat timing with the netlist and SPEF, not timing against the
models.
