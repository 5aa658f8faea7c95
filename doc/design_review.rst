==========================================
Puppis-TRIG design review
==========================================


1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading both. Each finding below was worked through on the plan with a
concrete case. The table gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it.

2. Findings on the plan
=======================

The first review gave eight findings.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
R1    serious    A registered ``cap_rsp_ready`` cannot tell a    ``cap_rsp_ready`` drives the load enable of a       testbench run ``capture``: whole ring read
                 taken word from a refused one, so a word is     two-entry skid buffer directly; its registers       with ready held high and with ready toggling
                 sent twice or lost at full rate.                count as port registers for skew.                   at random
R2    serious    The datapath clock gate froze blocks in         Stage valid bits qualify the trigger, ring write    testbench run ``restart``: stop with a
                 flight; a later start replayed them into the    and baseline update; the gate stays on for a        crossing in flight, restart with new
                 ring and onto the trigger bus.                  drain with stage 0's valid forced low; delay line,  levels, capture request in the start cycle
                                                                 hysteresis and qualifier cleared at start; start
                                                                 waits for the read path.
R3    serious    With ``A`` at 0 and a DC offset above the       Block recursion specified as an approximation;      testbench runs ``seed`` and ``datapath``:
                 upper level the hold never ends; a change of    ``k`` clamped to 3 to 10; ``A`` seeded at each      cases ``dc_above``, ``k6``, ``k10``,
                 ``k`` leaves a stale scale; ``k`` of 2 or less  start; hold limited to ``HOLD_LIMIT`` blocks.       ``k6_again``, ``k_clamp0``, ``k_clamp2``,
                 inverts the shift.                                                                                  ``k_clamp15``; reference model
R4    serious    A core reset during a window write left         APB-side core-in-reset flag ends waiting and new    testbench runs ``core_reset`` and
                 ``apb_pready`` low and repeated the write       accesses with ``apb_pslverr``; the core acts only   ``apb_reset``; the core reset
                 after release; an APB reset stopped the         after it has seen that flag set and cleared; every  testbench (``make core-reset``)
                 acquisition.                                    control value is a core register.
R5    serious    Test pins on the north edge inside the span     Test pins east of ``u_offs_ram`` and its halo,      floorplan check in CI, seen to fail on a
                 of the coefficient SRAM cannot be routed.       trigger pins east of them; no pin within a          floorplan with a pin inside a macro's span
                                                                 macro's span on its edge.
R6    minor      With six taps lane 0 needs lane 3 of the        The delay line keeps lanes ``9-TAPS`` to 7.         reference model at the synthesized
                 previous block, which a delay line of lanes                                                         ``TAPS``
                 4 to 7 lacks.
R7    minor      Spare cells serve no function.                  No spare cells; the ECO adds or resizes cells       cells-touched count of the ECO revision
                                                                 and counts them.
R8    minor      IR drop adds between the block and the chip.    The integration notes (section 4) split the 3%:     sign-off ``ir`` at the block's share
                                                                 1.0% for the block from the TopMetal2 crossings     of 1.0%, with sources at the
                                                                 and 2.0% for the chip's grid to them. Every rail    TopMetal2 crossings
                                                                 is fed from each TopMetal1 strap of its net.
====  =========  ==============================================  ==================================================  ==========================================

3. Second cases
===============

The second reading gave six cases against the plan.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
S1    serious    The first blocks after a start were restored    Blocks that do not subtract the seeded baseline     case ``seed_steady``, testbench run
                 with a stale baseline and could trigger         reach neither comparators, hold, ring nor trigger   ``seed``
                 falsely.                                        bus (the live rule).
S2    serious    The seed came from a block whose FIR history    The seed is taken from the second accepted block,   case ``seed_history``, testbench run
                 was cleared, so the baseline was too low.       the first with full history.                        ``seed``
S3    serious    ``apb_pready`` held high during an APB reset    ``apb_pready`` is 0 in reset and when idle; after   testbench run ``apb_reset``
                 completed and lost transfers.                   release an access already in its access phase is
                                                                 served.
S4    serious    Ring clock, reads and starts ignored the        Drain counts as acquiring: ring clock on,           testbench run ``drain``
                 drain, so rows were lost and reads met writes.  ``cap_req_ready`` low, loads and starts wait.
