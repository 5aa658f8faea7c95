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

5. Not checked
==============

* Aims shown by the crossing alone, such as the sample edge of a ``STATUS``
  read, rest on the measured crossing and not on a port. The crossing is
  checked only by the reads and STOPs that show their edge.
* The crossing assumes a launch at a rising edge of ``clk_apb`` and fixed
  edge counts after it, and the measurement leaves 0 to 2 idle APB cycles
  between reads, so a dependence on back-to-back accesses would not be seen.
* Periods other than the eight, seeds other than 1, and the gate rules at
  periods other than 8 ns in a make target were not run. The sign-off runs the
  bench at 8 ns only.
* The further points of ``tb/README.rst``, section 10, stand.
