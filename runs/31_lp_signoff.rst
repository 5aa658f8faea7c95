=====================================================================
Run 31: the low-power version signed off with its power goal
=====================================================================

1. Run
======

This run closes what the reading of run 30 found on ``puppis_trig_lp``,
routes the version again and signs it off with the lock's goal on
standard-cell power (at most 19.7 mW). Every figure comes from the files
of commit 3c135d7. The layout and the sign-off configuration are those of
commit f17d1e1, and later commits up to 3c135d7 add only checks, the
record rows and ``signoff/pending``. The commands were::

    make lp-final lp-views
    signoff run signoff/puppis_trig_lp.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,clocks \
        --out build/signoff/puppis_trig_lp.rec
    signoff run signoff/puppis_trig_lp.toml --release          # 17 min 41 s
    make lp-netlist-checks lp-sources-check lp-trials-check lp-final-floorplan lp-routed-check lp-clock-report \
        lp-arrival lp-floors views-check-lp lp-gate-rules lp-sram-enables lp-gates-ci $(LP_BAD_CASES)

The last line is the part of ``make lp-signoff`` after its sign-off run.
At commit 9c96693, ``make lp-signoff SIGNOFF_FLAGS=--release`` then ran the
whole target once more, sign-off run, own checks and bad cases, and ended
with exit status 0 after 20 min 40 s, with the same verdict and figures.
The release run's verdict was::

    PASS  goals        5 of 5 items passed
    PASS  frozen       4 of 4 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS puppis_trig_lp: 31 passed; not applicable: rebuilt, levels, faults

.. image:: 31_lp_signoff.png
   :width: 600

2. Worst path of run 30 and the flow's timing
=============================================

In run 30 the worst setup path ran from ``u_loader.high_word`` to
``u_core_regs.bus_rdata[6]``, +1.132 ns in the flow and +0.539 ns at
sign-off. Its stages, timed on run 30's routed database at the slow
corner, were the following.

====================  =====================  ===============  ==================
Stage                 Flow (cap, delay)      Sign-off         Note
====================  =====================  ===============  ==================
``rebuffer1485``      192 fF, 0.475 ns       215 fF, 0.491    ``inv_2``
``_42361_``           96 fF, 1.034 ns        110 fF, 1.166    ``a22oi_1``
``_42362_``           58 fF, 1.038 ns        65 fF, 1.173     ``o21ai_1``
data path             6.125 ns               6.663 ns
launch clock          1.643 ns               1.771 ns
====================  =====================  ===============  ==================

The ``a22oi_1`` of the register-file read multiplexer sat beside the
loader's word registers at (769, 860) um and drove 0.6 mm of wire to its
``o21ai_1`` at (1065, 565) um, at a slew of 1.28 ns (1.47 ns at
sign-off). Three things let it stand. Sign-off's extraction scales every
capacitance by 1.12 at the slow corner (``*C_UNIT 1.12 PF``) and by 0.88
at the fast one, and takes the technology LEF's 20 ohms a cut, while the
flow timed every corner with the rules' nominal capacitance and with the
2 ohms a cut that the platform's wire settings leave in the database. The
library's slew limit of 2.5 ns gave design repair nothing to do. Timing
repair acts only on negative slack, and the flow saw +1.13 ns. With the
factors alone applied to run 30's extraction, the flow read +0.634 ns on
the path, and the rest of the difference was the cut resistance.

The version's settings (``lp/settings.tcl``) now give the corner factors
1.12, 1.00 and 0.88, which scale the estimates of every scene once the
tree is built and make the routed extraction take the LEF's layers and
each corner's factor in the SPEF's unit. Design repair after placement
keeps 60% of the slew limit in hand (``-slew_margin 60``, 1.0 ns). The
multiplexer's output now drives a slew buffer (``load_slew4835``) that
design repair put on the read wire, and the path into
``bus_rdata[6]`` from the bridge's request arrives at 4.815 ns at the
slow corner against 6.593 ns in run 30. The released configurations keep
empty settings and the same commands.