S5    serious    The core-in-reset flag entered the bridge       The flag passes two further ``clk_apb`` stages      testbench run ``core_reset``; crossing
                 state asynchronously when set.                  before the bridge uses it.                          check in sign-off
S6    serious    Paths between the core and APB domains were     Mode ``capture`` (``test_mode`` 1, ``scan_en`` 0)   capture-mode timing in the flow and the
                 never hold-checked in scan capture.             is timed for setup and hold at both corners.        sign-off configuration
====  =========  ==============================================  ==================================================  ==========================================

4. ECO revision
===============

The hazards of the ECO revision were listed before it was built, each
with a failing case. The table gives them. Run 6 is the what-if timing of the base
database, run 7 the revision's sign-off groups and run 8 the whole
sign-off of both revisions.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
E1    serious    Trigger pins spread along the east edge would   The 21 pins lie from 806.4 to 890.4 um, between     ``make eco-check-floorplan`` passes on the
                 sit under the chip's TopMetal2 straps, which    the straps at 800 and 900 um, in the north half     ECO layout and refuses a pin moved to
                 cross the edge every 100 um, and in the south   beside the trigger-event registers.                 800 um (run 7); sign-off ``frozen``
                 half, which the chip keeps for its own                                                              changes only the 21 pins (run 7)
                 routes.
E2    serious    Legalizing the moved port buffers on the        Every cell but the 21 buffers is locked while       ``make clock-network``: 492 clock-network
                 routed database shifts their neighbours,        they are legalized, and only the fill cells under   cells in both revisions, none differ, and
                 clock buffers among them, so the frozen tree    their new places are removed.                       494 clock nets keep their sinks (run 7);
                 changes.                                                                                            sign-off ``frozen`` item ``clock_tree``
E3    serious    Rerouting, or a repair step run with it,        No repair command runs. Only the wires of the 42    sign-off ``frozen`` item ``logic`` and
                 reconnects scan links, so a chain loses its     nets on the moved buffers are removed and routed    ``equiv`` against the base's routed
                 order.                                          again.                                              netlist (run 7); scan shift through all
                                                                                                                     eight chains on the ECO netlist (run 8)
E4    serious    Buffers added for the 4.0 ns ADC budget cost    The what-if timing gave +1.798 ns of setup at the   fast-corner hold of the ECO revision
                 hold at the ADC input registers, which had      ADC inputs with the new budget (run 6), so no ADC   +0.047 ns, as in the base (run 7)
                 only +0.047 ns in run 5.                        path is edited.
E5    minor      A count of added and resized cells alone        Cells are compared with the base database by name,  ``cells_touched.rpt`` of ``make eco`` and
                 reports 0 for this ECO, which moves 21.         master, place and orientation, and added,           the sign-off figures ``cells_added``,
                                                                 removed, resized and moved cells are all counted.   ``cells_removed``, ``cells_resized``,
                                                                 Fill cells are listed apart.                        ``cells_moved`` (21 moved, run 7)
====  =========  ==============================================  ==================================================  ==========================================

5. Release 1.1
==============

The late change of release 1.1 was reviewed against the requirements,
the plan and the released specification and interface before it was
built, and the plan was fixed for each finding. The table gives the
findings with the test or run that covers each. Run 10 is the cell plan,
run 11 the build and the sign-off groups, and run 12 the whole sign-off of
both revisions with arming.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
A1    serious    ``PRE_COUNT`` at 0x020 lies outside the APB     ``PRE_COUNT`` is bits 24:16 of the register at      testbench run ``arming_access``: writes
                 bridge's register page, so its write ends in    0x00C. The page decode and the bridge stay as       read back in Idle with no start or load;
                 an error; widening only the core's page would   they are.                                           run ``arming``, case ``arm_count100``:
                 alias 0x020 onto CONTROL.                                                                           ``TRIGGER_POSITION`` at row 100 (run 11)
A2    serious    New registers add clock sinks and scan links,   Each revision with arming has its own frozen        sign-off ``frozen`` and ``equiv`` on both
                 and the function changes, so the ECO            scope against the database that it starts from,     (runs 11, 12); ``make
                 revision's frozen scope fails.                  with the 12 new registers excepted by name, and     arming-clock-network`` lists exactly the
                                                                 equivalence to the patched RTL resynthesized.       12 new sinks (run 11); scan shift through
                                                                                                                     all eight chains at 331 to 337 (run 11)
