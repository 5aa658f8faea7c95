===============================================================
Run 27: SRAM enable rules on the derivative and the releases
===============================================================

1. Run
======

The sign-off's mutation check of run 26 left mutant 18 alive on the
derivative (run 23, section 3). The mutation report of a later sign-off
run of the derivative gives it under the same number, here with the path
shortened::

    18,all,survived,,"pt_sram_512x64.v:19: u_ring.u_ring_ram_lower.write stuck at 0 in '~write', in the logic of u_ring.u_ring_ram_lower.read_data"

The read enable of the lower ring SRAM then stays asserted while a row is
written. The locked testbench cannot see it at the ports, so an own check
was added outside it. ``tb/tb_sram_enables.sv`` instantiates
``tb_puppis_trig`` unchanged and judges ``A_MEN``, ``A_WEN`` and ``A_REN``
of every SRAM macro at each rising edge of ``clk_core`` against two rules
(``tb/README.rst``, section 11). Rule a allows no SRAM to be enabled with
``A_WEN`` and ``A_REN`` both asserted. Rule b allows a ring SRAM to be
enabled only by a ring write or at the edge after a request that reads it
was taken at the capture port. ``tb/sram_enables.mk`` holds the targets.

The figures below come from commit 7b13009. The design and the testbench
lock (``rtl/``, ``compact/rtl/``, ``eco/``, ``grade/``,
``tb/tb_puppis_trig.sv``) are as at 31fc64a. The commands were run one at
a time::

    make -j1 compact-sram-enables
    make -j1 compact-sram-enables-bad
    make -j1 sram-enables
    make -j1 arming-sram-enables
    make -j1 grade-sram-enables
    make -j1 sram-enables-all

2. Derivative
=============

All twelve runs of release 1.1's patched testbench on the derivative's RTL
at 8 ns ended on ``BENCH PASS`` and ``SRAM ENABLES PASS``. The table below
gives the counts of their summary lines. No run had an overlap, a stray
ring enable or an unknown enable.

=============  ======  ======  ========  ====  ====  ======  ======
Run            Cycles  Ring    Requests  Coef  Offs  Lower   Upper
                       writes  taken
=============  ======  ======  ========  ====  ====  ======  ======
workload       9562    4369    2144      15    9     6513    6513
datapath       46318   6188    23556     105   63    29744   29744
restart        3262    485     983       15    9     1468    1468
capture        8522    538     4352      5     3     4890    4890
apb            5341    84      336       66    33    420     420
core_reset     6457    483     944       27    17    1427    1427
apb_reset      2990    285     1140      10    6     1425    1425
drain          4314    1116    543       20    12    1659    1659
seed           5992    839     3356      15    9     4195    4195
arming         13377   1818    5888      50    30    7706    7706
arming_wrap    38636   6405    24576     65    39    30981   30981
arming_access  5928    683     608       30    18    1291    1291
=============  ======  ======  ========  ====  ====  ======  ======

In every run both ring SRAMs are enabled exactly as often as the ring
writes and the taken requests add up to, so every request read the ring
at the edge after its handshake and no other edge. The twelve runs
together make 23,293 ring writes and 68,426 requests, the counts of
writes and reads in run 23's ring case report. The workload line reads::

    sram enables: test workload, 9562 cycles, 4369 ring writes, 2144 requests taken, enables u_coef_ram 15 u_offs_ram 9 u_ring_ram_lower 6513 u_ring_ram_upper 6513, 0 read/write overlaps, 0 stray ring enables, 0 unknown

3. Bad case
===========

