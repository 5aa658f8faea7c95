==============================================
Run 3: first placement of the full design
==============================================

1. Run
======

``make place image`` at commit 183cc8c took the six-tap netlist through
the floorplan, scan swap, power grid, global placement with scan
stitching, repair and detailed placement, with 8 threads.

2. Floorplan
============

The outline is derived from the synthesized area. The table below gives
the steps, as the floorplan stage printed them.

==========================================  ==============
Quantity                                    Value
==========================================  ==============
Standard-cell area after synthesis          342,058 um2
Scan flops swapped in                       +39,597 um2
Allowance for repair and the clock tree     x 1.20
SRAM area                                   592,297 um2
Target utilization                          52%
Core area                                   2,023,172 um2
Core width x height                         1,749.1 x 1,156.7 um
Die width x height                          1,769.3 x 1,179.4 um
==========================================  ==============

3. Result
=========

The table gives the figures after each placement step, at the slow corner
in mode ``func`` with ideal clocks, scan flops, clock gates, 5% derates and
0.24 ns of uncertainty.

======================  ==========  ==========  ============
Step                    WNS (ns)    TNS (ns)    Utilization
======================  ==========  ==========  ============
Global placement        +0.405      0           48.8%
Detailed placement      +0.330      0           49.0%
======================  ==========  ==========  ============

The worst path after detailed placement leaves the coefficient SRAM:

::

    Startpoint: u_loader.u_coef_ram.u_macro
    Endpoint:   u_loader.coef_word[9]$_DFF_PP0_
    slack (MET) 0.330

The SRAM's clock-to-output is 6.77 ns of the 8 ns period, so this path
depends on the SRAM clock arriving early once the tree is built, as the
specification allows. Eight chains of 341 flops were stitched, none
ending on a synchronizer's first stage. The floorplan check passed all
eight items and refused the bad case with a pin inside the coefficient
SRAM's span. The placed netlist was proved equal to the RTL.

The layout picture is ``03_place.png``.

4. Not checked
==============

Clock tree, routing, hold, parasitics and the shift and capture modes
were not run. The reset tree is a chain of about 16 buffers, which
meets its recovery checks with 2.3 ns to spare.