A3    minor      After a 1.0 acquisition that triggers,          The patched testbench expects ``ARMED`` wherever    the nine runs of release 1.0 on the
                 ``STATUS`` reads 0x98 in release 1.1.           it compares ``STATUS`` whole.                       patched RTL with ``PRE_COUNT`` 0 (run 11)
A4    minor      ``POST_COUNT`` below 3 acts as 3, so the        The specification (section 8.6) gives the bound     model tests ``test_history_bound`` and
                 history bound must use max(``POST_COUNT``, 3).  with max(``POST_COUNT``, 3).                        ``test_history_below_bound``; run
                                                                                                                     ``arming_wrap``, twelve cases with
                                                                                                                     ``POST_COUNT`` 0, 2, 3 and ``PRE_COUNT``
                                                                                                                     508 to 511 (run 11)
A5    minor      Gating only the event leaves slope and lane     The arming bit joins a live term of its own for     run ``arming``: crossings in blocks that
                 loaded in a block that is not armed, and        the event, its lane and its slope. ``trig_cmp``     are not armed, all 21 ``trig_*`` bits
                 gating the live term stops ``trig_cmp``.        keeps ``compare_live``.                             compared in every cycle (run 11)
====  =========  ==============================================  ==================================================  ==========================================

6. 150 MHz grade
================

The plan of the 150 MHz grade (release 1.2) was reviewed against the
requirements, the released specification, RTL, testbench and run records
before any of it was built, and the plan was fixed for each finding
(B1 to B7). The plan was revised once on the placement what-if of run 15,
and the revised plan was reviewed again (C1 and C2). The table gives every
finding and what covers it. Run 14 is the testbench at any core period,
run 15 the what-if of release 1.1 at 6.666 ns, run 16 the grade's
placement gate and run 17 the grade built to GDS and signed off.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
B1    serious    At 6.666 ns the arming runs of the 1.1          Every run of both testbenches measures the          run 14: every run of both testbenches on
                 testbench find one APB-to-core phase where      relation of the two clocks that it needs while      its released RTL, every aim hit, at 109
                 they expect two, and fail on a correct design.  it runs, with no check removed or loosened.         periods from 5 to 10 ns and seeds 1 and
                                                                                                                     2; the twelve runs on the grade's RTL at
                                                                                                                     8.0 and 6.666 ns (``make periods``) and
                                                                                                                     in sign-off ``bench`` at 6.666 ns (run 17)
B2    serious    Units taken from ``rtl/`` would give the grade  The grade's source is the patched 1.1 copy with     ``make grade-sources-check`` in CI: 20
                 release 1.0's control and registers, without    its own files laid over it, and a CI check shows    units equal to the 1.1 copy, the loader
                 arming.                                         every other unit equal to the 1.1 copy.             the grade's own; its bad case (a changed
                                                                                                                     ``pt_ring.v``) is refused; the arming
                                                                                                                     runs pass on the grade (run 17)
B3    serious    With ideal clocks the ring read cannot meet     The planned SRAM clock lead is an ideal latency     run 16: leads as ideal latency from
                 6.666 ns at placement.                          on the SRAM clock pins from placement on.           placement, ring read +0.500 ns placed;
                                                                                                                     ``make grade-clock-report``: built leads
                                                                                                                     at both corners (run 17)
B4    serious    The grade has no area budget, and the die-area  The grade's standard cells may take at most 53%     ``make grade-area`` on the routed grade
                 goal cannot see growth.                         of the core with the SRAMs, about 417,900 um2.      (run 17), with its bad case
B5    minor      Rounding was planned at edge 3.                 The rounding constant stays in the edge-2 sum.      runs 16 and 17: no FIR change, edge 2
                                                                                                                     keeps +0.588 ns placed
B6    minor      A loader that loads one edge early passes       The multicycle's RTL assertion fails the run, and   ``make grade-assertion-bad``: the
                 every zero-delay run.                           the proof is written with the constraint.           testbench's apb run fails on the
                                                                                                                     assertion with a loader that loads one
                                                                                                                     edge early; the reason stands with the
                                                                                                                     multicycle in the grade's func SDC
B7    minor      Power figures would come from 125 MHz           The grade's workload, power, idle ratio and IR      sign-off ``power`` and ``ir`` at 6.666 ns
                 activity.                                       figures use 6.666 ns.                               and ``make grade-netlist-checks`` with the
                                                                                                                     workload at 6.666 ns (run 17)