``make compact-sram-enables-bad`` copies the derivative's sources and makes
the change of mutant 18 in the copy of ``pt_sram_512x64.v``. The diff shows
that line alone::

    19c19
    <         .A_REN       (~write),
    ---
    >         .A_REN       (~1'b0),

The sign-off mutates the instance in ``u_ring_ram_lower`` alone. The copy
changes the wrapper, which ``u_coef_ram`` shares, so the coefficient SRAM
overlaps at each COEF window write too. The wrapper refused the workload
run on rule a, and the testbench alone passed the same run::

    3556.0 ns ERROR sram enables: u_ring_ram_lower enabled with A_WEN and A_REN both asserted at edge 445
    3564.0 ns ERROR sram enables: u_ring_ram_lower enabled with A_WEN and A_REN both asserted at edge 446
    3572.0 ns ERROR sram enables: u_ring_ram_lower enabled with A_WEN and A_REN both asserted at edge 447
    sram enables: test workload, 9562 cycles, 4369 ring writes, 2144 requests taken, enables u_coef_ram 15 u_offs_ram 9 u_ring_ram_lower 6513 u_ring_ram_upper 6513, 4375 read/write overlaps, 0 stray ring enables, 0 unknown
    the SRAM enable rules refused read and write enables both asserted, as they should
    BENCH PASS
    the testbench alone passed read and write enables both asserted, so the mutant survives there

The 4,375 overlaps are the 4,369 ring writes and six COEF window writes.
Outside make, the same copy was run through the wrapper and through the
testbench alone in all twelve runs. The wrapper refused every run on rule
a, and the testbench alone passed every one.

=============  ========  =============  ===============
Run            Overlaps  Wrapper        Testbench alone
=============  ========  =============  ===============
workload       4375      refused        BENCH PASS
datapath       6230      refused        BENCH PASS
restart        491       refused        BENCH PASS
capture        540       refused        BENCH PASS
apb            109       refused        BENCH PASS
core_reset     493       refused        BENCH PASS
apb_reset      289       refused        BENCH PASS
drain          1124      refused        BENCH PASS
seed           845       refused        BENCH PASS
arming         1838      refused        BENCH PASS
arming_wrap    6431      refused        BENCH PASS
arming_access  695       refused        BENCH PASS
=============  ========  =============  ===============

4. Released configurations
==========================

The same wrapper with ``+define+RING_LANE_SRAMS`` watches the ten SRAMs of
releases 1.0 to 1.3 and judges rule b per lane pair, because a request
reads only the two ring SRAMs of its pair there. Both rules hold in every
run, so each configuration has its target. The table below gives the
totals over the runs of each.

==============================  ====  ========  ======  ========  ====  ====  =======  ========  =====
Configuration                   Runs  Period    Ring    Requests  Coef  Offs  Ring     Overlaps  Stray
                                                writes  taken                 enables
==============================  ====  ========  ======  ========  ====  ====  =======  ========  =====
release 1.0 (``RTL_FILES``)     9     8 ns      14387   37354     278   161   189804   0         0
release 1.1 (``ARMING_RTL``)    12    8 ns      23293   68426     423   248   323196   0         0
grade (``GRADE_RTL``)           12    6.666 ns  23571   68425     423   248   325418   0         0
==============================  ====  ========  ======  ========  ====  ====  =======  ========  =====

The ring enables of each run equal eight times its ring writes and twice
its requests, and the two SRAMs of a pair have equal counts, so each
request read its own pair alone. The grade's two-cycle loader gives the
same coefficient and offset enables as release 1.1 in every run, because
it enables them at the access edge alone. The grade's figures hold for
release 1.3 too, whose RTL is the grade's.

5. Checks of the check
======================

During development the wrapper was run on the bad inputs below, outside
make, and failed on each. Two of them also pass the locked testbench, so
like mutant 18 only the new rules see them.

==========================================  =============  =============================================
Bad input                                   Run            Result
==========================================  =============  =============================================
``u_ring_ram_upper`` misspelt in the        workload       build error, the path reaches no such scope
wrapper
wrapper without the define on release       workload       build error on ``u_ring_ram_upper``
1.1's RTL
handshake taken as reading at its own       capture        2,496 stray ring enables
edge
``ram_enable`` of the derivative's ring     workload       6,098 stray ring enables, testbench passes
tied to 1
every lane pair read by each request,       capture        26,112 stray ring enables, testbench passes
release 1.0's ring
mutant 18 in release 1.0's wrapper          workload       6 overlaps, all in ``u_coef_ram``
sampling on ``scan_en``, which never        workload       no edge seen, all four SRAMs never enabled
rises
unknown test name                           nonsense       testbench did not end on BENCH PASS
==========================================  =============  =============================================

The handshake taken at its own edge gives stray enables in the capture
run, whose random flow control leaves gaps between requests, which
confirms the cycle of section 1.

6. Times
========

The table below gives the wall time of each target with ``-j1``, from
empty log folders, on the shared machine. Each simulator run took 0.15 to
0.83 s.

================================  ====  =========
Target                            Runs  Wall time
================================  ====  =========
``compact-sram-enables``          12    3.5 s
``compact-sram-enables-bad``      2     1.1 s
``sram-enables``                  9     2.5 s
``arming-sram-enables``           12    4.1 s
``grade-sram-enables``            12    4.1 s
``sram-enables-all``              47    15.0 s
================================  ====  =========

``SRAM_ENABLE_CI`` holds the derivative's two targets, about 5 s of CI
time. ``sram-enables-all`` runs every target for the sign-off.

7. Not checked
==============

* Every run used seed 1 at the period of its configuration. Other seeds
  and periods were not run.
* No netlist was judged. The rules were read on the RTL with the kit's
  behavioural SRAM model, which treats the overlap as a write-through and
  changes only ``A_DOUT``. What the macro itself does with both enables
  asserted, in power or timing, was not checked.
* The bad case mutates the wrapper file, so it also mutates
  ``u_coef_ram``. The sign-off's instance-only mutant was not rebuilt.
* The mutant was not applied to releases 1.0 to 1.3 in make, only once by
  hand on release 1.0 (section 5).
* ``SRAM_ENABLE_CI`` and ``sram-enables-all`` are not yet listed in
  ``make ci`` or ``make signoff``.
