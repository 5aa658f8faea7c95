==============================================
Run 2: structure of the RTL before placement
==============================================

1. Run
======

``tools/structure.tcl`` synthesizes the RTL at ``TAPS`` = 6 and reports
memory inference, the depth of the baseline loop and the nets above the
kit's fanout limit of 8. Timing here uses ideal clocks and wires estimated
by fanout, before any repair, so it is pessimistic against the layout
estimate of synthesis (met with 0.27 ns to spare).

2. Findings
===========

The findings are listed by subject below.

===========================  ==========================================================  ==================================
Subject                      Seen                                                        Action
===========================  ==========================================================  ==================================
Memory inference             No memory is inferred. The ten memories are kit SRAMs       none
                             behind wrappers, and no register array remains.
Baseline loop                ``accumulator[7]`` to ``accumulator[17]`` through 30        kept; judged again at placement,
                             cells: shift select, carry-save row, carry chain,           where the loop has positive slack
                             saturation and hold select. Arrival 7.59 ns, slack
                             -0.10 ns.
FIR sum (edge 2)             ``registered`` to ``sum[18]`` is the worst path, slack      the rounding constant was moved
                             -0.565 ns; before the rounding constant was moved into      here, which removed the add from
                             the carry-save sum, edge 3 was worst at -0.945 ns.          edge 3
Coefficient broadcast        Each bit of the per-lane-pair copies ``taps_copy`` drives   none
                             6 loads with 1.7 ns or more of slack; the loader's taps
                             drive only the four copies.
High-fanout nets             The core reset (2,553 loads) and the gated clocks (596      left to repair and the clock
                             and 298) are buffered later. ``u_loader.high_word``         tree; the select is on a
                             selects the COEF half on an APB read (35 loads).            multicycle handshake path
===========================  ==========================================================  ==================================

3. Lines from the reports
=========================

::

    Endpoint u_datapath.u_baseline.accumulator[17]$_DFFE_PP0P_/D, slack -0.1026
    Startpoint u_datapath.u_baseline.accumulator[7]$_DFFE_PP0P_/CLK, rising edge of clk_core
               7.5925   arrival at u_datapath.u_baseline.accumulator[17]$_DFFE_PP0P_/D (sg13g2_dfrbpq_1)
    u_datapath.g_fir[4].u_fir_lane.sum[18]$_DFF_PP0_/D, -0.5650 (violated) slack
    Net u_datapath.u_settings.g_pair[0].taps_copy[0]: fanout 6, load 0.0387, slew 0.2539