The table below gives each class's worst setup slack at the slow corner
in func, from ``grade/classes.tcl`` on the flow's extraction and on the
sign-off's own SPEF files (``make lp-floors``), in run 30 and in this
run.

========================  ======  ========  =========  ======  ========  =========
Class                     Run 30  sign-off  flow - so  Run 31  sign-off  flow - so
                          flow                         flow
========================  ======  ========  =========  ======  ========  =========
crossings                 +1.529  +0.956    +0.573     +2.315  +2.326    -0.011
reset release             +6.629  +6.560    +0.069     +6.759  +6.759    +0.000
ADC port                  +2.478  +2.308    +0.170     +2.847  +2.864    -0.017
capture port in           +1.722  +1.650    +0.072     +1.475  +1.502    -0.027
APB port in               +9.969  +9.935    +0.034     +9.949  +9.951    -0.002
test ports                +2.797  +2.652    +0.145     +2.442  +2.392    +0.050
trigger-event port        +3.568  +3.535    +0.033     +3.518  +3.519    -0.001
capture port out          +2.971  +2.912    +0.059     +3.223  +3.221    +0.002
APB port out              +9.854  +9.804    +0.050     +9.312  +9.306    +0.006
coefficient SRAM read     +1.054  +1.079    -0.025     +1.105  +1.106    -0.001
offset SRAM read          +1.169  +1.194    -0.025     +1.227  +1.228    -0.001
ring read                 +1.317  +1.348    -0.031     +1.302  +1.295    +0.007
into the SRAMs            +3.070  +2.839    +0.231     +2.055  +2.083    -0.028
FIR edge 1                +1.043  +0.852    +0.191     +1.354  +1.406    -0.052
FIR edge 2                +0.929  +0.890    +0.039     +0.948  +1.024    -0.076
FIR edge 3                +1.772  +1.628    +0.144     +2.750  +2.826    -0.076
lane sum                  +2.056  +1.914    +0.142     +1.772  +1.840    -0.068
baseline loop             +1.061  +1.060    +0.001     +1.105  +1.187    -0.082
baseline broadcast        +3.525  +3.372    +0.153     +3.610  +3.649    -0.039
comparators               +1.633  +1.339    +0.294     +1.772  +1.823    -0.051
qualifier                 +3.971  +3.769    +0.202     +4.415  +4.455    -0.040
control and settings      +1.132  +0.540    +0.592     +2.303  +2.370    -0.067
========================  ======  ========  =========  ======  ========  =========

In run 30, twelve classes differed by more than 0.1 ns, the flow always
the more hopeful. Now none does, and the flow is the more pessimistic
wherever the two differ by more than 0.05 ns. The nets' capacitances of
the two extractions agree within a few percent (``clknet_1_0_0_clk_core``
58.8 against 58.3 fF, ``clknet_leaf_8_clk_core`` 15.2 against 14.5 fF),
and the remaining 0.05 to 0.08 ns on the long FIR and baseline paths comes
from the router's extraction and OpenROAD's, which sign-off runs, pricing
the same wires slightly differently.

3. The mode register in a two-state bench
=========================================

The first whole run of the version failed the bench check in test
``apb`` alone::

    fail run/test=apb: BENCH FAIL, after: 1293.7 ns ERROR after reset: TRIGGER_MODE: read 00000000 from 0014, expected 00000001

The sign-off's bench is two-state. Its reset synchronizer starts at 0, so
the falling edge of ``rst_core_n`` leaves the core reset low without an
edge, and a register behind a closed gate keeps the 0 that it starts with.
The mode register resets to 01 and sat behind ``u_mode_gate``, so the
register read 00. The four-state simulator of the project's own runs
sees an edge from X to 0, and every gate rule and the locked testbench
passed there. Every other register behind an added gate resets to 0.

A first fix held the mode gate open while the core was in reset. The
bench then passed, but the next placement of the version gave a tree
0.41 ns later (section 4), so the change was undone. The mode is now kept
with bit 0 inverted (``mode_stored``, reset 00), and ``TRIGGER_MODE``
gives the stored value with bit 0 inverted, 01 after reset as before. All
16 runs of the sign-off's bench pass, and the gate rules and SRAM enable
rules pass their twelve runs.

