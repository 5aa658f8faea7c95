==========================================
Puppis-TRIG build and test targets
==========================================

1. Targets by configuration
===========================

Every configuration of the block is built from the committed files by
make. The table below gives, for each, the target that builds its layout
to GDS, the one that writes its hand-off views (integration notes,
section 6), the one that runs its sign-off and own checks, and the
targets of ``make ci`` that cover it. ``make signoff`` runs every
sign-off target of the table in turn.

==================================================  ======================  ========================  ==========================  =====================================
Configuration                                       Layout to GDS           Hand-off views            Sign-off and own checks     In ``make ci``
==================================================  ======================  ========================  ==========================  =====================================
``puppis_trig``                                     ``make final``          ``make views``            ``make signoff``            ``signoff-function``, ``gate-rules``,
                                                                                                                                  ``ci-flow``, ``signoff-early``
``puppis_trig_eco``                                 ``make eco``            ``make views``            ``make signoff``            ``signoff-eco-lock``
``puppis_trig_arming``, ``puppis_trig_eco_arming``  ``make arming``         ``make arming-views``     ``make arming-signoff``     ``signoff-arming-function``,
                                                                                                                                  ``arming-gate-rules``,
                                                                                                                                  ``signoff-eco-arming-lock``,
                                                                                                                                  ``periods-ci``
``puppis_trig_150``                                 ``make grade-final``    ``make grade-views``      ``make grade-signoff``      ``grade-ci``
``puppis_trig_150_eco``                             ``make grade-eco``      ``make grade-eco-views``  ``make grade-eco-signoff``  ``grade-eco-ci``
``puppis_trig_compact``                             ``make compact-final``  ``make compact-views``    ``make compact-signoff``    ``compact-ci``,
                                                                                                                                  ``compact-sram-enables``,
                                                                                                                                  ``compact-sram-enables-bad``
``puppis_trig_lp``                                  ``make lp-final``       ``make lp-views``         ``make lp-signoff``         ``lp-ci``, ``lp-gates-ci``
==================================================  ======================  ========================  ==========================  =====================================

2. Test command
===============

The test command is ``make ci``, which ``.ci/run`` calls. It runs the
model's own tests; ``signoff run signoff/puppis_trig.toml --only
lock,design,bench,coverage,mutants``; the gate rules of the testbench
wrapper; the flow through global placement with the floorplan and scan
check, its bad case and the equivalence check; the early sign-off run on
the placed DEF; ``signoff run signoff/puppis_trig_eco.toml --only lock``;
and for release 1.1 ``signoff run signoff/puppis_trig_arming.toml --only
lock,design,bench,coverage,mutants`` on the patched RTL and testbench, the
gate rules of the patched testbench, ``signoff run
signoff/puppis_trig_eco_arming.toml --only lock`` and the twelve runs of
the patched testbench at a ``clk_core`` period of 6.666 ns (``make
periods-ci``). For the 150 MHz grade it runs ``signoff run
signoff/puppis_trig_150.toml --only lock,design,bench,coverage,mutants``
on the grade's sources, the gate rules of the twelve tests on the grade's
RTL at 6.666 ns and their bad case (the data path gate mutant), the source check against
release 1.1 with its bad case, the grade's flow through global placement
with the floorplan comparison against the base revision and its bad case,
the floorplan and scan check, the equivalence check, the early sign-off
run on the placed DEF, and the bad case of the two-cycle read assertion
(``make grade-ci``). For the grade's ECO revision it runs ``signoff run
signoff/puppis_trig_150_eco.toml --only lock`` and reads the revision's
three SDC files on the grade's placed database, where a warning such as a
name that matches nothing fails, with its bad case, a misspelt port
(``make grade-eco-ci``). For the compact derivative it runs ``signoff run
signoff/puppis_trig_compact.toml --only lock`` and ``--only
lock,design,bench,coverage,mutants`` on its sources, the gate rules of the
twelve tests on its RTL at 8 ns with their bad case (the data path gate
mutant), the
source check against release 1.1 with its bad case, the ring case check of
the twelve runs with its two bad cases, its flow through global placement
with its floorplan and scan check and its bad case, the equivalence check
and the early sign-off run on the placed DEF (``make compact-ci``), and
the SRAM enable rules on its twelve runs with their bad case, mutant 18
(``make compact-sram-enables``, ``make compact-sram-enables-bad``). For
the low-power version it runs the source check against release 1.1, the
check that the trial patches give the version's own units, each with its
bad case, the lock of its limits, the root gate rules on its twelve runs
with their bad case (the data path gate mutant) and the SRAM enable rules
on them (``make
lp-ci``), and the rules of its 66 new clock gates and the copy comparison
on the twelve runs of its RTL with seven bad cases (``make lp-gates-ci``).
Last it runs the core reset testbench on the RTL of the base revision,
release 1.1, the grade, the compact derivative and the low-power version
(``make core-reset-ci``, ``tb/README.rst``, section 13).

