==============================================
Run 1: first synthesis and the choice of TAPS
==============================================

1. Run
======

The whole RTL was synthesized at the slow corner (``slow_1p08V_125C``)
with the functional constraints, once with ``TAPS`` of 5 and once with 6,
with registers kept and the instantiated clock cells untouched.

The table below gives the counts that synthesis reported.

======  ======  =========  ==================  ==========================
TAPS    Cells   Registers  Area (um2)          Timing estimate at 8.0 ns
======  ======  =========  ==================  ==========================
5       21,831  2,552      899,322             met
6       24,635  2,728      933,837             met
======  ======  =========  ==================  ==========================

The areas include 592,297 um2 of SRAM. The standard-cell share is about
307,000 um2 at five taps and 341,500 um2 at six.

2. Decision
===========

Both counts lie below the planned 31,000 cells. Scan costs no cells but
about 12% of cell area, and repair and the clock tree add buffers, so the
six-tap netlist lands nearest to the plan. ``TAPS`` is therefore 6. The
memory map holds six taps, so nothing else changes. With six taps lane 0
needs lane 3 of the previous block, and the delay line keeps lanes 3 to
7. The case ``taps_all`` gives distinct coefficients to every tap and
checks that dropping any one of them changes the output.

3. Not checked
==============

The count after repair and the clock tree is not known yet.
