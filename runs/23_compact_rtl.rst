===============================================================
Run 23: the derivative's ring unit on the locked testbench
===============================================================

1. Run
======

Commit 2c8a850 added the derivative's ring unit, ``compact/rtl/pt_ring.v``,
started from ``rtl/pt_ring.v``. It writes the 80-bit row of each block to
``u_ring_ram_lower`` (a 512x64, row bits 63:0) and ``u_ring_ram_upper`` (a
512x16, row bits 79:64) at the edge of the released ring write, reads
both into the 80-bit ``lane_word`` on every accepted request, and selects
the lane pair and sign-extends it after that register. ``make compact-src``
lays it over release 1.1's patched copy. ``make compact-sources-check``
finds the 20 other units equal to that copy byte for byte, and refuses
its bad case, one character of ``pt_loader.v`` changed.

The runs below were made at commit b97e8d0, with no change to the ring
unit since 2c8a850. Nothing under ``tb/``, ``tests/`` or ``eco/`` changed.

2. Locked testbench
===================

The sign-off's ``bench`` group (run 26) ran the twelve runs of release
1.1's patched testbench on the derivative's RTL at 8 ns, arming runs
included, and all twelve ended on BENCH PASS (16 of 16 items). ``make
compact-gate-rules`` ran the same twelve runs through the gate-rule
wrapper, and every one passed.

``make compact-ring-cases`` dumps the twelve runs and reads, at every
``clk_ring`` edge, which rows and lane pairs are read and which bits of
both SRAMs' data in and data out are seen at 0 and at 1, rising and
falling. The lines below are from its report.

::

    run               writes   reads  accept  pair 3 rows  acq  wrap  rows read at the wrap                   din   dout
    workload            4369    2144    2144  0-511          3     2  508,509,510,511,0,1,2,3 (511 and 0)   64+16  64+16
    datapath            6188   23556   23556  0-511         21     4  508,509,510,511,0,1,2,3 (511 and 0)   64+16  64+16
    restart              485     983     983  0-157          2     0  -                                     64+16  64+16
    capture              538    4352    4352  0-511          1     1  508,509,510,511,0,1,2,3 (511 and 0)   64+16  64+16
    apb                   84     336     336  0-83           1     0  -                                     57+16  57+16
    core_reset           483     944     944  0-107          3     0  -                                     64+16  64+16
    apb_reset            285    1140    1140  0-200          2     0  -                                     64+16  64+16
    drain               1116     543     543  0-83           3     1  0                                     64+16  64+16
    seed                 839    3356    3356  0-295          3     0  -                                      40+8   40+8
    arming              1818    5888    5888  0-511          9     1  508,509,510,511,0,1,2,3 (511 and 0)   64+16  64+16
    arming_wrap         6405   24576   24576  0-511         12     9  508,509,510,511,0,1,2,3 (511 and 0)   64+16  64+16
    arming_access        683     608     608  0-140          3     0  -                                     64+16  64+16
    union              23293   68426   68426  0-511         63    18  511 and 0 in 5 runs                   64+16  64+16
    RING CASES PASS

Every run reads lane pair 3, whose lane 6 is split across the two SRAMs,
and the union reads it at all 512 rows. Five runs (workload, datapath,
capture, arming and arming_wrap) read rows 508 to 511 and 0 to 3 of an
acquisition that wrapped, so rows on both sides of the wrap are read in
one frozen ring. Every bit of both SRAMs' words, 64 and 16 bits of data in
and data out, is seen at 0 and at 1, rising and falling, in the union, and
the capture run alone covers them all. The locked runs lack none of the
cases, so no directed run of the derivative's own was added.

The check is seen to fail on two bad inputs (``make
compact-ring-cases-bad``): the seven runs that read no wrapped ring fail
on the wrap case alone, and the capture run's dump with bit 0 of the
upper SRAM's data in held at 0 fails on that bit alone.

3. Coverage and mutants
=======================

The sign-off of run 26 measured, on the derivative's RTL with the locked
testbench, 99.3% of lines and 97.7% of branches, and caught 29 of 30
drawn mutants (96.7%) and 19 of 20 in control logic (95%), above the bars.
Two mutants survive. The testbench is locked, so both are recorded here
and neither the design nor the draw was changed.

===========  =================================================  ==============================================
Mutant       Change                                             Reason the testbench misses it
===========  =================================================  ==============================================
18 (all)     ``write`` stuck at 0 in ``~write`` of              The read enable of the lower ring SRAM stays
             ``pt_sram_512x64.v``, lower ring SRAM              high during writes. A write never reads a
                                                                word that reaches ``lane_word``'s users, so no
                                                                port can show it.
101          ``start`` stuck at 1 in ``run | drain | start``    The data path gate is always on. Only the gate
(control)    of ``datapath_clock_enable``                       rules see the gate, as for release 1.1
                                                                (mutant 101) and the grade (mutant 102).
===========  =================================================  ==============================================

Mutant 18 is new to the derivative, since the ring now reads the 512x64
wrapper, whose read enable is ``~write`` as in every wrapper. ``make
compact-gate-rules-bad`` applies mutant 101 to a copy of the derivative's
sources: the gate rules refuse it in the workload run (``data path clock
gate on for edge 13 in Idle, expected off``), and the testbench alone
passes it, so it survives only the locked testbench.

4. Not checked
==============

The ring case check reads the RTL with the kit's behavioural SRAM model
and counts which cases are exercised. Whether each word is right is the
testbench's own comparison, and which response words it compares was not
audited. No netlist was dumped for it.
