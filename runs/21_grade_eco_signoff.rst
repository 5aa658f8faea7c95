==================================================
Run 21: whole sign-off of the grade's ECO revision
==================================================

1. Run
======

``make grade-eco-signoff`` (commit 7ee9256) built the views of the
revision of run 20, ran ``signoff run signoff/puppis_trig_150_eco.toml``
and then every own check and bad case of the revision. The sign-off passed
30 checks and failed only ``record``, because ``runs/signoff.csv`` had no
row for the new configuration yet. Every own check and bad case passed.
``signoff run signoff/puppis_trig_150_eco.toml --record`` then judged the
same layout again in 38 minutes and wrote its figures into
``runs/signoff.csv``:

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 171 s
    PASS  electrical   28 of 28 items passed, 177 s
    PASS  corners      15 of 15 items passed, 184 s
    PASS  slack        57 of 57 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  crossings    9 of 9 items passed, 224 s
    PASS  macros       15 of 15 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  mutants      2 of 2 items passed, 274 s
    PASS  clocks       18 of 18 items passed, 297 s
    PASS  constrained  26 of 26 items passed, 297 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 315 s
    PASS  sdc          33 of 33 items passed, 321 s
    PASS  frozen       7 of 7 items passed, 366 s
    PASS  power        4 of 4 items passed, 411 s
    PASS  ir           2 of 2 items passed, 1017 s
    PASS  routing      6 of 6 items passed, 1025 s
    PASS  rtl          7 of 7 items passed, 1056 s
    PASS  lvs          12 of 12 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 2273 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS puppis_trig_150_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The constraints that the sign-off timed, from its ``effective.sdc`` of
each mode at the slow corner (trimmed), carry the grade's period, crossing
bounds and two-cycle read exceptions with the revision's two budgets:

