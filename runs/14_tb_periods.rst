=====================================================
Run 14: testbench at clk_core periods from 5 to 10 ns
=====================================================

1. Cause
========

The 150 MHz grade runs ``clk_core`` at 6.666 ns beside ``clk_apb`` at 20 ns.
Three core periods then last 2 ps less than one APB period, so the edges of
``clk_apb`` move slowly through those of ``clk_core``. At 8 ns they keep two
fixed phases, and at 5 and 10 ns one. The release 1.1 runs measured a read's
sample edge for each of two phases and failed at every period but 8 ns. The
testbench at commit 935e412, built by the sign-off's bench group, gave these
first errors (seed 1):

::

    10.0 ns   read calibration found 1 phases, expected 2
    5.0 ns    RING_POINTER read set up at edge 895 samples -7 edges later, before 9
    6.666 ns  case arm_count100: no read can be aimed at the ARMED edge
    6.667 ns  case arm_count100: aimed read sampled at edge -1, line 0 at edge 1849, planned 1959 and 1849
    7.3 ns    case arm_max: aimed read sampled at edge -1, line 0 at edge 3096, planned 3617 and 3096
    7.3 ns    no START can be placed early in the drain after edge 3759      (arming_access)
    7.4 ns    case arm_hold: the stop did not fall just after the first armed block

The nine release 1.0 runs passed at all eight periods of section 3, but some
of their accesses missed the edges they were written for. The STOP of
``restart`` left the first refused block at line 162 at 8 ns, 164 at 6.666,
6.667 and 7.3 ns and 166 at 5.0 and 5.48 ns, so at 5.0 and 5.48 ns the
crossing at line 157 was no longer in flight and the start edge of the
restart was not visible. Both showed only as notes. The START and the LOAD of
``drain`` that were meant to wait for a drain were written once the freeze had
been seen. With the crossing measured as below, the START acted 8 edges after
the freeze at 8 ns, the last edge of the drain, 7 at 10 ns, and after the
drain at 6.666 ns (9), 7.3 ns (9) and 5.0 ns (11), where it was a plain start
from Idle.

2. Fix
======

The testbench now measures the APB crossing in the run (``tb/README.rst``,
section 9). It keeps the rising edges of ``clk_apb`` and core edge counts that
agree with every ``RING_POINTER`` read and every STOP that shows its edge, and
computes the sample or act edge of each access from the edge times of both
clocks at its own setup edge. An access is placed only where every remaining
candidate gives the same edge and no core edge lies within 50 ps of the rising
edge of ``clk_apb``. Where an edge must sit at a given line of a case, the case
stream is started so that it does.

Every placed access or reset prints ``AIM <label> edge <n> hit`` or
``missed``, a missed one fails the run, and every run closes with
``AIMS <hit> of <planned> hit``. The release 1.0 testbench plans 10 aims in
``restart``, ``core_reset``, ``apb_reset`` and ``drain``, and the release 1.1
testbench 35. The changes that a reader of the old runs should know:

* ``restart`` now stops so that line 162 is the first refused block at every
  period, as it was at 8 ns.
* ``drain`` places START and LOAD to act 2 edges after the freeze.
* ``arming_access`` writes 0x00C with ``PRE_COUNT`` 511 at the first edge the
  bus allows at least two edges before the ``ARMED`` edge, rather than at line
  90, because at 5 ns the three writes before the drain did not fit otherwise.
  The write in Drain acts 2 to 4 edges after the freeze, the bound that the old
  bench set through the read sample edge.
* ``restart``, ``core_reset`` and ``drain`` start with a measurement
  acquisition, which adds about 770 core cycles to each. The release 1.1 runs
  had one already.

The workload run is unchanged: at 8 ns it prints the same figures and ends
after the same 9,562 core cycles as before, so the power figures of the
released sign-offs do not move.

3. Runs
=======

``make -j 4 periods`` at commit 3e6515e ran all 21 runs of both testbenches at
eight periods in 19 seconds and wrote ``runs/period_table.rst``, which ends:

::

    168 of 168 runs passed with every aim hit.

Every run passed and hit every aim, the 10 of release 1.0 and the 35 of
release 1.1 at each period. 7.4 and 5.48 ns were added to the six periods of
the issue, because at 7.4 ns a rising edge of ``clk_apb`` meets a rising core
edge every 37 APB cycles and at 5.48 ns a setup edge meets one every 137. The
old ``arming`` and ``arming_access`` runs failed there too. The same 168 runs also passed in
Verilator builds of both testbenches. Candidates that remained after the
measurement, as rising edge and core edges, for example at 10.0 ns:

