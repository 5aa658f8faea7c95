======================================================
Run 15: release 1.1 placed at 6.666 ns (grade what-if)
======================================================

1. Run
======

``make grade-whatif`` (commit ea6d188) synthesized the RTL of release 1.1
(``rtl/`` with ``eco/arming/rtl.patch``, unchanged) with the grade's
functional constraints, ``grade/constraints/puppis_trig_150_func.sdc``.
These hold ``clk_core`` at 6.666 ns and ``clk_apb`` at 20 ns, the base
revision's margins (240 ps setup and 50 ps hold uncertainty, 5% derates on
cells and nets) and port budgets, and one core period (6.666 ns) on both
crossings and on the reset release. The clock pins of all ten SRAMs carry
the planned lead of 0.6 ns as an ideal latency of -0.6 ns, so SRAM reads
are credited with it and paths into the SRAMs are charged for it.

The netlist was placed on the base revision's floorplan. Its outline,
rows, tracks, macro places and halos, pins, blockages and trigger-event
region come from the base floorplan DEF, and the power grid is built by
the base revision's own script. ``make grade-floorplan-check`` compares
the two floorplan DEFs and finds all eight sections equal (outline, 297
rows, tracks, 10 macros, 238 pins, blockages, supply nets, region). Its
bad case, with ``trig_valid`` moved along the north edge, is refused.
Scan flops and the three clock gates are in, as in the base flow. Global
placement, chain stitching, port buffers, design repair, setup repair and
detailed placement followed, with ideal clocks and placement parasitics.
Timing was then reported for func, shift and capture at the slow and fast
corners.

The whole target takes about one minute. A clean clone of the commit gave
the same placed DEF and the same report, byte for byte.

2. Result by class
==================

The table below gives the worst path of every endpoint in mode func at
``slow_1p08V_125C``, sorted into classes by ``grade/whatif.tcl`` (the first
rule that matches a path names its class). Only the coefficient and offset
SRAM reads fail.

=========================  =========  =========  =======  ========  =====================================
Class                      Endpoints  WNS (ns)   Failing  TNS (ns)  Worst endpoint
=========================  =========  =========  =======  ========  =====================================
Coefficient SRAM read      64         -0.190     64       -11.715   ``u_loader.coef_word[44]``
Offset SRAM read           32         -0.049     32       -1.407    ``u_loader.offset_word[5]``
Ring read                  128        +0.104     0        0         ``u_ring.lane_word[29]``
Paths into the SRAMs       408        +1.810     0        0         ring SRAM 4, ``A_MEN``
Baseline loop              90         +0.837     0        0         ``u_baseline.accumulator[0]``
FIR edge 1 (products)      2,302      +0.498     0        0         ``g_fir[1]`` tap 0 product bit 14
FIR edge 2 (sums)          456        +0.386     0        0         ``g_fir[3].u_fir_lane.sum[18]``
FIR edge 3 (scale, sat.)   240        +1.274     0        0         ``g_fir[7].u_fir_lane.equalized[1]``
Lane sum, restored         281        +0.977     0        0         ``u_baseline.restored[71]``
Comparators                60         +1.009     0        0         ``u_compare.low[6]``
Qualifier                  135        +2.775     0        0         ``u_edge_qual.qualifier_cmp[14]``
Baseline broadcast         159        +2.348     0        0         ``g_pair[2].pair_baseline[4]``
ADC port                   65         +1.669     0        0         ``adc_data_port[0]``
Trigger-event port         21         +1.828     0        0         ``trig_cmp[15]``
Capture port in            78         +0.973     0        0         ``u_ring.skid_data[10]``
Capture port out           34         +1.368     0        0         ``cap_req_ready``
APB port in                47         +9.995     0        0         ``u_apb_bridge.pwdata_reg[29]``
APB port out               34         +9.674     0        0         ``apb_pready``
Test ports                 15         +1.286     0        0         ``scan_out[6]``
Crossings                  207        +1.210     0        0         ``u_core_regs.bus_rdata[5]``
Reset release              7          +5.043     0        0         ``u_core_reset_sync.first_stage``
Control and settings       3,695      +1.265     0        0         ``u_core_regs.bus_rdata[5]``
=========================  =========  =========  =======  ========  =====================================

In total 96 endpoints fail, worst slack -0.190 ns, total negative slack
-13.122 ns. Shift and capture at 40 ns keep +0.864 ns of setup slack.

3. Failing classes
==================

3.1 Coefficient and offset SRAM reads
-------------------------------------

Both classes are the SRAM's own clock-to-output and the scan flop's setup
time, with almost no wire between them:

::

                           -0.600   -0.600   clock network delay (ideal)
     1    0.010    0.081    6.766    6.166 ^ u_loader.u_coef_ram.u_macro/A_DOUT[44] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    0.005    0.045    0.119    6.286 ^ rebuffer989/X (sg13g2_buf_1)
                           -0.240    6.426   clock uncertainty
                           -0.330    6.096   library setup time
                                    -0.190   slack (VIOLATED)

     1    0.013    0.089    6.737    6.137 ^ u_loader.u_offs_ram.u_macro/A_DOUT[5] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                           -0.338    6.088   library setup time
                                    -0.049   slack (VIOLATED)

The read takes 6.74 to 6.77 ns at the slow corner with the derate, which
is longer than the period. The lead of 0.6 ns, the uncertainty of 0.24 ns
and the scan flop's setup of 0.33 ns leave 6.70 ns for the read and any
wire. No gate sizing or buffering can shorten the macro's access time.

