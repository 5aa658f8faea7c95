==================================================
Run 6: base database timed with the ECO budgets
==================================================

1. Run
======

``make eco-whatif`` (commit b417f73) read the base revision's routed
database (``7_route``, the layout of run 5), extracted it and timed it in
func, shift and capture at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
with the ECO revision's constraints: ADC inputs at 4.0 ns and trigger
events at 4.4 ns. It then moved the 21 trigger-event pins to their
east-edge positions (specification, section 7.2), removed the wires of
their 21 port nets, routed them again and timed the result once more. No
cell was added, resized or moved. The run took 21 s.

2. Result
=========

No endpoint failed, in any mode or corner. The table below gives the worst
slack by interface in mode func. Total negative slack was 0 everywhere.
Shift and capture run at 40 ns and kept more than 33 ns of setup slack at
these ports.

=========================  ========  =========  ==============  ==============
Layout                     Corner    Check      ADC inputs      Trigger events
=========================  ========  =========  ==============  ==============
base pins                  slow      setup      +1.798 ns       +2.371 ns
base pins                  fast      hold       +0.066 ns       +0.211 ns
east-edge pins             slow      setup      +1.798 ns       +2.093 ns
east-edge pins             fast      hold       +0.066 ns       +0.273 ns
=========================  ========  =========  ==============  ==============

No other endpoint failed either. The report lists failing endpoints of
that class only, so its worst slack is not recorded here.

The worst trigger path after the move runs from
``u_datapath.u_edge_qual.trig_lane[2]`` through its port buffer, which
still stands at the north edge, to the east-edge pin:

::

     3    0.064    0.411    0.622    2.244 ^ u_datapath.u_edge_qual.trig_lane[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    0.083    0.526    0.596    2.840 ^ output3809/X (sg13g2_buf_1)
                   0.526    0.013    2.853 ^ trig_lane[2] (out)
                                     2.093   slack (MET)

3. Causes and sizing
====================

The ADC class loses exactly the 0.8 ns by which the budget rose. Its worst
path, from ``adc_valid`` through its input buffer and one repair buffer to
``u_datapath.u_input_stage.adc_valid_port``, keeps +1.798 ns, so no ADC
path needs an edit, and the thin hold at the ADC registers is not put at
risk by setup repair.

The trigger class loses 1.2 ns to the budget and 0.28 ns to the move. The
port buffers stayed at the north edge, so each now drives about 330 um of
port net (83 fF) and the pin sees a 0.53 ns transition from a
``sg13g2_buf_1``. That passes every limit, but it is not the drive that
the base revision gave the chip.

The ECO therefore needs no timing repair. It moves the 21 port buffers to
their new pins, so that the register drives the long wire as in the base
revision and each pin keeps a short port net. That touches 21 cells, far
below the limit of 400.

4. Not checked
==============

The what-if timing uses the flow's extraction, not the sign-off's, and
checks no slew or capacitance limit by interface. Run 7 signs the built
revision off.
