=============================================
Run 25: placement gate of the derivative
=============================================

1. Run
======

``make compact-place compact-classes`` at commit b97e8d0 placed the
derivative on its own floorplan (``compact/floorplan.tcl``): the ring
SRAMs in one row along the south edge from the west corner, mirrored so
their pins face up, and the coefficient and offset SRAMs on the north edge
from the west corner, pins facing south. The netlist carries scan flops
and the three root clock gates, and is timed with 5% OCV, 240 ps setup and
50 ps hold uncertainty. ``compact/settings.tcl`` puts the 0.6 ns SRAM leads
on the four SRAM clock pins as ideal latency until the tree is built.
``make compact-check-floorplan`` passes all eight checks on the placed
design (outline, utilization, macros, halos, pins, trigger-event
registers, 8 chains of 326 to 327 flops, layers), and its bad case, the
upper ring SRAM turned upright, is refused.

2. Result by class
==================

The table below gives the worst setup slack of each class in func at the
slow corner from ``grade/classes.tcl``, with placement parasitics, in
order of slack. The SRAM reads timed from their clock pins give the same
figures.

=========================  =============  ========================================
Class                      Slack (ns)     Worst endpoint
=========================  =============  ========================================
Coefficient SRAM read      +0.984         ``u_loader.coef_word[46]``
Ring read                  +1.027         ``u_ring.lane_word[11]``
FIR edge 2 (sums)          +1.048         ``g_fir[1].u_fir_lane.sum[18]``
Offset SRAM read           +1.080         ``u_loader.offset_word[17]``
Baseline loop              +1.304         ``u_baseline.accumulator[13]``
FIR edge 1 (products)      +1.345         ``g_fir[5]`` tap 5 product
Control and settings       +1.779         ``u_core_regs.bus_rdata[11]``
Comparators                +1.801         ``u_compare.high[7]``
Capture port in            +1.901         ``u_ring.skid_data[13]``
Crossings                  +2.061         ``u_core_regs.bus_rdata[11]``
Lane sum                   +2.175         ``u_baseline.lane_sum[12]``
Paths into the SRAMs       +2.517         ``u_ring_ram_lower``, ``A_MEN``
Test ports                 +2.579         ``scan_out[3]``
Capture port out           +2.823         ``cap_req_ready``
FIR edge 3                 +3.043         ``g_fir[7].u_fir_lane.equalized[8]``
ADC port                   +3.177         ``adc_data_port[4]``
Trigger-event port         +3.354         ``trig_cmp[14]``
Baseline broadcast         +3.878         ``g_pair[2].pair_baseline[1]``
Qualifier                  +4.095         ``qualifier_lane[0]``, recovery
APB port out               +9.637         ``apb_prdata[26]``
APB port in                +9.870         ``u_apb_bridge.pwdata_reg[0]``
=========================  =============  ========================================

Placed WNS in func at the slow corner is +0.984 ns (the coefficient
read), so the gate of -0.4 ns is met with no failing endpoint in any mode.
Shift and capture keep +1.470 ns. The ring read now comes from the 512x64,
whose access at the slow corner is 6.751 ns:

::

                           -0.600   -0.600   clock network delay (ideal)
     1    0.005    0.068    6.751    6.151 ^ u_ring.u_ring_ram_lower.u_macro/A_DOUT[11]
                   0.164    0.004    6.362 ^ u_ring.lane_word[11]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                           -0.240    7.760   clock uncertainty
                           -0.371    7.389   library setup time
                                     1.027   slack (MET)

Hold in func at the fast corner with ideal clocks is at least +0.116 ns
(``u_ring.request_addr[6]``, capture port in), and every class keeps at
least +0.1 ns. The standard cells take 386,233 um2 after repair
(26,524 cells).

3. Congestion
=============

The router's global route of the placed design, before any tree, with the
routing stage's layers and shares (``compact/groute_trial.tcl``), ends
with no overflow on any layer:

::

    [INFO GRT-9038] Overflow of the first routes: 1957 tracks on 773 gcell edges, 266 edges short of tracks.
    [INFO GRT-9038] Overflow: 38 tracks on 38 gcell edges, 0 edges short of tracks.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          108706         32395           29.80%             0 /  0 /  0
    Metal3          188001         55259           29.39%             0 /  0 /  0
    Metal4          264012         50669           19.19%             0 /  0 /  0
    Metal5          345711         49245           14.24%             0 /  0 /  0
    Total           906430        187568           20.69%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (820.8, 576.0) (849.6, 604.8) um: 87% of what detailed routing can fill

The map ``25_compact_congestion.png`` gives the usage of each 7.2 um gcell,
white at 0% through yellow to red at 100%, from the viewer's own global
route of the placed DEF with the same layers and shares. The SRAMs read
100%, since they block Metal1 to Metal4. No gcell is above 100%. The
warmest cells form vertical streaks over the FIR lanes in the middle of
the core and a patch west of the trigger-event region, where the tightest
area of the router lies (about x = 835 um, y = 590 um). The channel above
the ring row, the capture read logic at the row's east end and the
corridor to the south pins stay light.

The layout picture ``25_compact_place.png`` shows the cells spread over
the full height between the two SRAM rows, the ring write and
``lane_word`` registers along the ring row's pin edge, the capture read
logic east of ``u_ring_ram_upper`` next to the south pins, and the
trigger-event registers in their region near the north-east corner.

4. Decision
===========

No path decided anything: the worst class keeps +0.984 ns, the ring read
+1.027 ns, and the global route has no overflow. The full pass followed
without an RTL change (run 26).