The plan's change for this row is needed as written: a two-cycle read
with the address and enable held, no access at the edge between, and the
word registers loaded at the second edge, under a multicycle of 2 (hold
1) from these two SRAM clock pins to ``coef_word`` and ``offset_word``
only, with the RTL assertion. It leaves these paths about one period of
slack. A larger lead on these two SRAMs alone (about 0.85 ns) would also
close the placed paths, without an RTL change, but it would leave them
within a few tens of picoseconds of failing once the tree's own skew and
derate are in, so it is not proposed.

4. Classes that pass, against the plan's table
==============================================

Ring read. The 512x16 read of 6.59 ns passes by +0.104 ns with the lead
credited, so the plan's one-cycle read stands. The margin is thin: the
built tree must clock the ring SRAMs at least about 0.5 ns ahead of
``lane_word`` at the slow corner. The clock-network report after the
tree has to show it.

Baseline loop. The worst loop path, ``accumulator[7]`` to
``accumulator[0]``, arrives at 5.21 ns and keeps +0.837 ns (13% of the
period). The planned restructuring of the loop (pre-decoded shift, 3:2
carry-save, parallel-prefix add, saturation from the operand signs) looks
unnecessary at placement. It should be made only if timing after the tree
or after routing shows the loop failing.

FIR edges. Edge 1 keeps +0.498 ns, edge 2 +0.386 ns (5.8% of the period,
the thinnest logic stage) and edge 3 +1.274 ns. The planned rebalancing
inside the stages also looks unnecessary at placement. The edge-2 path
below runs through 27 gates of the sum tree:

::

   0.606    0.606 ^ u_datapath.g_fir[3].u_fir_lane.g_tap[0].registered[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   ...
   0.202    5.694 ^ _27900_/X (sg13g2_xor2_1)
   0.000    5.694 ^ u_datapath.g_fir[3].u_fir_lane.sum[18]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  -0.346    6.080   library setup time
            0.386   slack (MET)

The rounding constant stays in the edge-2 sum, as in release 1.0.
Synthesis's own path report, before placement and repair, listed the FIR
edge-1 and edge-2 paths at about -0.70 ns; at placement no FIR endpoint
fails.

Lane sum, comparators, qualifier and broadcast keep +0.977 ns or more and
need no change.

Ports. ``cap_rsp_ready`` reaches the skid buffer (``skid_data[10]``)
through its port buffer, seven gates and one repair buffer in 1.44 ns after
its 3.6 ns budget, and keeps +0.973 ns. The planned buffer tree near the
pin is therefore unnecessary at placement, since the flow's port buffer
and repair already meet it. The ADC and trigger-event ports keep +1.669
and +1.828 ns, and their registers stay next to their pins in the base
floorplan's region.

No class fails that the plan's table does not cover.

5. Hold at the fast corner
==========================

With ideal clocks every func endpoint meets hold at ``fast_1p32V_m40C``.
The least slack is +0.128 ns, at the ADC port registers and at the
capture request address. Into the SRAMs it is +0.579 ns, because the lead
is carried, and from the SRAMs +1.596 ns or more.

In shift and capture, 6 endpoints miss hold by up to 0.036 ns (slow) and
3 by up to 0.021 ns (fast), all at address pins of ring SRAMs 3 and 7.
The test-mode constraints carry no lead, so these paths see the SRAMs
clocked with the registers. The built tree gives them the lead in every mode, as in the base
revision, and the hold repair after the tree covers the rest.

6. Area
=======

The table below compares the cell area of the grade's what-if with the
base revision and with the grade's budget (53% of the base core of
1,906,007 um2, less the SRAMs' 592,297 um2).

==============================  =========  ==============  ================
Netlist                         Cells      Standard cells  Utilization with
                                           (um2)           SRAMs
==============================  =========  ==============  ================
1.1 synthesis, 8 ns             24,300     337,120         --
1.1 synthesis, 6.666 ns         24,294     336,577         --
Base revision, placed, 8 ns     26,816     390,865         51.6%
Grade what-if, placed           27,192     395,008         51.8%
Base revision, routed, 8 ns     27,287     401,140         52.1%
Grade budget                    --         417,900         53.0%
==============================  =========  ==============  ================

The base grew by 2.6% from placement to routing (tree and hold
buffers). At the same growth the grade would route at about 405,400 um2,
12,500 um2 under its budget. A two-cycle read adds a few registers in the
loader only.

7. Layout
=========

The picture ``runs/15_grade_place.png`` is the placed what-if, drawn by
``make grade-whatif`` (``build/puppis_trig_150/4_place.png``) and reduced
to 128 colours for the repository. The cells fill the band between the
upper ring SRAMs and the two north SRAMs, and the open core east of the
ring SRAMs. The trigger-event region lies at the north-east corner.

.. image:: 15_grade_place.png
   :width: 600

8. Not checked
==============

Timing is the flow's estimate at placement with ideal clocks. No tree was
built and nothing was routed, so clock skew, the built SRAM lead and
routed wires are not in these figures. At 8 ns the base revision went
from +0.366 ns at placement to +0.751 ns after the tree and its repair,
and to +0.867 ns at sign-off, but that history need not repeat at 6.666
ns. Power, idle ratio and IR drop were not run.
