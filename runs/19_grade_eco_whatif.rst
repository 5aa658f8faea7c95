=======================================================
Run 19: grade's routed database with the ECO pinout
=======================================================

1. Run
======

``make grade-eco-whatif`` (commit 7ee9256) read the grade's routed
database (``build/puppis_trig_150/7_route.odb``, the layout of runs 17
and 18) with the grade's layout settings and the revision's constraints,
``grade/eco/constraints/puppis_trig_150_eco_MODE.sdc``. It extracted the
layout and timed it in func, shift and capture at ``slow_1p08V_125C`` and
``fast_1p32V_m40C``. It then moved the 21 trigger-event pins to the
east edge, removed the wires of the 21 port nets, routed them again and
timed the layout once more. No cell was added, resized or moved, and the
port buffers stayed at the north edge. The run took 62 s.

``make grade-eco-whatif-pins`` compared the moved layout with the routed
DEF of ``puppis_trig_eco``. Outline, rows, tracks, macros, all 1005 lines
of the pin section (positions, layer, shape and order), blockages, supply
nets and regions were the same.

2. Constraints as read
======================

The report lists, for each mode, what the tool held after reading the
files (``write_sdc``), so that the grade's period, crossing bounds and
two-cycle read exceptions are seen to be in force. Shift and capture carry
no multicycle lines, because the grade's exceptions apply in func only.

::

  func
    create_clock -name clk_core -period 6.6660 [get_ports {clk_core}]
    create_clock -name clk_apb -period 20.0000 [get_ports {clk_apb}]
    input delay -max 4.0000 on adc_data[0]
    output delay -max 4.4000 on trig_valid
    set_multicycle_path -hold 1 from u_loader.u_coef_ram.u_macro/A_CLK, u_loader.u_offs_ram.u_macro/A_CLK to 96 cells
    set_multicycle_path -setup 2 from u_loader.u_coef_ram.u_macro/A_CLK, u_loader.u_offs_ram.u_macro/A_CLK to 96 cells
    set_max_delay -ignore_clock_latency -from [get_clocks {clk_apb}] -to [get_clocks {clk_core}] 6.6660
    set_max_delay -ignore_clock_latency -from [get_clocks {clk_core}] -to [get_clocks {clk_apb}] 6.6660
    set_max_delay -ignore_clock_latency -from [list [get_ports {rst_apb_n}] [get_ports {rst_core_n}]] 6.6660
  shift
    create_clock -name clk_core -period 40.0000 [get_ports {clk_core}]
    input delay -max 4.0000 on adc_data[0]
    output delay -max 4.4000 on trig_valid
    set_max_delay -ignore_clock_latency -from [list [get_ports {rst_apb_n}] [get_ports {rst_core_n}]] 6.6660
  capture
    (as shift)

3. Result
=========

No endpoint failed in any mode or corner. The table gives the worst slack
of each class, with the plan's two estimates beside the measured setup
(architecture plan, section 12, and finding D3 of the design review).
"Other" is the worst of every path that neither starts at an ADC lane nor
ends at a trigger-event pin.

================  =======  =====  ===========  ===========  ===========
Pins              Mode     Check  ADC          Trigger      Other
================  =======  =====  ===========  ===========  ===========
grade (north)     func     setup  +0.583 slow  +0.891 slow  +0.425 slow
grade (north)     func     hold   +0.057 fast  +0.219 fast  +0.080 fast
east edge         func     setup  +0.583 slow  +0.696 slow  +0.425 slow
east edge         func     setup  +1.690 fast  +1.483 fast  +1.989 fast
east edge         func     hold   +0.255 slow  +0.754 slow  +0.251 slow
east edge         func     hold   +0.057 fast  +0.280 fast  +0.080 fast
east edge         shift    setup  +33.917      +34.030      +3.243
east edge         shift    hold   +0.057 fast  +0.280 fast  +0.047 fast
east edge         capture  setup  +33.917      +34.030      +3.243
east edge         capture  hold   +0.057 fast  +0.280 fast  +0.047 fast
================  =======  =====  ===========  ===========  ===========

Shift and capture setup is at the slow corner. The plan's estimates for
the east-edge pins in func were as follows.

=============================================  ==========  ==========
Estimate                                       ADC         Trigger
=============================================  ==========  ==========
from the grade's placement (run 16)            +0.78 ns    +0.46 ns
from the routed 125 MHz ECO revision (run 6)   +0.46 ns    +0.76 ns
measured here, buffers still at the north      +0.583 ns   +0.696 ns
=============================================  ==========  ==========

Both sides fall between the estimates. The ADC class is the thinner one,
as finding D3 expected, and its fast-corner hold stays at +0.057 ns in the
flow's extraction (the sign-off's is +0.048 ns).

4. Worst paths
==============

The worst trigger path runs from ``u_datapath.u_edge_qual.trig_cmp[8]``
through its port buffer, still at the north edge, to the east-edge pin.
The buffer drives about 330 um of port net with a 0.38 ns transition:

::

     3    0.096    0.609    0.755    3.010 ^ u_datapath.u_edge_qual.trig_cmp[8]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    0.059    0.380    0.542    3.552 ^ output4029/X (sg13g2_buf_1)
                   0.381    0.008    3.559 ^ trig_cmp[8] (out)
                           -4.400    4.255   output external delay
                                     0.696   slack (MET)

The worst ADC path is ``adc_valid`` through its input buffer and one
repair buffer to ``u_datapath.u_input_stage.adc_valid_port``. The move
does not touch it:

::

                            4.000    6.262 ^ input external delay
     1    0.003    0.029    0.008    6.270 ^ adc_valid (in)
     1    0.090    0.574    0.488    6.758 ^ input3870/X (sg13g2_buf_1)
     1    0.144    0.461    0.633    7.392 ^ rebuffer5089/X (sg13g2_buf_2)
                   0.464    0.030    7.422 ^ u_datapath.u_input_stage.adc_valid_port$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                     0.583   slack (MET)

The worst ADC hold path, ``adc_data[28]`` to its port register, keeps
+0.057 ns at the fast corner and +0.255 ns at the slow one. The worst
trigger hold path, ``trig_cmp[2]``, keeps +0.280 ns at the fast corner.

5. Decision
===========

Every trigger and ADC path keeps more than 0.1 ns, so the ECO stage of the
125 MHz revision serves unchanged: the pins move and the 21 port buffers
go beside them. The rule of section 12 is applied again to the built
database (run 20), because the move of the buffers changes the trigger
paths that sign-off judges (finding D5).

6. Not checked
==============

The what-if uses the flow's extraction, not the sign-off's, and checks no
slew or capacitance limit by interface.
