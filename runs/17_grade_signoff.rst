=================================================
Run 17: the 150 MHz grade to GDS and its sign-off
=================================================

1. Run
======

``make grade-final`` at commit 804c64f took the placed grade of run 16
through the base revision's clock-tree, routing and final stages with the
grade's settings, and ``signoff run signoff/puppis_trig_150.toml --record``
judged the result. The grade's own checks then ran one by one, as ``make
grade-signoff`` runs them after the sign-off. The whole flow takes about
1.5 minutes and the sign-off 37 minutes, most of it DRC.

The clock tree builds the SRAM leads of the grade's settings (1.0 ns on
the ring SRAMs, 0.6 ns on the coefficient and offset SRAMs) as skew. No
violation was left after routing, so no repair stage ran on the routed
database and the final views come from the routed stage.

2. Flow
=======

The table below gives the flow's own figures at each stage, in func. Setup
is at the slow corner and hold at the fast one.

=======================  =========  ========  ==========  ==========
Stage                    Setup      Hold      Area (um2)  Parasitics
=======================  =========  ========  ==========  ==========
Placement (run 16)       +0.500     +0.106    990,151     placement
Tree built, repaired     +0.423     +0.101    1,000,836   placement
Global routes            +0.424     +0.028    1,000,836   global routes
Routed                   +0.425     +0.057    1,000,847   extracted
=======================  =========  ========  ==========  ==========

Global routing ended with no overflow (the first routes overflowed 3,008
tracks, cleared in two passes, as in the base revision), and detailed
routing with no violation. One antenna diode was added.

3. Sign-off
===========

``SIGNOFF PASS puppis_trig_150: 30 passed; not applicable: rebuilt,
levels, faults, record``. The table below gives its figures.

=================================  ===========  ===========  ===========
Mode                               Slow         Typical      Fast
=================================  ===========  ===========  ===========
Setup, func (ns)                   +0.449       +1.525       +2.011
Setup, shift and capture (ns)      +3.100       +4.436       +5.180
Hold, func (ns)                    +0.257       +0.121       +0.048
Hold, shift and capture (ns)       +0.190       +0.114       +0.047
=================================  ===========  ===========  ===========

The worst setup path is the ring read, ``u_ring_ram[2]`` to
``lane_word[38]``. The worst hold paths are the ADC inputs
(``adc_data[28]``), as in the base revision:

::

    1.3234 ^ u_ring.u_ring_ram[2].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x16_c2_bm_bist)
    7.9295 ^ u_ring.u_ring_ram[2].u_sram.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x16_c2_bm_bist)
    7.9297 ^ u_ring.lane_word[38]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
             0.449   slack (MET)

Other figures: clock skew 0.077 ns, port-register skew 0.043 ns, clock
latency 2.286 ns (slow, late), static IR drop 2.03% (24.4 mV), power
57.9 mW from the workload at 6.666 ns (28.2 mW of it in the SRAMs), cell
area 408,550 um2, 28,049 placed cells (24,762 synthesized), DRC 0 and LVS
clean. Coverage reaches 99.3% of lines and 97.6% of branches. The mutation
check catches 30 of 30 drawn mutants and 19 of 20 in control logic.

The survivor is mutant 102, ``start`` stuck at 1 in ``run | drain |
start`` of ``datapath_clock_enable``, the data path gate mutant that
release 1.1 had as mutant 101 (``tb/README.rst``, section 7). The
locked testbench cannot see it through the ports. ``make grade-gate-rules``
runs the twelve tests through the gate-rule wrapper on the grade's RTL at
6.666 ns, and with the mutant applied by hand to a copy of the grade's
sources all twelve runs failed on the rule (``data path clock gate on for
edge 13 in Idle, expected off``).

The sign-off's exceptions check names the two multicycle lines of the
grade's func SDC as needing the project's proof. The proof is written
with them, and the assertion ``two_cycle_read`` checks the rule in every
testbench run.

4. Clock tree and SRAM leads
============================

``make grade-clock-report`` gives each SRAM's built lead, the mean arrival
at the registers that take its outputs less the arrival at its clock pin,
on the routed and extracted database. The table below is an excerpt.

==============================  ============  ============  =================  ==================
SRAM                            Lead, slow    Lead, fast    Read slack, slow   Input slack, slow
==============================  ============  ============  =================  ==================
``u_coef_ram``                  0.626         0.262         +5.080             +2.004
``u_offs_ram``                  0.610         0.258         +5.689             +3.935
``u_ring_ram[0..7]``            0.989-1.012   0.421-0.428   +0.425 to +0.451   +1.643 to +2.537
==============================  ============  ============  =================  ==================

