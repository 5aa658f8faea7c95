==================================================
Run 10: release 1.1, cell plan and its timing
==================================================

1. Plan
=======

``make arming-plan`` (commit 78d34a3) applied ``eco/arming/rtl.patch`` to a
copy of the RTL, synthesized it (24,300 cells against 24,119 for release
1.0) and compared it with the routed netlist of each revision. The
registers whose next state differs are the twelve new ones and the read
data bits 7 and 16 to 24, the qualifier's event, slope and lane. The plan
adds cells only. The table below gives it by unit, the same for both
revisions.

==================  =========  =====  ==================================================
Unit                Registers  Gates  Contents
==================  =========  =====  ==================================================
Register file       9          44     ``PRE_COUNT`` with its load multiplexers, read
                                      decode of offsets 1 and 3, an and2 and a nand2 on
                                      each changed read data bit
Ring pointer        0          25     the cone of the arming decision, copied from the
                                      resynthesized netlist
Comparators         1          0      ``compare_armed``
Edge qualifier      2          8      ``qualifier_armed``, ``armed``, five and2 at the
                                      event, slope and lane D inputs
Total               12         77     89 cells, 22 pins of existing cells reconnected
==================  =========  =====  ==================================================

The decode of the read data includes the idle access state and a new
access. A first plan left them out, since the register page and the read
strobe select the same accesses in every reachable state, but the
equivalence check compares next-state functions in every state and found
the ten read data bits different. The plan now follows the RTL's read
condition exactly.

The nine ``PRE_COUNT`` registers need nine sinks on ``clk_core`` leaf nets
near the register file, and only nine places were free within the fanout
limit of 8 (``clknet_leaf_3``, ``4``, ``5``, ``10``, ``12`` and ``17``). ``ARMED``
was therefore moved into the qualifier on the data path clock
(commit 90035d4), where leaf nets have room.

2. Timing of the plan
=====================

The plan was placed and globally routed on each routed database, in 15 s
and 21 s, with 0 start cells moved and 747 fill cells cleared around the
new cells. The flow's timing with global-route parasitics:

================  ===============  ===============  ===============  ===============
Scene             Base setup       Base hold        ECO setup        ECO hold
================  ===============  ===============  ===============  ===============
func_slow         +0.797           +0.152           +0.797           +0.152
func_fast         +3.074           +0.043           +2.997           +0.043
shift_slow        +2.695           +0.149           +2.695           +0.149
shift_fast        +5.789           +0.044           +5.789           +0.044
================  ===============  ===============  ===============  ===============

Capture equals shift. The paths of the change (into the registers whose
next state changes, and from the new registers) have at least +1.643 ns
of setup at the slow corner and +0.176 ns of hold at the fast one, so the
plan needs no timing fix and was routed as it stands (run 11).
