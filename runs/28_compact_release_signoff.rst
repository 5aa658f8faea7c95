=====================================================================
Run 28: the derivative under the release bars, with its outline goal
=====================================================================

1. Run
======

The lock of release 1.4 adds the derivative's outline to
``signoff/puppis_trig_compact.limits.toml`` as a goal on ``die_area_um2``
between 1,600,000 and 1,663,000 um2 (commit 31fc64a). The routed database
of run 26 was then judged again, unchanged, with

::

    signoff run signoff/puppis_trig_compact.toml --release

in func, shift and capture at the slow, typical and fast corners. The run
took 16 minutes on the build of commit 31fc64a, whose layout inputs equal
those of run 26, so ``make compact-final`` rebuilt nothing but the GDS,
which came out the same. No class failed, so nothing was changed, and
the outline stays that of the RTL freeze.

2. Sign-off report
==================

The lines below are the end of the run's report.

::

    PASS  ir           2 of 2 items passed, 800 s
            note: static, with ideal supplies: VDD at the 100 points of power.sources; VSS at the 105 points of power.sources
    PASS  lvs          12 of 12 items passed, 956 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 982 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS puppis_trig_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goal items read as follows.

::

    bench_samples_per_cycle   8 (at least 8)
    bench_latency_cycles      8 (at most 10)
    die_area_um2/min          1.6445e+06 (at least 1.6e+06)
    die_area_um2/max          1.6445e+06 (at most 1.663e+06)

The die of 1,644,471 um2 lies 44,471 um2 above the lower bound and 18,529
um2 below the upper one. The record check found every recorded figure
equal to the row of run 26 in ``signoff.csv``.

3. Slack
========

The table below gives the worst setup and hold slack of each mode and
corner in this run, which equal those of run 26.

=========  ==============  ==============  ==============
Mode       Corner          Setup (ns)      Hold (ns)
=========  ==============  ==============  ==============
func       slow            +0.949          +0.232
func       typical         +2.740          +0.106
func       fast            +3.236          +0.045
shift      slow            +3.078          +0.232
shift      typical         +4.982          +0.106
shift      fast            +6.058          +0.045
capture    slow            +3.078          +0.232
capture    typical         +4.982          +0.106
capture    fast            +6.058          +0.045
=========  ==============  ==============  ==============

The worst setup path in func at the slow corner is the ring read from
``u_ring.u_ring_ram_lower.u_macro/A_DOUT[9]`` to ``u_ring.lane_word[9]``.
The worst hold path in every mode is ``u_datapath.u_baseline.restored[47]``
into ``A_DIN[47]`` of the lower ring SRAM. The drop is 1.37% on ``VDD``
and 1.42% on ``VSS`` (17.1 mV), and the power 37.19 mW at the typical
corner, of which 13.29 mW is in the SRAMs.

4. Hand-off views
=================

``make compact-views`` wrote the derivative's views from the same routed
database in 42 s, with the base revision's constraints and the file stem
``puppis_trig_compact``. ``make views-check-compact`` compared the
models of each mode with the block's timing at its pins and ended with
``MODEL CHECK PASS``. The table below gives its figures in func. The other
two modes agree with func within 0.1 ps.

==========  ==============  ===========  ===============  ===============
Corner      Group           Arcs         Model - block    Derate
==========  ==============  ===========  ===============  ===============
slow        ADC setup       130          -0.2 ps          --
slow        trigger late    42           +1.1 ps          +4.97%
slow        trigger early   42           +0.2 ps          -5.01%
fast        ADC setup       130          -0.1 ps          --
fast        trigger late    42           +0.7 ps          +4.94%
fast        trigger early   42           +0.1 ps          -5.01%
==========  ==============  ===========  ===============  ===============

Its bad case, ``make views-check-compact-bad``, refused both damaged
copies of the slow functional model, as the base revision's does.

::

    FAIL func slow_1p08V_125C: trig late trig_cmp[0] fall: model 2.8313 ns, block 2.5728 ns, differ by +0.2585 ns
    the model check refused the scaled trigger-event arcs, as it should
    FAIL func slow_1p08V_125C: adc_data[7] has no setup_rising fall_constraint arc
    the model check refused the lost setup arc, as it should

The views feed section 10 of the integration notes, with the pin
positions of the routed layout and the clock arrivals of ``make
compact-clock-report``.

5. Not checked
==============

The own checks and bad cases of ``make compact-signoff`` then ran on this
sign-off's folder at commit 90b6fbe, and all passed with the figures of
run 26.
The release run of all seven configurations from a clean checkout is run
29. The notes of the sign-off stand as in run 26: 588 of 8,752 compare
points of the RTL check rest on random cycles, DRC ran without density
rules and without the kit's extra rules, and LVS and DRC treat the SRAMs
as black boxes.