C1    serious    A tree built to a 0.6 ns floor on the ring      The ring lead is about 1.0 ns, set per SRAM in      ``make grade-clock-report`` (run 17): the
                 SRAMs passes a lead check and leaves the ring   the grade's settings, and the ring read is judged   ring read's own slack at the slow corner
                 read at about 0 ns after the derate of the      by its own slack after the tree.                    against 5% of the period, each SRAM's
                 unshared branches.                                                                                  built lead at both corners; its bad case
                                                                                                                     (the placed database) is refused
C2    minor      One more loader step delays the window          The specification states the exception: a load      specification section 9.3; the locked
                 acknowledge and a START held behind a load,     and a coefficient or offset window access may       testbench's twelve runs at 6.666 ns on
                 which the plan said could not change.           take one more core cycle.                           the grade's RTL (run 17)
====  =========  ==============================================  ==================================================  ==========================================

7. 150 MHz grade in the ECO pinout
==================================

The plan of ``puppis_trig_150_eco`` (release 1.3), the requirements' ECO
made on the grade's routed database, was reviewed against the
requirements, the plan's ECO and grade sections, runs 6, 7, 16 and 17 and
the two sign-off configurations, with the port budgets recomputed at
6.666 ns. The plan was fixed for each finding (D1 to D5). The table gives
every finding and what covers it. Run 19 is the what-if on the grade's
routed database, run 20 the revision built and held to the repair rule,
and run 21 its sign-off.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
D1    serious    The 125 MHz ECO revision's files source the     Each mode has its own file that sources the         runs 19 to 21: each mode's clocks, bounds,
                 8 ns files, so a what-if or build that reads    grade's file of that mode and raises only the       multicycle lines and the two budgets as
                 them times the grade at 8 ns, without its       two budgets. The what-if, the ECO stage and the     the tool holds them (``write_sdc``);
                 crossing bounds and two-cycle exceptions.       sign-off configuration read these files.            ``make grade-eco-constraints`` and its bad
                                                                                                                     case in CI
D2    serious    A trigger register moved toward its pin         No register is moved. Fixes are the port            run 20: 21 port buffers moved, nothing
                 reroutes its clock leaf, scan and test-mode     buffer's size, the register's drive and one         else; sign-off ``frozen`` and the clock
                 reset nets and can break the shift and          repeater, and every fix is timed again with         network comparison with the grade (run
                 capture recovery check.                         recovery and removal in every mode.                 21); recovery in shift and capture
                                                                                                                     +3.243 ns (run 20)
D3    minor      The plan's margins came from the wrong run,     Both estimates are given, the 0.1 ns rule holds     run 19: ADC +0.583 ns and trigger
                 and the ADC side, with +0.048 ns of hold, may   for both classes, an ADC fix starts at the input    +0.696 ns beside the estimates; run 20:
                 be the thinner.                                 buffer and keeps every hold buffer, and the         ADC class +0.583 ns and ADC hold
                                                                 fast-corner ADC hold is reported.                   +0.057 ns after the build
D4    minor      A repeater on the port net gains nothing once   The one repeater goes on the longest net from a     run 20: the rule is met, so no repeater
                 the buffer stands beside its pin.               trigger register to its port buffer.                is added; the long wire is the register's
                                                                                                                     (43 fF on the worst path)
D5    minor      The what-if judges the trigger paths with the   The rule is applied again to the built database,    run 20: ``grade/eco/port_rule.tcl`` on
                 buffers still at the north edge, which the      by class in every mode at both corners.             the built database, trigger +1.181 ns,
                 build changes.                                                                                      ADC +0.583 ns, the stage fails when the
                                                                                                                     rule fires
====  =========  ==============================================  ==================================================  ==========================================

8. Compact derivative (release 1.4)
====================================

