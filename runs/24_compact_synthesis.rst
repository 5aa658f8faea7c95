=====================================================
Run 24: first synthesis and outline of the derivative
=====================================================

1. Run
======

``make compact-synth compact-floorplan`` at commit b97e8d0 synthesized the
compact derivative at 8 ns with ``TAPS`` at 5, as the block, from its own
source copy: release 1.1's patched RTL with ``compact/rtl/pt_ring.v`` laid
over it (``make compact-sources-check`` finds the 20 other units equal to
the 1.1 copy). The floorplan stage then derived the outline from the
synthesized netlist with the base revision's derivation
(``flow/puppis_trig/floorplan_outline.tcl``).

2. Synthesis
============

Synthesis reports the counts below, beside those of release 1.1's patched
RTL in the same build. The 48 registers fewer are the sign-extension bits
of ``lane_word``, which is now 80 bits wide.

=====================================  ==============  ==============
Quantity                               Release 1.1     Derivative
=====================================  ==============  ==============
Cells                                  24,310          24,219
Registers                              2,663           2,615
Area with SRAMs (um2)                  929,416.6       759,533.9
Estimated slack at 8 ns (ns)           +0.12           +0.20
=====================================  ==============  ==============

3. Outline
==========

The derivation plans the cells after the scan swap and 7% growth for
repair and the tree, as for the base revision, adds the four SRAMs, and
divides by 52%. The die is 3:2 with the core inside it by whole rows and
sites, 10.08 um from each edge. The figures below are from
``reports/2_floorplan.rpt``.

=====================================  ==============  ==============
Quantity                               Base revision   Derivative
=====================================  ==============  ==============
Synthesized cell area (um2)            335,628         334,419
Flops swapped to scan                  2,651           2,615
Area added by the swap (um2)           38,480          37,957
Planned cells, 7% growth (um2)         400,295         398,443
SRAM area (um2)                        592,297         425,234
Core target at 52% (um2)               1,908,830       1,583,994
Core (um)                              1697.76 x       1550.40 x
                                       1122.66         1024.38
Die (um)                               1717.92 x       1570.56 x
                                       1145.34         1047.06
Planned utilization                    52.1%           51.9%
=====================================  ==============  ==============

The die is 1.644 mm2 against the base revision's 1.968 mm2, 16.4% less.
Between the ring row (top at y = 202.7 um) and the north SRAMs (bottom at
y = 844.4 um) the cells have 642 um of height over the full width, less
the halos.

4. Not checked
==============

The outline is fixed only at the RTL freeze, from the routed design
(run 26).
