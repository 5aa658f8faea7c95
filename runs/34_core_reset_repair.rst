=====================================================================
Run 34: core reset, SRAM inputs, scan enable and IR-drop share
=====================================================================

1. Run
======

A clean clone of commit ce7a849, with ``build/`` linked to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``.
It rebuilt all eight configurations from the repaired RTL, constraints
and power grid, ran the whole sign-off of each and wrote the figures of
every sign-off into ``runs/signoff.csv``, which is committed with this
record. The four faults and their repairs are below, with the runs that
showed each fault before the repair.

It ran for 131 minutes (130 min 47 s) on a 15-core machine, the first six
of them beside a CI run. The verdicts::

    SIGNOFF PASS puppis_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puppis_trig_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS puppis_trig_arming: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS puppis_trig_eco_arming: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS puppis_trig_150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS puppis_trig_150_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS puppis_trig_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL puppis_trig_lp (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The run ended with exit status 2. Three things failed, and the table below
gives what followed from each.

=================================  ==============================================  =============================================
Failed                             Seen                                            Followed
=================================  ==============================================  =============================================
``puppis_trig_lp`` mutants         25 of 30 caught (bar 26); survivors 4 and 28    the core reset testbench counts as an extra
                                   (settings copies never reset), 7 (core reset    bench (commit a6d1619); a run of bench,
                                   released ahead of its clocked copy), 11         coverage and mutants then caught 26 of 30
                                   (offset enable never reset), 13 (a copy gate    and 19 of 20
                                   one edge late)
SRAM enable rules                  enables unknown at edges 1 and 2 of the         the first two edges of the power-up reset
                                   power-up reset, in every configuration          are not judged (commit 215468c)
``make lp-arrival``                ``clk_core`` 107 to 171 ps and ``clk_apb`` 29   open, ``open:lp:arrival``
                                   to 88 ps later than the rebuilt release 1.1
                                   base revision's, bound 50 ps
=================================  ==============================================  =============================================

Every other own check passed and every bad case was refused.
``make ir-shares`` and ``make scan-enable-timing`` were added after this
run and were run on its reports by hand, as below.

The arming ECO clears fill within 16 um and two rows of each new cell,
where it cleared 8 um and one row, because on the new base layout six of
its registers, planned on shared spots, found no room (DPL-0036 in a
trial before commit 7a6db9e).

The table below gives the main figures of each configuration against
release 1.5 (run 32). Setup is in func at the slow corner and hold the
worst of every mode at the fast corner, both the sign-off's. Standard-cell
power and the idle ratio come from the idle-power check, total power from
the sign-off.

==========================  ================  ================  =================  =================  ============
Configuration               Setup (ns)        Hold (ns)         Standard (mW)      Total (mW)         Idle
==========================  ================  ================  =================  =================  ============
``puppis_trig``             +0.867 to +0.841  +0.047 to +0.065  24.749 to 24.394   48.049 to 47.692   7.9 to 8.7%
``puppis_trig_eco``         +0.867 to +0.841  +0.047 to +0.065  24.749 to 24.394   48.049 to 47.692   7.9 to 8.7%
``puppis_trig_arming``      +0.867 to +0.839  +0.048 to +0.065  24.848 to 24.504   48.146 to 47.799   8.2 to 9.0%
``puppis_trig_eco_arming``  +0.867 to +0.839  +0.048 to +0.065  24.848 to 24.504   48.146 to 47.799   8.2 to 9.0%
``puppis_trig_150``         +0.449 to +0.319  +0.047 to +0.044  29.966 to 29.561   57.947 to 57.531   8.0 to 8.5%
``puppis_trig_150_eco``     +0.438 to +0.319  +0.047 to +0.044  29.966 to 29.561   57.947 to 57.531   8.0 to 8.5%
``puppis_trig_compact``     +0.949 to +0.982  +0.045 to +0.034  24.093 to 23.388   37.189 to 36.479   8.4 to 8.7%
``puppis_trig_lp``          +1.025 to +1.090  +0.042 to +0.064  19.316 to 19.654   42.672 to 43.019   7.8 to 8.4%
==========================  ================  ================  =================  =================  ============

The ECO revisions moved 21 cells on the new base and grade layouts (43
and 44 nets rerouted), and the arming ECO added 90 cells and rerouted 226
nets. The low-power version's sign-off power is 19.511 mW in standard
cells, within its goal of 19.7 mW.

2. Core reset against an APB access
===================================

The bridge judged ``refuse`` and ``complete`` by its core-in-reset flag
alone, which reaches it two ``clk_apb`` edges after ``rst_core_n`` falls,
and in those edges it still raised ``req``. The core port left reset two
``clk_core`` edges after the release and armed on its first low sample
of the request line. After a short core reset the core could therefore
take a request that the bridge had issued after the reset began, and the
bridge then ended that access with ``apb_pslverr``.

The core port now arms only once it has seen the bridge's flag set and
then cleared, through a two-stage synchronizer of its own, and it trusts
the flag only after that synchronizer has refilled. The flag is now the
bridge's synchronized copy of the core reset's release, so it also reads
set during an APB reset. The release of the core reset waits two more
``clk_core`` edges for the clocked reset of section 3.

``tb/tb_core_reset.sv`` (testbench notes, section 13) places 2, 0.3 and
17 ns core resets at 24 points of the first APB cycle after the setup
phase of a START and of a settings write, in eight clock phases. The table
below gives its failed placements of each width before and after the
repair, on the RTL of commit a788c7a and of ce7a849.

=================  ========  ============================  ============================  =========
Configuration      Period    ``start`` failed of 192       ``settings`` failed of 192    After
                             (2, 0.3, 17 ns) before        (2, 0.3, 17 ns) before
=================  ========  ============================  ============================  =========
release 1.0        8 ns      97, 105, 25                   97, 105, 25                   0, 0, 0
release 1.1        8 ns      97, 105, 25                   97, 105, 25                   0, 0, 0
150 MHz grade      6.666 ns  14, 26, 0                     15, 29, 0                     0, 0, 0
compact            8 ns      97, 105, 25                   97, 105, 25                   0, 0, 0
low-power          8 ns      97, 105, 25                   97, 105, 25                   0, 0, 0
=================  ========  ============================  ============================  =========

Before the repair, a failed START left ``STATUS`` at 0x01 (0x81 from
release 1.1 on) with ``RING_POINTER`` moving, and a failed settings write
left the written value in its register. The placement of the example, a
2 ns reset 1 ns after ``a0`` with a ``clk_core`` edge 3.5 ns after
``a0``, printed::

    start, 2.000 ns pulse, group 0 placement  0: reset at a0 + 1.000 ns, clk_core edge at a0 + 3.500 ns, pslverr 1, STATUS 00000001, 1 polls, FAIL

3. SRAM inputs under a core reset
=================================

The loader's sequencer drove the coefficient and offset SRAMs' enable,
write, address, data and mask pins, and the ring's request registers,
the ring pointer, the acquisition states and the baseline's restored
samples drove the ring SRAMs' pins. All were cleared by the core reset,
whose assertion follows ``rst_core_n`` at once, so a reset inside an
SRAM's setup window could change the pins at slightly different times.

These registers now take a clocked copy of the core reset, which asserts
two ``clk_core`` edges after ``rst_core_n`` falls and is released with the
core reset. An access already set up completes at the next edge, and the
pins change only just after a clock edge. The testbench's monitor judges
every change of every SRAM input against the edges of ``clk_core``.
Before the repair the base revision's runs found 7,576, 10 and 56
changes between edges (``start``, ``settings``, ``sram``), and after it
none in any configuration.

The loader's sequencer keeps running for the two edges, and the SRAM
enable rules (testbench notes, section 11) no longer judge the first two
edges of the power-up reset, at which the enables are still unknown in a
four-state run.

4. Scan enable
==============

The three modes held ``scan_en`` by case analysis, so nothing timed its
tree to the scan flops and the root clock gates. The shift mode now times
it as an input with the test-pin budget of 3.2 ns against the 40 ns test
clock, with ``test_mode`` alone held. With ``scan_en`` free, the crossing
search of the shift mode traced the reset ports to every flop (2,532
unlisted crossings in a first trial), as it already did in capture mode,
so the test-mode entry of the reset ports now names both modes.

The table below gives the worst shift-mode slack from ``scan_en`` on run
34's layouts (``make scan-enable-timing``, run by hand on the run's
sign-off folders). Setup is at the slow corner and hold at the fast one.
The ECO revisions equal the revisions they start from within 1 ps.

