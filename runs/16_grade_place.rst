===========================================
Run 16: placement gate of the 150 MHz grade
===========================================

1. Run
======

``make grade-place grade-classes`` at commit cde0920 built the grade from
its own sources: release 1.1's patched RTL with the grade's loader
(``grade/rtl/pt_loader.v``) laid over it, which reads the coefficient and
offset SRAMs in two cycles under a multicycle of 2 (hold 1) in func. The
netlist was synthesized at 6.666 ns and placed on the base revision's
floorplan with scan flops, the three root clock gates, 5% OCV, 240 ps
setup and 50 ps hold uncertainty. The grade's settings
(``grade/settings.tcl``) put the SRAM leads on the clock pins as ideal
latency until the tree is built: 1.0 ns on the eight ring SRAMs and
0.6 ns on the coefficient and offset SRAMs, in every mode. The base
revision's settings keep 0.6 ns on every SRAM.

The placement stages are the base revision's own scripts, run with the
grade's settings file read last. ``make grade-floorplan-check`` finds the
outline, rows, tracks, macros, pins, blockages, supply nets and region of
the floorplan equal to the base revision's.

2. Result by class
==================

The table below gives the worst setup slack of each class in func at the
slow corner, from ``grade/classes.tcl``, against run 15 (release 1.1
unchanged, 0.6 ns on every SRAM). The coefficient and offset reads are
timed from their SRAM clock pins, since the worst path of a word register
now starts at the loader's control.

=========================  =============  =============  ====================================
Class                      Run 15 (ns)    Run 16 (ns)    Worst endpoint, run 16
=========================  =============  =============  ====================================
Coefficient SRAM read      -0.190         +4.820         ``u_loader.coef_word[2]``
Offset SRAM read           -0.049         +5.558         ``u_loader.offset_word[0]``
Ring read                  +0.104         +0.500         ``u_ring.lane_word[4]``
Paths into the SRAMs       +1.810         +1.126         ring SRAM 4, ``A_MEN``
Baseline loop              +0.837         +0.623         ``u_baseline.accumulator[1]``
FIR edge 1 (products)      +0.498         +0.636         ``g_fir[7]`` tap 3 product
FIR edge 2 (sums)          +0.386         +0.588         ``g_fir[3].u_fir_lane.sum[18]``
FIR edge 3                 +1.274         +1.395         ``g_fir[7].u_fir_lane.equalized[0]``
Lane sum                   +0.977         +1.141         ``u_baseline.restored[64]``
Comparators                +1.009         +0.951         ``u_compare.low[7]``
Qualifier                  +2.775         +2.289         ``u_edge_qual.qualifier_cmp[14]``
Baseline broadcast         +2.348         +2.441         ``g_pair[3].pair_baseline[2]``
ADC port                   +1.669         +1.575         ``adc_valid_port``
Trigger-event port         +1.828         +1.942         ``trig_cmp[15]``
Capture port in            +0.973         +1.047         ``u_ring.cap_rsp_data[31]``
Crossings                  +1.210         +1.082         ``u_core_regs.bus_rdata[15]``
Control and settings       +1.265         +0.997         ``u_core_regs.bus_rdata[30]``
=========================  =============  =============  ====================================

Placed WNS in func at the slow corner is +0.500 ns (the ring read), so the
gate of about -0.333 ns is met with no failing endpoint in any mode. Shift
and capture keep +1.218 ns at the slow corner. Hold with ideal clocks is
at least +0.106 ns in every mode at the fast corner.

The ring read is the SRAM's 6.590 ns access against 6.666 ns less the
uncertainty and the flop's setup, with the 1.0 ns lead credited:

::

                           -1.000   -1.000   clock network delay (ideal)
     1    0.010    0.080    6.590    5.590 ^ u_ring.u_ring_ram[0].u_sram.u_macro/A_DOUT[4]
                   0.060    0.001    5.591 ^ u_ring.lane_word[4]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                           -0.240    6.426   clock uncertainty
                           -0.336    6.090   library setup time
                                     0.500   slack (MET)

The paths into the SRAMs lost about 0.7 ns to the larger ring lead and keep
+1.126 ns with ideal clocks.

An earlier build of this run, at commit d73c0b8, had lost the
trigger-event region's group, because the grade's floorplan script formed
the group before the scan swap replaced its 21 flops. Its trigger-event
registers stood 160 um from the east edge and 600 um from the north, and
CI's floorplan check of the grade refused it. Its setup figures were
within 0.23 ns of those above (baseline loop +0.852 ns, ring read
+0.502 ns), but its shift and capture modes failed by 0.108 ns on the
recovery check of the test-mode reset, which placement repairs only in
func. Commit cde0920 forms the group after the swap.

3. Hold and area
================

Hold in func at the fast corner, with ideal clocks, is at least +0.106 ns
(``u_ring.request_addr[3]``, capture port in). Every class keeps at least
+0.1 ns. The standard cells take 397,854 um2 after repair (27,553 cells),
against 395,008 um2 in run 15 and the grade's budget of 417,900 um2. The
two-cycle read adds the load enable of 96 word registers.

4. Decision
===========

The gate is met, so the full pass followed without further RTL change.
The baseline loop (+0.623 ns) and FIR edge 2 (+0.588 ns) keep more than 5%
of the period (0.333 ns) at placement, and are judged again after the
tree (run 17).