The plan of ``puppis_trig_compact`` (release 1.4), which keeps the capture
ring as one 80-bit row in a 512x64 and a 512x16 SRAM on a smaller die, was
reviewed against the requirements, the plan, the specification, the ring
unit, the stage scripts and checks, the run records and the kit's SRAM
views. The area, the outline, the pin spans, the ring read timing and the
hold at the SRAM inputs were recomputed. The plan was fixed for each
finding (F1 to F4). Finding F5 came later from the mutation check of the
derivative's RTL (run 23) and is covered by an own check, with no change to
the design. The table gives every finding and what covers it.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
F1    serious    Each planned spare group held a scan flop with  No spare cells, because every cell must serve the   the derivative's scan shift through every
                 its clock tied, kept out of the chains. The     function. A later fix adds or resizes cells on      chain on its final netlist, and its
                 placement stage stops on 25 unclocked register  the routed database, as the ECOs of releases 1.0    floorplan check (run 26)
                 pins, and a spare stitched into a chain fails   and 1.1 did.
                 the shift, so full scan in 8 chains breaks.
F2    serious    The clock-tree stage and the clock-network      Every stage script and check that counts or names   the rebuild comparison of the six released
                 report stop on a count of ten SRAM clock pins   the SRAMs reads the count and arrangement from the  configurations with release 1.3 (run 26)
                 (4 found), and the floorplan check requires     configuration's settings, with defaults that leave  and the derivative's floorplan check with
                 ``u_ring_ram[0..7]`` in two rows of four, so    the released configurations unchanged. The          its bad case (runs 25 and 26)
                 the first full pass ends at the clock tree.     derivative's floorplan check has its own bad case.
F3    minor      The requirements' section 1 names eight         The specification states that the derivative        specification section 11.4
                 512x16 ring SRAMs, one per lane, ten SRAMs in   departs from that memory list, which stays that of
                 all, and section 3.2 sends lane ``i`` to        the block and its revisions, and gives the
                 ``u_ring_ram[i]``, while the plan claimed only  derivative's ring row layout.
                 the targets of the requirements' section 3.
F4    minor      The power settings that every configuration     The derivative has its own power settings, with     the derivative's IR drop in its sign-off
                 includes come from the base revision's routed   feed points derived from its own grid at the same   (run 26)
                 grid and place feed points at x up to           pitch.
                 1,686.88 um and y up to 1,100 um, outside the
                 derivative's smaller die.
F5    minor      Mutant 18 of the sign-off, ``write`` stuck at   No design change. An own check outside the locked   ``make compact-sram-enables``: the twelve
                 0 in ``.A_REN (~write)`` of                     testbench judges the enables of every SRAM at each  runs at 8 ns pass; ``make
                 ``pt_sram_512x64.v``, leaves the read enable    edge. No SRAM may have ``A_WEN`` and ``A_REN``      compact-sram-enables-bad`` refuses the
                 of the lower ring SRAM asserted while a row is  asserted together, and a ring SRAM may be enabled   mutant in the workload run, which the
                 written. No port shows it, so it survives the   only by a ring write or by a request taken at the   testbench alone passes; the same rules
                 locked testbench.                               edge before.                                        hold on releases 1.0 to 1.3 (run 27)
====  =========  ==============================================  ==================================================  ==========================================

9. Low-power version (release 1.5)
==================================

The plan of ``puppis_trig_lp`` (release 1.5), the base revision with
release 1.1's function at lower full-load power as a drop-in for the base
revision's slot, was reviewed against the requirements, the plan, the
RTL, the stage scripts, the integration notes, the run records and the
locked limits. The idle ratio, the 0.4 ns floor, the 1% and 5%
thresholds, the tree counts, the sink count and the lock file were found
sound. The plan was fixed for each finding (G1 to G6). The table gives
every finding and what covers it.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
G1    serious    Gates aimed at the loader and the tap and       The copies are gated, open only at the start edge,  the locked ``datapath`` run (k6, k10 and
                 level registers save nothing, because the       the one edge at which a copy can differ from its    k6_again on set 37) passes, ``make
                 loader gate is off at full load. The 462 lane-  source. The register file on the ungated clock is   lp-settings-copies`` finds each copy equal
                 pair copies load every cycle with no enable,    gated too, since the split shows it worth it.       to its source after each start, and ``make
                 and gated by the load's enable they would                                                           lp-gates-late-bad`` refuses an enable one
                 never clock: a k=10 set loaded after a k=6 run                                                      edge late at case k10, which the locked
                 would run with k=6.                                                                                 testbench alone passes (tb/README.rst,
                                                                                                                     section 12). The split counts 462 copies
                                                                                                                     (run 30).