3. Sign-off
===========

``make signoff`` builds all eight configurations from a clean checkout to
GDS and to the hand-off views, runs the whole sign-off of each, and then
the scan shift simulation, the four-state check and the idle-power check
on the netlist and parasitics that sign-off extracted for each, the clock
network comparison, the ECO floorplan check, the model checks, the gate
rules and the bad case of every own check, then the same for both
revisions of release 1.1 (``make arming-signoff``), and last the grade's
(``make grade-signoff``): its sign-off, the netlist checks with the
workload at 6.666 ns, the source check, the standard-cell area, the routed
floorplan against the base revision, the clock-network report, the model
check, the gate rules and their bad cases, and then the grade's ECO
revision's (``make grade-eco-signoff``): its sign-off, the netlist checks
with the workload at 6.666 ns, the constraint check, the moved pins of the
what-if and the routed floorplan against ``puppis_trig_eco``, the clock
network against the grade, the standard-cell area, the grade's clock
report, the model check and the bad cases, and last the compact
derivative's (``make compact-signoff``): its views, its sign-off, the
netlist checks, the source check, the routed floorplan and utilization,
the clock report, the ring cases, the gate rules, the model check and the
bad cases, and then the low-power version's (``make lp-signoff``): its
views, its sign-off, the netlist checks, the source and trial checks, the
routed floorplan against release 1.1's base revision with the feed points,
utilization and chains, the clock report, the clock arrival against
release 1.1's, the class floors, the model check, all gate rules and the
SRAM enable rules, and the bad case of each. Then come the SRAM enable
rules on the RTL of every configuration (``make sram-enables-all``), and
last a report of the shift-mode setup and hold slack from ``scan_en`` to
the scan flops and the clock gates of every configuration (``make
scan-enable-timing``).

Run 37 (``runs/37_signoff.rst``) ran ``make signoff`` on a clean clone of
commit 65f00da in 123 minutes on a 15-core machine.

4. Other targets
================

``make eco`` builds the ECO revision alone, ``make arming`` both revisions
with arming, ``make grade-final`` the grade, ``make grade-eco`` the
grade's ECO revision with its repair rule (``make grade-eco-whatif`` times
the grade with the moved pins first), and ``make views``, ``make
arming-views``, ``make grade-views``, ``make grade-eco-views`` and ``make
compact-views`` the hand-off views (``doc/integration.rst``). ``make
grade-classes`` times the placed grade by path class. ``make
compact-final`` builds the compact derivative to GDS, ``make
compact-classes`` times it by class with its global-route trial and
congestion map, and ``make compact-signoff`` runs its sign-off and then
its own checks and bad cases, which ``make signoff`` runs last.

``make sim`` runs the testbench in the simulator. ``make periods`` runs
both testbenches at nineteen ``clk_core`` periods from 5 to 10 ns and
writes the table ``runs/period_table.rst``, and runs release 1.1's
testbench on the grade's RTL at 8.0 and 6.666 ns for
``runs/period_table_grade.rst``. ``make periods-sweep`` runs both
testbenches at seeds 1 and 2 at every period from 5 to 10 ns in steps of
0.05 ns and eight more and writes the summary ``runs/period_sweep.rst``
(``tb/README.rst``, section 9).

``make lp-split`` splits release 1.1's power report after ``make
signoff``, ``make lp-table`` builds the reference and the trials of the
low-power version to the clock-tree stage and tables them, ``make
lp-route`` routes the version and runs the sign-off's power and timing
checks on it, and ``make lp-recover`` tries sizing recovery on it (run
30). ``make lp-final`` and ``make lp-views`` build the version to GDS and
its hand-off views (run 31).

5. Build folder and tools
=========================

``build/`` must be a link to a folder outside the checkout, for example
``ln -s /var/cache/puppis/build build``.

The project needs the sign-off command ``signoff`` (1.6d), the four tools
of the flow listed with their versions and steps in ``tools/README.rst``,
and OpenROAD, KLayout and Verilator as installed on the machine image. The
block is one level, so there is no flat timing across a hierarchy beyond
the sign-off's own timing of the whole layout.