==========================  ===========  ===========================  =========================
Configuration               Scan flops   Setup, scan flops and gates  Hold, scan flops and gates
==========================  ===========  ===========================  =========================
``puppis_trig``             2,656        +31.409 and +31.511 ns       +0.068 and +1.126 ns
``puppis_trig_arming``      2,668        +31.414 and +31.468 ns       +0.067 and +1.127 ns
``puppis_trig_150``         2,669        +30.036 and +30.976 ns       +0.143 and +1.161 ns
``puppis_trig_compact``     2,620        +28.922 and +31.059 ns       +0.091 and +1.409 ns
``puppis_trig_lp``          2,668        +28.387 and +30.674 ns       +0.094 and +0.608 ns
==========================  ===========  ===========================  =========================

The low-power version's 69 clock gates include its 66 added ones. The
thinnest is the hold into the FIR tap registers' scan enable in the base
revision, +0.068 ns, since the flow repairs hold in func only. The
sign-off's slack check passed every item of the shift mode in every
configuration.

5. IR-drop share
================

Each Metal5 strap of the grid overlapped one rail of its own net by
0.22 um, since its offset gave the centre where the edge was meant. Such a
rail got no TopMetal1 via stack and was fed through a single four-cut
stack for the whole width of the core. On the new base layout the VSS
rail at y = 298.62 um carried 0.22 mA from cells 260 to 850 um from that
stack and read 26.7 mV (2.23%) in a trial before the grid change::

    drop/VSS  2.2263 % (at most 3), 26.7 mV at rebuffer2187 (1516.5, 298.314)