4. Clock tree and insertion delay
=================================

The tree builder sizes the chain that carries ``clk_core`` 1.4 mm from the
west edge to the root gates by load alone. On one placement it built that
chain of inverters of drive 4 and 8 with one more level, and the mean
register arrival of ``clk_core`` came out at 2.083 ns at the slow corner,
0.41 ns over release 1.1's. The builder's own options (``-root_buf``,
``-distance_between_buffers``, ``-load_ratio``, ``-max_slew``) moved the
latest sink between 1.87 and 2.53 ns on that placement. The clock-tree
stage therefore takes ``trunk_cells`` from the settings, and the version
builds the chain of drive 8 at the port, whose own driver sees the first
inverter, and of drive 16 after it, as release 1.1's tree has it.
``clk_apb`` keeps the two drive-2 buffers of run 30 on its trunk.

The sign-off's mean register clock arrival in func, checked by ``make
lp-arrival``, is the following (ns).

==========  =======  ===========  =======  ======
Clock       Corner   Release 1.1  Version  Change
==========  =======  ===========  =======  ======
clk_core    slow     1.671        1.714    +44 ps
clk_core    typical  1.091        1.124    +33 ps
clk_core    fast     0.757        0.789    +32 ps
clk_apb     slow     0.872        0.915    +42 ps
clk_apb     typical  0.550        0.577    +27 ps
clk_apb     fast     0.371        0.392    +21 ps
==========  =======  ===========  =======  ======

Every arrival lies within 50 ps of release 1.1's, with 6 ps in hand at
the slow corner. The port registers lie within 0.060 ns of their mean
(0.5 ns allowed) and the clock skew is 0.132 ns. The tree has 594 cells,
and hold repair placed 93 hold buffers (release 1.1: 488 and 74).

5. Sign-off figures
===================

The table below gives the version's main figures from the release run
beside release 1.1's base revision.

=================================  ==================  ==================
Figure                             Release 1.1         Version
=================================  ==================  ==================
Standard-cell power, full load     24.638 mW           19.164 mW (-22.2%)
Total power, full load             48.146 mW           42.672 mW (-11.4%)
Clock group                        5.494 mW            4.472 mW
Sequential group                   13.878 mW           9.390 mW
Combinational group                5.266 mW            5.302 mW
SRAMs                              23.508 mW           23.508 mW
Setup, func, slow, typical, fast   +0.867 ns at slow   +1.025, +2.519, +3.099 ns
Setup, shift and capture           +2.712 ns at slow   +2.483, +4.595, +5.814 ns
Hold, func, slow, typical, fast    +0.048 ns at fast   +0.262, +0.125, +0.045 ns
Hold, shift and capture            --                  +0.259, +0.122, +0.042 ns
Static IR drop, VDD and VSS        1.49%               1.53% and 1.27%
Synthesized cells, registers       24,300              24,341, 2,663
Placed cells, utilization          27,376, 52.2%       27,919, 52.41%
=================================  ==================  ==================

The goal on standard-cell power holds with 0.54 mW in hand. Against run
30 the clock group fell by 0.03 mW and the combinational group rose by
0.04 mW with the slew buffers. The ``[frozen]`` table found no change
of ports, pins, pin order or outline against release 1.1's routed base
revision. Built afresh from RTL, the version adds 4,613 cells, removes
4,071, resizes 18,233, moves 23,298 and reroutes 30,813 nets against that
database. The coverage is 99.3% of lines and 97.7% of branches, and the
mutant draws catch 29 of 30 and 19 of 20. Survivor 101, the data path
gate held open, is refused by ``make lp-gate-rules-bad``. Survivor 11,
``start`` inverted at the enable of one copy gate, is refused by ``make
lp-gates-mutant-11-bad``. The testbench alone passes both.

