=================================================
Run 36: the low-power version's clock tree
=================================================

1. Cause
========

After the core reset repair, the version's mean register arrival of
``clk_core`` was 107 to 171 ps later than release 1.1's base revision in
run 35, against a bound of 50 ps, and ``clk_apb`` 29 to 88 ps later. The
tree was read stage by stage on the clock-tree databases of release 1.5
(rebuilt from tag v1.5 in a scratch clone), of the base revision and of
the version at commit fd5ed6f, with the flow's placement estimate at the
slow corner.

Every register of ``clk_core`` is balanced against the ring SRAMs and the
coefficient and offset SRAMs, which are clocked 0.6 ns ahead of it. Their
branches run from the ring and loader root gates, and the register mean
came out 0.54 to 0.58 ns after the SRAM leaves in all three trees. The placer
leaves clock nets out, so each root gate lay beside the cell that drives
its enable, at x = 1,343 to 1,354 um, while the centres of their clock
sinks lie at x = 925 to 1,094 um. On the rebuilt placement the builder
split the trunk's end and hung the loader and datapath gates two buffers
below it, where release 1.5 and the base revision hang them one buffer
below or on the end itself.

=================================  ============  ============  ============
Flow estimate, slow corner         Release 1.5   Base          Version
=================================  ============  ============  ============
Loader gate, clock at its input    0.494 ns      0.533 ns      0.804 ns
Ring gate, clock at its input      0.499 ns      0.533 ns      0.559 ns
SRAM leaf buffers, output          1.19-1.23 ns  1.27-1.29 ns  1.47-1.49 ns
Mean register arrival              1.772 ns      1.824 ns      2.039 ns
=================================  ============  ============  ============

2. Trials
=========

Each trial started from the version's placed database of fd5ed6f and ran
the clock-tree stage alone, with one change in a scratch copy of
``cts.tcl``. The base revision reads 1.824 ns (slow) and 0.894 ns (fast)
on the same estimate.

=====  ==============================================  ==========  ==========
Trial  Change                                          Slow (ns)   Fast (ns)
=====  ==============================================  ==========  ==========
--     none                                            2.039       0.940
t1     root gates beside the datapath gate's place     1.914       0.879
t2     root gates beside the ring gate's place         2.031       0.942
t3     root gates beside the loader gate's place       1.935       0.875
t5     t1 with sink clusters of 300 um at most         2.028       0.931
t6     t1 with sink clusters of 150 um at most         2.105       0.969
t7     each root gate at the centre of its own sinks   1.980       0.887
t8     all root gates at the centre of the datapath    1.699       0.765
       gate's sinks
t10    t8 with one ``sg13g2_buf_1`` at the pin         1.859       0.831
t9     t8 with one ``sg13g2_buf_2`` at the pin         1.796       0.806
=====  ==============================================  ==========  ==========

t8 puts the three gates one row apart at the centre of the datapath
gate's 1,431 sinks (1,016 and 624 um). The trunk from the pin is then
1.0 mm long, the ring gate sees the clock at 0.50 ns and the SRAM leaves
end at 1.23 to 1.26 ns, and the registers come out 125 ps earlier than
the base revision's. A buffer at the ``clk_core`` pin gives that delay
back. Trial t1 kept two buffers on ``clk_apb``, t2 to t8 one, and t9
and t10 two.
The sink cluster limits of t5 and t6 made the tree later and were
dropped.

The flow then ran with t10's and with t9's settings, and the sign-off's
clocks check timed each routed version on its own parasitics against
release 1.1's base revision of run 35:

==========  ======  ===========  ================  ===========  ===========
Clock       Corner  Release 1.1  Run 35            t10          t9
==========  ======  ===========  ================  ===========  ===========
clk_core    slow    1.790        1.961 (+171)      1.832 (+42)  1.768 (-22)
clk_core    typ     1.154        1.287 (+132)      1.185 (+30)  1.141 (-13)
clk_core    fast    0.797        0.903 (+107)      0.820 (+23)  0.793 (-4)
clk_apb     slow    0.912        1.000 (+88)       0.926 (+14)  0.924 (+12)
clk_apb     typ     0.581        0.633 (+52)       0.594 (+13)  0.592 (+11)
clk_apb     fast    0.397        0.426 (+29)       0.407 (+10)  0.405 (+9)
==========  ======  ===========  ================  ===========  ===========

t9 lies nearer the middle of the bound at every corner, and commit
2a113ff keeps it (``root_gate_anchor`` and ``trunk_delays`` in
``lp/settings.tcl``).

3. Result
=========

``make lp-signoff`` ran on the build of 2a113ff in the working checkout,
with release 1.1's sign-off folder of run 35 beside it. Every check of the
sign-off passed but ``record``::

    FAIL  record       21 of 22 items passed, 0 s
            fail cell_power_mw: 18.928, recorded as 19.511 (within 0.39)
    SIGNOFF FAIL puppis_trig_lp (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every own check and bad case of the version passed, ``make lp-arrival``
among them, and every class kept its floor (FIR edge 2 at +1.127 ns
against 0.400). ``signoff run --record`` with the groups that carry the
recorded figures then wrote the version's new figures into
``signoff.csv`` (commit 65f00da).

===============================  ============  ============
Figure                           Run 34        Run 36
===============================  ============  ============
Setup, func, slow                +1.090 ns     +1.128 ns
Hold, worst mode, fast           +0.064 ns     +0.037 ns
Standard cells, full load        19.511 mW     18.928 mW
Clock group, full load           5.233 mW      4.667 mW
Total, full load                 43.019 mW     42.436 mW
Static IR drop, worst rail       0.068%        0.062%
Port-register spread, slow       78 ps         50 ps
===============================  ============  ============

The thinnest hold is the ADC input ``adc_data[0]`` at the fast corner,
+0.036 ns in func. The routed version is ``36_lp_route.png``.

.. image:: 36_lp_route.png
   :width: 640px
   :alt: Routed low-power version, run 36

4. Not done
===========

The trials ran from one placement and one seed. The scratch copy of
``cts.tcl`` and the trial settings were not kept, since the committed
setting reproduces t9 exactly. The hold margin of the ADC inputs fell by
27 ps and was not repaired further.