The straps now lie midway between two rails and overlap none, so every
rail is fed from each TopMetal1 strap of its net. The integration notes
split the limit: 1.0% for the block from the TopMetal2 crossings and 2.0%
for the chip. The sign-off refuses a configuration's ``ir_drop_pct``
below the locked 3.0::

    SIGNOFF ERROR: signoff/puppis_trig.toml: limits.ir_drop_pct is already set, to another value, by an included file

so ``signoff/pending`` holds ``open:ir:share`` with a reason that starts
with 'tool:', and ``make ir-shares`` holds each report to 1.0%.

The table below gives the worst drop of each configuration in release 1.5
(run 32) and in run 34, on the rail that read the worse.

==========================  =============  ===============
Configuration               Release 1.5    Run 34
==========================  =============  ===============
``puppis_trig``             1.49%          0.084%
``puppis_trig_eco``         1.49%          0.084%
``puppis_trig_arming``      1.49%          0.084%
``puppis_trig_eco_arming``  1.49%          0.084%
``puppis_trig_150``         2.03%          0.088%
``puppis_trig_150_eco``     2.03%          0.088%
``puppis_trig_compact``     1.42%          0.084%
``puppis_trig_lp``          1.53%          0.068%
==========================  =============  ===============

``make ir-shares`` on run 34's reports passed every configuration, and its
bad case, the base revision's report with its drops raised to 1.25%, was
refused.

6. Not checked
==============

* The core reset testbench runs on the RTL at seed 1, not on a netlist.
  Its limits are in the testbench notes, section 13.6.
* Mutants 5 (7 in the low-power version) and 11 of every draw, and the low-power
  version's 4, 13 and 28, survive the locked testbench. 94 and the
  low-power version's 7 are caught by the core reset testbench. The
  testbench notes, section 7, give the reasons for the others.
* The hand-off views' timing at the pins, which the integration notes give
  for earlier runs, was not measured again beyond ``make views-check``,
  which passed.
* The low-power version's clock arrival misses its bound (section 1), and
  no change to its tree was tried.
* The gap of the 150 MHz ECO revision's ADC path between the flow and the
  sign-off was not measured again.