::

    crossing from 10 reads and 1 writes, clk_core 10000 ps, clk_apb 20000 ps, rising edge + edges: read 0+4 read 1+2 read 2+0 write 0+5 write 1+3 write 2+1

``make periods-ci``, now part of ``make ci``, ran the twelve release 1.1 runs
at 6.666 ns from empty logs in 6 seconds. The rest of ``make ci`` was not run
for this record.

``make periods-bad`` copies the logs of ``make periods-ci``, marks the first
aim of the arming run as missed and leaves out the drain log. The table was
refused as it should be:

::

    FAULT release_1.1 drain at 6.666 ns: no log
    FAULT release_1.1 arming at 6.666 ns: aim arm_count100.armed at edge 1492 missed
    FAULT release_1.1 arming at 6.666 ns: AIMS 8 of 8, but 7 of 8 AIM lines hit
    10 passed, 2 failed

``make gate-rules`` and ``make arming-gate-rules`` passed all 21 runs at 8 ns.
The runs ``restart``, ``core_reset``, ``drain``, ``arming``, ``arming_wrap`` and
``arming_access`` were also run through ``tb_gate_rules`` at the other seven
periods, outside any make target, and all 42 passed.

4. Sign-off groups
==================

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` passed for
all four configurations before the change (commit 935e412) and after it, at
commit fb8f6b7 for the two revisions of release 1.0 and at commit 3e6515e for
the two with arming. The table below gives the figures that moved and those
that could have. The seconds are those of the bench and mutants groups, which
include the bench's build, and they vary by a few seconds from run to run on
this machine. The arming configurations at commit fb8f6b7 gave 33.6 and
32.4 s for the bench group.

=========================  ==================  ==================  ==================  ==================
Figure                     Base                ECO                 Base with arming    ECO with arming
=========================  ==================  ==================  ==================  ==================
Bench, s                   27.3 to 29.1        26.3 to 29.0        29.9 to 28.7        24.7 to 31.2
RTL simulation, s          0.602 to 0.877      0.718 to 0.894      1.384 to 1.715      1.198 to 1.684
Lines covered              572 of 577, same    572 of 577, same    591 of 595, same    591 of 595, same
Branches covered           244 to 245 of 252   244 to 245 of 252   251 to 252 of 258   251 to 252 of 258
Mutants caught, all        30 of 30, same      30 of 30, same      30 of 30, same      30 of 30, same
Mutants caught, control    19 of 20, same      19 of 20, same      19 of 20, same      19 of 20, same
Mutants, s                 123.1 to 119.3      126.3 to 128.8      128.5 to 140.3      117.0 to 130.1
Workload figures           same                same                same                same
=========================  ==================  ==================  ==================  ==================

The branch now covered is the ``else`` arm at ``pt_core_regs.v:217``
(``if (idle)``) in the coverage report, which the LOAD now placed in the drain
is the likely cause of. That was not confirmed from the RTL. The survivor is
still mutant 101, the data path gate, which the gate rules catch. A Verilator
build of the release 1.0 bench alone took 37 seconds against 33 before. A first version of the change, which expanded
the crossing into every test, had taken the bench group to 41 to 58 seconds.

5. Any period from 5 to 10 ns
=============================

5.1 Cause
---------

A probe of the testbench at commit 27336bb in Verilator builds, at 23
periods from 5.0 to 10.0 ns and seeds 1 and 2, ended 56 of 966 runs in
``BENCH FAIL``. That probe was not repeated for this record, but failures of
``core_reset`` at 6.5 ns and ``drain`` at 6.6 ns were reproduced in the
simulator. The sweep of section 5.3, run on that testbench in the simulator
at seed 1 outside any make target, failed 91 of 2,289 runs at 31 periods,
and the same 31 periods at seed 2 failed the same runs. Every failure was an
aim at edge -1, for which the bench found no falling edge of ``clk_apb`` at
which its crossing gave one edge. The lines below are from those runs:

::

    5.1 ns    crossing from 10 reads and 1 writes, ... read 1+2 write 1+0 write 1+1 ... write 1+15
    6.6 ns    aim drain.start at edge -1 missed: set up at fall 905, its edge -1, freeze at edge 2799
    6.5 ns    aim core_reset.window_write_early at edge -1 missed: core reset at 8573700 ps, write set up at 8553700 ps
    5.333 ns  aim arming_access.drain_write at edge -1 missed: set up at fall 658, its edge 2476

There were three causes. The table below gives the periods of the sweep at
which each one failed a run.

==============================================  ===========================================================
Cause                                           Periods
==============================================  ===========================================================
STOP of the measurement within the guard, so    5.1, 6.3, 6.6, 6.85, 7.5, 8.7 ns (``restart.stop``,
that one rising edge kept all 16 write counts   ``arming.stop_after``, ``arming_access.run_write``,
and no write could be placed after it           ``drain.start``)
Access set up at the next falling edge and      ``core_reset`` at 5.1, 5.45, 6.05, 6.3, 6.5, 6.6, 6.85, 7.5,
judged afterwards, at a falling edge whose      8.05, 8.2, 8.6, 8.7, 9.1, 9.25, 9.35, 9.4, 9.55, 9.7, 9.75,
rising edge lay within the guard or at which    9.9 ns, ``drain.start_held`` at 6.2, 6.7, 8.7, 8.9, 9.3 ns
the candidates disagreed
Span of three edges after the freeze that no    ``arming_access.drain_write`` at 5.2, 5.333, 5.35, 5.45,
usable falling edge reached, with the stream    5.5, 5.6, 6.2, 6.4, 6.55, 9.1, 9.25, 9.3, 9.4 ns
started at once
==============================================  ===========================================================

At the periods of the first row, the second and third causes could not be
told apart from the first. Below 6.67 ns, writes set up at successive
falling edges act three or four core edges apart, so a span of three can lie
between them. Above it, the falling edges that reached the span had a rising
edge within the guard or disagreeing candidates. The search of 400 falling
edges was not a cause. A plan with a bounded span gains nothing from falling
edges past it, and the plans without one failed because the crossing gave no
write edge at all.

5.2 Fix
-------

The crossing measurement now adds up to six ``RING_POINTER`` reads after its
ten, each set up at the first falling edge at which two remaining candidates
give different edges outside the guard, and sets up its STOP at the first
falling edge at which no remaining candidate lies within the guard. The
writes cut by a core reset and the START of ``drain.start_held`` are set up
at the first falling edge at which the crossing gives their edge and the
reset or the release still comes on the right side of it. ``arming_access``
starts its stream so that the write in Drain can act 2 edges after the
freeze. The measurement acquisition is longer by six reads, 150 lines at
8 ns, and the workload run is unchanged.

No comparison was removed or widened. Every aim keeps the span that
``tb/README.rst``, section 9.2 gives it, and an aim still fails the run when
it misses. ``scripts/period_table.py`` now also fails a run that plans
another number of aims than its test.

The table below gives the runs that failed at the 31 periods of section 5.1
at seeds 1 and 2 (1,302 runs) after each commit of the fix.

========  ================================================================  ============
Commit    Change                                                            Runs failed
========  ================================================================  ============
27336bb   before                                                            182
1754240   reads that split the candidates, STOP clear of the guard          34
2e7350a   cut writes and the held START set up where their edge is known    10
ac991da   Drain write of ``arming_access`` placed through its stream        0
========  ================================================================  ============

5.3 Runs
--------

``make -j 6 periods-sweep`` at commit dfc004d ran both testbenches at seeds
1 and 2 at every period from 5 to 10 ns in steps of 0.05 ns and at 6.666,
6.6667, 6.667, 5.48, 5.333, 5.714, 7.777 and 9.999 ns, 4,578 runs in about
6 minutes, and wrote ``runs/period_sweep.rst``, which ends:

::

    4578 of 4578 runs passed with every aim hit.

Every run hit all of its aims, 20 of release 1.0 and 70 of release 1.1 at
each period over both seeds. The crossing and every aimed edge came out the
same at both seeds. ``make -j 6 periods`` then wrote ``runs/period_table.rst``
from the same logs, 399 of 399 runs at the nineteen periods at seed 1, and
``make periods-ci`` passed its twelve runs.

The measurement added one read in 396 of the 1,962 runs that measure the
crossing and two in 36. More than one candidate remained at 13 periods
(``tb/README.rst``, section 9.1). Of the 248,718 ``STATUS`` reads of the
``arming`` and ``arming_wrap`` runs, 5,760 were judged against their span,
1,512 of them at 7.5 ns, where one of the three phases of the rising edges of
``clk_apb`` lies 50 ps before a core edge.

The same 4,578 runs passed in Verilator builds of both testbenches, made
with the command of ``tb/README.rst``, section 6. That command had stopped
on two width warnings that commit aa01087 added to the bench, which commit
dfc004d removes. All 2,289 runs of both testbenches at seed 1 passed the
gate rules through ``tb_gate_rules`` at the 109 periods, outside any make
target, and ``make gate-rules`` and ``make arming-gate-rules`` passed their
21 runs at 8 ns. ``make periods-bad`` refused the missed aim, the dropped aim
and the missing log in both the table and the summary, which printed:

::

    FAULT release_1.1 drain at 6.666 ns, seed 1: no log
    FAULT release_1.1 arming at 6.666 ns, seed 1: aim arm_count100.armed at edge 1624 missed
    FAULT release_1.1 arming at 6.666 ns, seed 1: AIMS 8 of 8, but 7 of 8 AIM lines hit
    FAULT release_1.1 arming_wrap at 6.666 ns, seed 1: 11 aims planned, 12 expected
    9 passed, 3 failed

5.4 Sign-off groups
-------------------

``signoff run CONFIG -j 6 --only lock,design,bench,coverage,mutants`` passed
for all four configurations at commit dfc004d, one after the other. The
table below compares them with the runs of section 4 at commits fb8f6b7 and
3e6515e. The coverage reports list the same lines and branches as not
covered, and the mutation check caught the same mutants, with mutant 101
still the survivor.

=========================  ==================  ==================  ==================  ==================
Figure                     Base                ECO                 Base with arming    ECO with arming
=========================  ==================  ==================  ==================  ==================
Bench, s                   29.1 to 32.7        29.0 to 30.7        28.7 to 34.9        31.2 to 35.7
RTL simulation, s          0.877 to 1.057      0.894 to 1.006      1.715 to 2.083      1.684 to 2.106
Lines covered              572 of 577, same    572 of 577, same    591 of 595, same    591 of 595, same
Branches covered           245 of 252, same    245 of 252, same    252 of 258, same    252 of 258, same
Mutants caught, all        30 of 30, same      30 of 30, same      30 of 30, same      30 of 30, same
Mutants caught, control    19 of 20, same      19 of 20, same      19 of 20, same      19 of 20, same
Mutants, s                 119.3 to 134.7      128.8 to 126.7      140.3 to 136.8      130.1 to 144.2
Workload figures           same                same                same                same
=========================  ==================  ==================  ==================  ==================

The RTL simulation time rose by 12 to 25 %, from the longer measurement
acquisition and the added reads. The bench and mutants seconds include the
build of the bench and vary by a few seconds from run to run. A run of the
same groups at commit db9e744, before the width fix, gave 26.1 to 33.7 s for
the bench group and 1.046 to 2.103 s of RTL simulation, with the same
coverage and mutants.

6. Not checked
==============

* Aims shown by the crossing alone, such as the sample edge of a ``STATUS``
  read, rest on the measured crossing and not on a port. The crossing is
  checked only by the reads and STOPs that show their edge.
* The crossing assumes a launch at a rising edge of ``clk_apb`` and fixed
  edge counts after it, and the measurement leaves 0 to 2 idle APB cycles
  between reads, so a dependence on back-to-back accesses would not be seen.
* Periods between the points of the sweep, and seeds other than 1 and 2,
  were not run in the simulator. A separate probe in Verilator at commit
  dfc004d ran both testbenches at 30 random periods from 5 to 10 ns and at
  5.0, 5.1, 6.6, 6.666, 7.5 and 10.0 ns, seeds 1 to 3, and all 2,268 runs
  passed with every aim hit. That probe's script is not in the repository. The sign-off runs the bench at 8 ns only, and the gate rules
  run in a make target at 8 ns only.
* The sweep is not part of ``make ci`` or ``make signoff``, which run the
  release 1.1 runs at 6.666 ns and the bad case of the table.
* The whole sign-off was not run for this record. ``make ci`` passed on a
  fresh clone at commit 8e09886, with an empty ``HOME``, in 5 min 20 s. The
  netlist idle-power check with the changed testbench gave the recorded
  figures on the released netlists: 7.9% (1.956 of 24.749 mW) for the base
  revision and 8.2% for the base revision with arming.
* The further points of ``tb/README.rst``, section 10, stand.
