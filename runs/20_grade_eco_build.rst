=============================================
Run 20: grade's ECO revision built and ruled
=============================================

1. Run
======

``make grade-eco`` (commit 7ee9256) ran the 125 MHz ECO revision's stage,
``eco/eco.tcl``, on the grade's routed database with the grade's layout
settings and the revision's constraints (``grade/eco/settings.tcl`` names
them). The stage moved the 21 trigger-event pins to the east edge, moved
their 21 port buffers beside the pins, cleared the 31 fill cells under the
buffers' new places, routed the 42 nets of the buffers again, filled the
gaps and wrote ``eco_route``, the final DEF and netlist in 34 s. The
router reported 0 violations and the antenna check 0 nets and 0 pins.

``grade/eco/port_rule.tcl`` then timed the built database in every mode at
both corners (27 s). The revision is ``make grade-eco``'s final layout,
since the rule called for no fix.

2. Cells touched
================

The report ``cells_touched.rpt`` counts every instance against the grade's
routed database, with fill cells apart, because the limit of 400 is on the
cells that carry the function.

==========  =====  ====
Change      Cells  Fill
==========  =====  ====
added       0      92
removed     0      31
resized     0      0
moved       21     0
total       21     123
==========  =====  ====

The 21 moved cells are the port buffers ``output4015`` to ``output4035``
(``sg13g2_buf_1``). Each went from row y = 1130.22 um at the north edge to
x = 1702.08 um, 4.0 um inside the east edge, in the row of its pin. The
first lines of the report give the state after and before, in database
units:

::

  cells moved    output4015   sg13g2_buf_1   1702080 869400 MX   sg13g2_buf_1 1544160 1130220 R0
  cells moved    output4016   sg13g2_buf_1   1702080 824040 MX   sg13g2_buf_1 1645920 1130220 R0
  cells moved    output4017   sg13g2_buf_1   1702080 820260 R0   sg13g2_buf_1 1656480 1130220 R0
  cells moved    output4034   sg13g2_buf_1   1702080 884520 MX   sg13g2_buf_1 1503840 1130220 R0
  cells moved    output4035   sg13g2_buf_1   1702080 888300 R0   sg13g2_buf_1 1493280 1130220 R0

No register moved (finding D2). The clock network comparison of the
sign-off run (run 21) finds the same 545 clock cells and 547 sink nets as
the grade's routed layout.

3. Repair rule
==============

The rule of the architecture plan, section 12, was applied to the built
database, after the buffers had moved (finding D5). No trigger or ADC path
has less than 0.1 ns of setup slack in any mode at either corner, so no
buffer was resized, no register drive changed and no repeater was added.

::

  Repair rule: trigger and ADC setup slack of at least 0.1 ns
    scene          class  worst_ns  below  worst path
    func_slow      trig      1.181      0  u_datapath.u_edge_qual.trig_cmp[10]$_DFFE_PP0P_/Q to trig_cmp[10]
    func_slow      adc       0.583      0  adc_valid to u_datapath.u_input_stage.adc_valid_port$_DFF_PP0_/D
    func_fast      trig      1.679      0  u_datapath.u_edge_qual.trig_cmp[10]$_DFFE_PP0P_/Q to trig_cmp[10]
    func_fast      adc       1.690      0  adc_valid to u_datapath.u_input_stage.adc_valid_port$_DFF_PP0_/D
    shift_slow     trig     34.515      0  u_datapath.u_edge_qual.trig_cmp[10]$_DFFE_PP0P_/Q to trig_cmp[10]
    shift_slow     adc      33.917      0  adc_valid to u_datapath.u_input_stage.adc_valid_port$_DFF_PP0_/D
    (capture as shift)
  RULE MET: no trigger or ADC path below 0.1 ns, so no fix is made

The trigger class gained 0.485 ns over the what-if, because each register
now drives the long wire (43 fF, 0.28 ns transition) and its buffer a port
net of a few micrometres:

::

     3    0.043    0.281    0.524    2.788 ^ u_datapath.u_edge_qual.trig_cmp[10]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    0.021    0.148    0.286    3.074 ^ output4016/X (sg13g2_buf_1)
                   0.148    0.000    3.074 ^ trig_cmp[10] (out)
                           -4.400    4.255   output external delay
                                     1.181   slack (MET)

The report opens with the constraints as the tool held them, the same
as in run 19: ``clk_core`` at 6.666 ns in func and 40 ns in shift and
capture, the crossing and reset bounds at 6.666 ns, both multicycle lines
in func, and the ADC and trigger budgets of 4.0 and 4.4 ns in every mode.

The same report gives setup, hold, recovery and removal in every mode at
both corners. Slack below is the worst of all paths, in the flow's
extraction.

==============  =======  ======  ========  ========
Scene           Setup    Hold    Recovery  Removal
==============  =======  ======  ========  ========
func_slow       +0.425   +0.251  +3.444    +0.869
func_fast       +1.679   +0.057  +5.194    +0.305
shift_slow      +3.243   +0.179  +3.243    untimed
shift_fast      +5.211   +0.047  +5.211    untimed
capture_slow    +3.243   +0.179  +3.243    untimed
capture_fast    +5.211   +0.047  +5.211    untimed
==============  =======  ======  ========  ========

Removal is untimed in shift and capture, where the test mode takes the
reset ports straight to the reset pins and the hold of those ports is a
false path. The fast-corner hold of the ADC inputs is +0.057 ns in func,
shift and capture, as in the what-if.

4. Checks of the build
======================

The routed floorplan equals ``puppis_trig_eco``'s in every section, the
clock network equals the grade's, the standard-cell area is 408,550 um2
(9,350 um2 under the budget of 417,900 um2, as in the grade, since no
cell was added or resized), and the grade's clock report passes with the
ring read at +0.425 ns against its floor of 0.333 ns. Each check refused
its bad case (run 21 lists them).

5. Not checked
==============

The flow's report of maximum capacitance lists the 64 outputs of the
coefficient SRAM, whose view states its limit as a string that the flow
reads as 0 pF. The same 64 pins are listed for ``puppis_trig_eco`` and the
grade. The sign-off's capacitance check judges them (run 21).