Every class keeps its floor on the sign-off's parasitics (``make
lp-floors``), the trigger-event class at +3.519 ns against 1.5 ns and the
ADC class at +2.864 ns against 1.0 ns. Idle power is 7.8% of full load
(1.500 of 19.316 mW in ``make lp-netlist-checks``, release 1.1 8.2%).

6. Own checks
=============

Every own check passed and every bad case was refused. The table below
gives the results.

========================  ==================================================  ==========================================
Check                     Result                                              Bad case refused
========================  ==================================================  ==========================================
``lp-final-floorplan``    outline, rows, tracks, macros, pins, blockages,     ``trig_valid`` moved: pins DIFFERENT
                          supply nets and regions the same; 247 feed points
                          the same as the base revision's
``lp-routed-check``       8 of 8, utilization 52.41%, chains of 332 and 333   fill counted as cells
``lp-netlist-checks``     scan shift of all eight chains, four-state reset    broken chain 5, unknown ``apb_pslverr``,
                          on RTL and netlist, idle ratio 7.8%                 busy idle window
``lp-scan-gate-bad``      --                                                  copy gate test enable tied low: chain 7
                                                                              loses the pattern
``lp-clock-report``       66 added branches, ring read +1.302 ns              grade's period: ring read -0.032 ns
``lp-arrival``            all within 44 ps                                    release 1.1 60 ps earlier: +81 to +104 ps
``lp-floors``             every class at or above its floor                   FIR edge 2 at 3 ns
``views-check-lp``        model check passes, derate 4.92 to 5.01%            scaled and lost arcs
``lp-gates-ci``           twelve runs of both wrappers, seven bad cases       section 12 of ``tb/README.rst``
``lp-gate-rules``,        twelve runs each                                    the data path gate held open
``lp-sram-enables``
``lp-sources-check``,     16 units equal release 1.1's, 5 own                 ``pt_loader.v`` changed, a patch left out
``lp-trials-check``
========================  ==================================================  ==========================================

The shifted copy gate of ``lp-scan-gate-bad`` is
``u_datapath.u_settings.g_pair[0].g_group[0].u_copy_gate``. With its test
enable tied low, its eight registers are not clocked in shift, and chain
7, which holds them, shows 164 mismatches and 9 unknown bits over 343
compared edges, while the other seven chains shift clean.

7. Released configurations
==========================

The flow now reads the corner factors, the repair options and the port
chain's cells from the settings, all empty by default. A clean clone of
commit d1d7761, whose flow and checks equal those of this run, rebuilt
every released configuration's layout, chains and views with an empty
``HOME`` (``make final eco views arming arming-views grade-final
grade-views grade-eco grade-eco-views grade-eco-whatif compact-final
compact-views``, 8 minutes), and ``scripts/compare_builds.py`` compared
them with the build of release 1.4 (run 29)::

    python3 scripts/compare_builds.py --reference REL14 --candidate CMP puppis_trig puppis_trig_eco \
        puppis_trig_arming puppis_trig_eco_arming puppis_trig_150 puppis_trig_150_eco
    155 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference REL14 --candidate CMP puppis_trig_compact
    31 files compared, 0 differ or are missing

The seven released configurations therefore still rebuild to the same 186
files as at release 1.4.

8. Not checked or open
======================

* The flow's own class reports are multi-corner sessions, and their hold
  at the fast corner reads lower than the sign-off's (+0.022 ns on the
  ADC inputs against +0.045 ns), because the port budgets there count
  from a tree arrival that mixes corners. Only the sign-off's hold is
  reported.
* The arrivals keep 6 ps to the 50 ps bound at the slow corner. A later
  placement can move the tree again, and the trunk settings would then
  need another look.
* The gate rules run on the RTL only, at 8 ns and seed 1. The scan shift
  covers the added gates in shift, and capture mode is not simulated.
* 588 of 9,256 compare points of the RTL check rest on random cycles,
  DRC ran without density rules and, in the release run, without the
  kit's extra rules, the SRAMs are black boxes in LVS and DRC, and every
  power figure leaves glitch power out (``signoff/pending``).
* Release 1.5 itself, the clean-checkout run of all eight configurations
  and the tag, is not part of this run.