::

    func     create_clock -name clk_core -period 6.666000 [get_ports {clk_core}]
             create_clock -name clk_apb -period 20.000000 [get_ports {clk_apb}]
             set_input_delay 4.000000 -clock [get_clocks {clk_core}] -max ... [adc_valid]
             set_output_delay 4.400000 -clock [get_clocks {clk_core}] -max ... [trig_valid]
             set_multicycle_path -hold -from [list [get_pins {u_loader.u_coef_ram.u_macro/A_CLK}] ...
             set_multicycle_path -setup -from [list [get_pins {u_loader.u_coef_ram.u_macro/A_CLK}] ...
             set_max_delay -ignore_clock_latency -from [get_clocks {clk_core}] -to [get_clocks {clk_apb}] 6.666000
             set_max_delay -ignore_clock_latency -from [get_clocks {clk_apb}] -to [get_clocks {clk_core}] 6.666000
             set_max_delay -ignore_clock_latency -from [list [get_ports {rst_apb_n}] [get_ports {rst_core_n}]] 6.666000
    shift    create_clock -name clk_core -period 40.000000 [get_ports {clk_core}]
             set_input_delay 4.000000 ... -max ... ; set_output_delay 4.400000 ... -max ...
             set_max_delay -ignore_clock_latency -from [list [get_ports {rst_apb_n}] [get_ports {rst_core_n}]] 6.666000
    capture  as shift

The picture ``21_grade_eco_route.png`` is ``build/puppis_trig_150_eco/final.png``
of ``make grade-eco``, reduced to 256 colours. The trigger-event pins are
the green group at the top of the east edge.

2. Slack
========

The table gives the sign-off's worst slack in ns by mode and corner.
Setup includes recovery, and hold includes removal where it is timed. The
ADC class is the worst path from an ADC lane, and the trigger class the
worst path to a trigger-event pin.

=======  ======  ==========  ========  ==========  ==========
Mode     Corner  Setup       Hold      ADC setup   Trigger
=======  ======  ==========  ========  ==========  ==========
func     slow    +0.438      +0.257    +0.438      +1.185
func     typ     +1.271      +0.121    +1.271      +1.520
func     fast    +1.708      +0.048    +1.723      +1.708
shift    slow    +3.099      +0.190    --          --
shift    typ     +4.436      +0.114    --          --
shift    fast    +5.180      +0.047    --          --
capture  slow    +3.099      +0.190    --          --
capture  typ     +4.436      +0.114    --          --
capture  fast    +5.180      +0.047    --          --
=======  ======  ==========  ========  ==========  ==========

In shift and capture no ADC or trigger path is the worst. The flow's
timing of run 20 gives +33.9 ns (ADC) and +34.5 ns (trigger) there at the
slow corner, and the ADC hold is the worst hold in both modes (+0.047 ns,
``adc_data[28]``).

The worst setup path in func is now the ADC class, +0.438 ns from
``adc_valid``, where the grade's worst was the ring read (+0.449 ns). The
sign-off's figure is 0.146 ns below the flow's +0.583 ns of run 20.
Most of it is the data path: the sign-off's extraction gives the input
buffer 100 fF and the repair buffer 161 fF, against 90 and 144 fF in the
flow's, which costs 0.115 ns. Setup time and the clock arrivals make up
the rest. Both figures lie above the repair rule's 0.1 ns.

::

                              4.0000    6.4001 ^ input external delay
     1    3.2205    0.0290    0.0082    6.4083 ^ adc_valid (in)
     1  100.0839    0.6354    0.5239    6.9322 ^ input3870/X (sg13g2_buf_1)
     1  161.0493    0.5179    0.6888    7.6210 ^ rebuffer5089/X (sg13g2_buf_2)
                    0.5258    0.0539    7.6749 ^ u_datapath.u_input_stage.adc_valid_port$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                             -0.4820    8.1124   library setup time
                                        0.4375   slack (MET)

3. Other figures
================

The table below sets the revision beside the grade of run 17.

============================================  ===================  ===================
Figure                                        Grade (run 17)       Revision (run 21)
============================================  ===================  ===================
Cells touched (added, removed, resized)       --                   21 (0, 0, 0)
Nets routed again                             --                   42
Frozen ports, clock tree, logic, outline      --                   0 changes
Pins and pin order                            base revision's      21 changes, all trigger pins
Equivalence with the grade's routed netlist   --                   proved
Port-register skew                            43 ps                43 ps
Static IR drop, VDD and VSS                   1.72%, 2.03%         1.72%, 2.03%
Power, workload at 6.666 ns                   57.9 mW              57.9 mW
Idle / full load (standard cells)             8.0%                 8.0% (2.393 of 29.966 mW)
Standard-cell area                            408,550 um2          408,550 um2
Scan                                          8 chains of 333      8 chains of 333, shift passes
DRC, LVS                                      0, clean             0, clean
Coverage, lines and branches                  99.3%, 97.6%         99.3%, 97.6%
Mutants, all and control                      30 of 30, 19 of 20   30 of 30, 19 of 20
============================================  ===================  ===================

The sign-off's ``frozen`` check counts 0 cells added, removed or resized
and 21 moved, and the goal of at most 400 cells touched is met. The
mutant survivor is 102, the data path gate mutant, as in the grade, which
``make grade-gate-rules-bad`` refuses by the gate rules.

4. Own checks
=============

Each own check of the revision passed, and each that has a bad case of
its own refused it.

=====================================  ====================================  ===========================================
Check                                  Result                                Bad case refused
=====================================  ====================================  ===========================================
Constraints on the grade's placed      three files, no warning               ``adc_vaild`` in the func file
database (``grade-eco-constraints``)
What-if pins against                   every section the same                --
``puppis_trig_eco`` (run 19)
Routed floorplan against               every section the same                ``trig_cmp[15]`` moved 4.2 um
``puppis_trig_eco``
Clock network against the grade        0 of 545 cells differ, 547 sink       a clock buffer moved 5 um
                                       nets the same
Scan shift, final netlist              8 chains of 333, 674 cycles           a chain cut at flop 170 of chain 5
Four-state reset, RTL and netlist      passes on both                        ``apb_pslverr`` driven unknown
Idle power at 6.666 ns                 8.0%, limit 15%                       the full-load window taken as idle
Standard-cell area                     408,550 um2, 9,350 under budget       fill counted as decoupling cells
Grade's clock report                   ring read +0.425 ns, floor 0.333      the grade's placed database
Timing models                          within 0.010 ns of the block          (base revision's bad cases)
=====================================  ====================================  ===========================================

5. Released configurations
==========================

A clean clone of commit 7ee9256 was built with ``make final eco arming
views arming-views grade-final grade-views`` in a build folder of its own
in 11 minutes, and ``scripts/compare_builds.py`` compared it with the
build folder of run 18, a clean checkout of release 1.2 (commit d2a4d0d).
All 132 netlist, DEF, GDS, scan chain and view files of the five released
configurations were equal. The ECO and arming stages of release 1.1 ran
again, because ``eco/setup.tcl`` and ``eco/eco.tcl`` changed, and wrote
the same layouts.

6. Not checked
==============

DRC ran without density rules, and DRC and LVS treat the kit's SRAMs as
black boxes. Of 9,259 compare points of the RTL check, 588 rest on random
cycles rather than proof. Removal is untimed in shift and capture, where
the reset ports reach the pins directly and their hold is a false path.