G2    serious    The tree candidate read the fanout limit of 8   The candidate keeps the limit and works on the      the split's tree by level and the tree
                 as a choice. 2,670 sinks need 383 drivers, so   upper levels, the buffer sizes and the skew bound,  trial, which saved 0.2% and was dropped
                 only about 100 tree cells can go, and a larger  and its saving is bounded from the split first.     (run 30); the sign-off's fanout check of
                 cluster fails sign-off.                                                                             the routed version
G3    serious    Savings mixed the sign-off's total with an own  Every figure comes from one basis: standard-cell    the analysis and trial tables (run 30)
                 split, and trials at the clock-tree stage       power (total less macro) of the sign-off's power
                 would count the estimate's error as saving.     check. Trials are compared with a reference built
                                                                 from release 1.1's RTL through the same scratch
                                                                 flow to the same stage, and sizing recovery is
                                                                 judged routed.
G4    serious    A new tree moves the insertion delay on which   The mean clock arrival at the registers of each     ``make lp-arrival`` on the sign-off's
                 the chip's tree relies, so the version is no    clock stays within 50 ps of release 1.1's at three  arrivals at three corners (runs 36 and
                 drop-in.                                        corners. The root gates are placed among their      37)
                                                                 sinks, and trunk delays give back what that saves.
G5    minor      The clock-tree stage stops on any gate whose    The stage and the clock-network report read the     the rebuild of the seven released
                 clock is not ``clk_core`` and on a count of     added gates from the configuration's settings,      configurations to release 1.4's 186 files
                 root gates other than three.                    with a default of none.                             (run 30)
G6    minor      A floor of 0.4 ns for every class lets          The trigger-event and ADC classes keep 1.5 ns and   the routed version's classes against their
                 recovery take the trigger-event class down to   1.0 ns, and recovery keeps the cells of their       floors (run 30)
                 0.4 ns, so the ECO revision's pin move could    paths at their size.
                 no longer be repeated.
====  =========  ==============================================  ==================================================  ==========================================

The routed version of run 30 and its sign-off gave five more findings (G7
to G11), which the version's sign-off of run 31 closed. The table below
gives each with what covers it.

====  =========  ==============================================  ==================================================  ==========================================
No.   Severity   Failing case                                    Fix                                                 Covered by
====  =========  ==============================================  ==================================================  ==========================================
G7    serious    The flow timed the slow corner with the rules'  The version's stages scale each corner's            ``make lp-floors``, which gives every
                 nominal capacitance and 2 ohms a cut, where     capacitance as sign-off does (1.12, 1.00, 0.88)     class's worst slack on sign-off's
                 sign-off takes 1.12 times it and 20 ohms. The   after the tree is built, and their extraction       parasitics beside the flow's, all within
                 worst path (an ``a22oi_1`` driving 0.6 mm of    takes the technology LEF's layers. Design repair    0.11 ns, against the floors (run 31)
                 register-file read wire) had +1.13 ns in the    keeps 60% of the slew limit in hand (1.0 ns).
                 flow and +0.54 ns at sign-off.
G8    minor      The register-file gate rules counted openings   The rules place each access's end by a model of     ``make lp-gates-regs-late-bad``, a hold
                 per access, so a gate one edge late passed.     the handshake and judge the edge of every opening.  gate one edge late, which the bench alone
                                                                                                                     passes (tb/README.rst, section 12)
G9    minor      The gate rules ran with ``scan_en`` at 0, so    The scan shift runs through all eight chains on     ``make lp-netlist-checks`` and ``make
                 no added gate was seen to pass the shift        the version's final netlist from the sign-off.      lp-scan-gate-bad``, a copy gate with its
                 clock.                                                                                              test enable tied low (run 31)
G10   serious    The mode register, which resets to 01, sat      The mode is kept with bit 0 inverted, so that       the sign-off's bench, 16 runs (run 31)
                 behind a gate closed in reset. The sign-off's   every register behind an added gate resets to 0.
                 two-state bench shows no reset edge, and test
                 ``apb`` read 0 from ``TRIGGER_MODE``.
G11   minor      The floorplan check's chain trace stopped at    The trace passes delay cells as it passes           ``make lp-routed-check`` on the version,
                 the delay cell that hold repair made of the     buffers.                                            whose chains all pass (run 31)
                 ``scan_in[1]`` port buffer.
====  =========  ==============================================  ==================================================  ==========================================
