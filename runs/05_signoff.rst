==============================================
Run 5: 52% outline and the whole sign-off
==============================================

1. Run
======

The outline was planned with the measured 7% growth (commit 0cd4223), the
layout was built from synthesis to GDS, and ``signoff run
signoff/puppis_trig.toml --record`` ran every check on it in 34 minutes.
The project's own checks then ran on the netlist and the typical-corner
parasitics that sign-off extracted.

2. Result
=========

The verdict was SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable.

::

    PASS  slack        57 of 57 items passed, 108 s
    PASS  ir           2 of 2 items passed, 821 s
    PASS  lvs          12 of 12 items passed, 1032 s
    SIGNOFF PASS puppis_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below gives the main figures of the run.

=================================  ==========================
Figure                             Value
=================================  ==========================
Setup slack, func, slow corner     0.867 ns
Setup slack, shift and capture     2.883 ns
Hold slack, worst (fast corner)    0.047 ns
Clock skew / port skew             0.094 ns / 0.065 ns
Clock latency / clock-pin slew     1.671 ns / 49.6 ps
Utilization                        52.1%
Die (width x height)               1,717.9 x 1,145.3 um
Placed cells / synthesized cells   27,287 / 24,119
Router violations / DRC markers    0 / 0
Static IR drop                     1.49% (17.9 mV)
Power, full-load window            48.05 mW (23.51 mW SRAMs)
Coverage, lines / branches         99.1% / 96.8%
Mutants, all / control             100% / 95%
=================================  ==========================

The project's checks gave the results below.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
Scan shift             8 chains of 331 and 332 flops, 672 cycles at 40 ns, no
                       mismatch and no unknown
Four-state reset       no control output unknown after reset, RTL and netlist
Idle power             1.956 mW idle against 24.749 mW full load (standard cells,
                       typical corner, extracted wires): 7.9%, limit 15%
=====================  ===========================================================

Each of these checks was seen to fail on a bad input, on the placed
netlist of the same RTL: ``make scan-sim-bad`` (one scan input tied low in
chain 5, 177 mismatches), ``make four-state-bad`` (``apb_pslverr`` driven
with X), ``make idle-power-bad`` (full-load activity in the idle window,
100%) and ``make scan-balance-bad`` (40 flops moved from chain 7 to chain
0, refused by the floorplan check).

``make signoff`` then rebuilt everything from a clean checkout of commit
7cb938a in 32 minutes: SIGNOFF PASS with 30 checks passed, the record check
holding all 21 figures within 2% of ``signoff.csv``, and the scan shift,
four-state and idle-power checks passing again (idle ratio 7.9%).

3. Before and after
===================

The table compares run 4 (outline with 20% growth, same RTL) with run 5.

=======================  ==========  ==========
Figure                   Run 4       Run 5
=======================  ==========  ==========
Utilization              49.7%       52.1%
Core area (um2)          1,996,700   1,906,007
Setup slack (ns)         0.669       0.867
Hold slack (ns)          0.029       0.047
=======================  ==========  ==========

4. Not checked
==============

The DRC run left out the density rules, which the configuration does not
ask for. LVS treats the kit SRAMs as black boxes. Power and the idle ratio
come from zero-delay activity, so glitch power is left out. 588 of 9,220
compare points of the RTL check rest on 20,000 random cycles rather than a
proof.