The ring read keeps +0.425 ns at the slow corner in the flow's extraction
and +0.449 ns in the sign-off's, above 5% of the period (0.333 ns), so the
report passes. The paths into the ring SRAMs keep more than 1.6 ns.

Every gated branch is balanced with the free one: at the slow corner the
register arrivals are 2.154 ns (data path gate, 1,833 registers, 32 ps
spread), 2.163 ns (loader gate, 228, 18 ps), 2.159 ns (ring gate, 335, 32
ps) and 2.160 ns (ungated, 128, 19 ps). ``clk_apb`` reaches its 140
registers at 0.619 ns with 19 ps of spread.

The baseline loop keeps +0.561 ns and FIR edge 2 +0.485 ns after the tree
(``grade/classes.tcl`` on the tree's database, placement parasitics), and
+0.603 and +0.647 ns once routed and extracted. Both keep more than 5% of
the period, so neither was restructured.

5. Own checks
=============

Every check of ``make grade-signoff`` after the sign-off passed, and every
bad case was refused:

====================================  =================================================  ======================================
Check                                 Result                                             Bad case refused
====================================  =================================================  ======================================
Scan shift, every chain               8 chains of 333, no mismatch                       chain 5 broken at position 170
Four-state reset, RTL and netlist     no control output unknown                          ``apb_pslverr`` driven unknown
Idle power at 6.666 ns                8.0% (2.393 of 29.966 mW), limit 15%               full-load activity as idle
Standard-cell area                    408,550 um2, budget 417,900 um2                    fill counted as decoupling cells
Routed floorplan against the base     outline, pins, order, straps, macros equal         ``trig_valid`` moved
Clock-network report                  ring read +0.425 ns, floor 0.333 ns                placed database, no built lead
Sources against release 1.1           20 units equal, loader owned                       changed ``pt_ring.v``
Two-cycle read assertion              passes in every run                                loader that loads one edge early
Model check of the views              within 1.5 ps, derates within 5%                   (base revision's bad cases)
Gate rules, twelve runs at 6.666 ns   every run passes                                   (base revision's bad case)
====================================  =================================================  ======================================

The assertion's bad case runs in the simulator of the flow. The same bad
copy was also built by hand in Verilator, which the sign-off uses, with
the sign-off's options, and its apb run stopped on the assertion.

6. Released revisions
=====================

The flow changes for the grade (a settings file read last, the SRAM lead
set by macro, and two rules for where a scan chain may end) touch scripts
that the released revisions run. A clean clone of release 1.1 (commit
795611a) and a clean clone of commit d7e5449 were built with ``make final
eco arming views arming-views`` in folders of their own, and
``scripts/compare_builds.py`` compared the netlists, DEFs, GDS files
(time stamps left out), scan chains and views of all four revisions. All
100 files were equal. At commit 804c64f the second clone rebuilt its
floorplan and global placement, whose stamps hold ``scan.tcl``, and both
databases came out equal to release 1.1's byte for byte, so every later
stage kept its stamp. The comparison's own bad case, one GDS coordinate
changed, was refused.

7. What failed on the way
=========================

* The first sign-off (commit c832fd6) failed ``crossings``: chain 0 ended
  on ``u_apb_bridge.u_core_reset_sync.second_stage``, a ``clk_apb``
  register, and ``scan_out`` is timed against ``clk_core``. Chains now end
  on a ``clk_core`` register (commit d7e5449). It also had no row in
  ``runs/signoff.csv``, which ``--record`` wrote in the last run.
* CI's floorplan check of the grade then found the trigger-event registers
  outside their region (run 16, section 2). The run in progress was
  stopped, and the group is now formed after the scan swap (commit
  cde0920).
* The four-state check found ``scan_out[0]`` unknown after reset: chain 0
  ended on ``u_core_port.ack_error``, which has no reset by design. The
  run in progress was stopped, and chains now end on a register with a
  reset (commit 804c64f).

8. Not checked
==============

As in the released revisions, 588 of 9,259 compare points of the
sign-off's RTL check rest on random cycles, DRC ran without density rules,
LVS and DRC treat the kit's SRAMs as black boxes, and the ADC inputs keep
the thinnest hold (+0.047 ns). The power and idle figures rest on the
kit's SRAM models at the typical corner. The grade's views were checked
against its own timing at the pins, not in a chip.
