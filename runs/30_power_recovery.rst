=====================================================================
Run 30: power of the base revision, recovery trials and the version
=====================================================================

1. Run
======

This run measures where release 1.1's base revision (``puppis_trig_arming``)
spends its full-load power, tries each recovery candidate of the
specification, section 12, against a reference built the same way, and
routes the candidates kept together as ``puppis_trig_lp``. Every power
figure is the workload at the typical corner. Standard-cell power is the
total less the macro group, and glitch power is left out throughout,
because the activity comes from a run without cell delays.

All figures come from commit c393d0c (the routed version and the trials,
rebuilt there). The sources of the version are release 1.1's patched copy
with ``lp/rtl`` laid over it, and each trial is one patch or one settings
file over release 1.1 (``lp/trials``). The commands were::

    make lp-split lp-split-bad            # release 1.1's split from its sign-off run
    make -j6 lp-table                     # lp-ref, lp-copies, lp-read, lp-regs, lp-tree and the version
    make lp-route lp-idle-power lp-split-route
    make lp-recover                       # sizing recovery on the routed version
    make lp-ci lp-gates-ci

``make lp-split`` reads release 1.1's whole sign-off run of
``make signoff`` (report and power tables in ``build/signoff/puppis_trig_arming``),
whose inputs equal those of run 29.

2. Where release 1.1's power goes
=================================

``scripts/power_split.py`` splits the sign-off's power report by its
groups, and its table of power by instance by cell function, unit, net
and clock root. The instances add up to the report's 48.146 mW, and the
SRAMs to its macro group of 23.508 mW. The bad case, the report with its
clock group taken out, is refused::

    POWER SPLIT FAIL: build/puppis_trig_lp/bad/split/report.json: the power check has no clock_power_mw figure
    the power split refused the report without its clock group, as it should

The report's groups are the following.

=============================  ==========
Group                          mW
=============================  ==========
Clock                          5.494
Sequential                     13.878
Combinational                  5.266
Macro                          23.508
Total                          48.146
Standard cells                 24.638
=============================  ==========

The split by cell function is the following.

=====================================  ======  ==========  =====
Function                               Cells   mW          Share
=====================================  ======  ==========  =====
Tree buffers and inverters             488     5.477       22.2%
Clock gates and test multiplexer       4       0.017       0.1%
Registers                              2,663   13.878      56.3%
Combinational logic                    23,375  5.256       21.3%
Hold buffers                           74      0.010       0.0%
Port buffers                           12      0.000       0.0%
SRAMs                                  10      23.508
=====================================  ======  ==========  =====

By unit, registers and the logic that feeds them take the following
(units under 1% are left out). A logic cell belongs to the unit that most
of its loads belong to.

============================  =========  ======  ===========  ======  ==========
Unit                          Registers  mW      Logic cells  mW      Share
============================  =========  ======  ===========  ======  ==========
``u_datapath.g_fir``          1,000      6.113   17,537       4.339   42.4%
``u_datapath.u_settings``     462        2.545   275          0.000   10.3%
``u_ring``                    349        1.889   984          0.000   7.7%
``u_datapath.u_baseline``     170        1.054   1,732        0.348   5.7%
``u_datapath.u_input_stage``  109        0.814   249          0.092   3.7%
``u_datapath.u_compare``      20         0.107   649          0.337   1.8%
``u_core_regs``               73         0.396   434          0.000   1.6%
``u_acq_ctrl``                57         0.323   209          0.024   1.4%
``u_apb_bridge``              138        0.302   290          0.000   1.2%
``u_datapath.u_edge_qual``    45         0.246   142          0.000   1.0%
============================  =========  ======  ===========  ======  ==========

The 20 nets with the most switching power are all clock-tree nets, each
toggling at 125 MHz: 18 below the data path gate (``_00229_``), one below
the ring gate (``_00228_``) and one on the ungated trunk. The table below
lists them.

==========================  =======  ======  =======
Net                         Driver   Sinks   mW
==========================  =======  ======  =======
clknet_2_0_0__00229_        inv_16   5       0.0404
clknet_4_5_0__00229_        inv_16   3       0.0308
clknet_5_22__f__00229_      buf_8    7       0.0299
clknet_5_29__f__00229_      buf_8    7       0.0295
clknet_5_28__f__00229_      buf_8    7       0.0293
clknet_5_14__f__00229_      buf_16   7       0.0292
clknet_5_33__f__00229_      buf_8    7       0.0274
clknet_5_20__f__00229_      buf_8    7       0.0265
clknet_4_4_0__00229_        inv_16   7       0.0261
clknet_4_2_0__00229_        inv_16   6       0.0258
clknet_5_30__f__00229_      buf_8    7       0.0258
clknet_5_0_0__00228_        buf_16   3       0.0255
clknet_3_1_0__00229_        buf_16   2       0.0247
clknet_5_17__f__00229_      buf_8    7       0.0247
clknet_5_27__f__00229_      buf_8    7       0.0245
clknet_5_21__f__00229_      buf_8    7       0.0241
clknet_5_32__f__00229_      buf_8    7       0.0235
clknet_2_0__f_clk_core      inv_16   1       0.0228
clknet_5_25__f__00229_      buf_8    7       0.0227
clknet_5_35__f__00229_      buf_8    6       0.0226
==========================  =======  ======  =======

2.1 Register clock pins
-----------------------

The 2,663 register clock pins sit below the data path gate (1,833), the
ring gate (335), the loader gate (227), the ungated ``clk_core`` (128) and
``clk_apb`` through the test multiplexer (140). Of them, 1,238 toggle at
every edge of the full-load window while their D input does not change,
with 6.792 mW in those registers. The table below gives the groups.

==============================  =====================  ======  =======  ======
Unit                            Root                   Pins    Held D   mW
==============================  =====================  ======  =======  ======
``u_datapath.u_settings``       data path gate         462     462      2.545
``u_ring``                      ring gate              335     335      1.814
``u_datapath.g_fir``            data path gate         1,000   328      1.820
``u_core_regs``                 ``clk_core``           73      73       0.396
``u_ring``                      ``clk_core``           14      14       0.075
``u_core_port``                 ``clk_core``           9       9        0.049
others                                                 770     17       0.093
==============================  =====================  ======  =======  ======

The plan's 462 lane-pair copies (finding G1) are confirmed: 4 x 109 + 26
registers of the settings unit, every one of them clocked for nothing at
full load. Two more groups switch for nothing by design. The capture read
path of the ring unit (335 registers) cannot be read while acquiring, and
the register file (73) loads only at an APB access. The 328 FIR registers
that hold are the products of taps 4 and 5 and the low product bits of
taps 0 to 3, which are zero for the workload's coefficient set and change
with another set, so they are not gated.

2.2 Clock tree and the bound of the tree candidate
--------------------------------------------------

The tree's 488 cells by level below their root are the following.

=====  =====  ======  ==========  ============  ======  ============================================
Level  Cells  Leaves  Fanout      Internal mW   mW      Cells
=====  =====  ======  ==========  ============  ======  ============================================
1      6      0       1           0.019         0.069   buf_8 3, inv_2 1, inv_8 2
2      6      0       1 to 5      0.022         0.103   buf_16 1, inv_16 3, inv_4 1, inv_8 1
3      12     0       1 to 7      0.118         0.264   buf_16 7, buf_8 2, inv_16 3
4      38     27      1 to 8      0.155         0.393   buf_8 24, inv_16 8, others 6
5      42     0       1 to 7      0.395         1.281   buf_8 37, buf_16 3, others 2
6      265    258     1 to 8      0.464         1.979   inv_4 207, inv_8 51, others 7
7      15     0       2 to 7      0.147         0.260   buf_16 13, buf_8 2
8      83     82      1 to 8      0.446         0.731   buf_8 81, others 2
9-12   21     16      1 to 8      0.206         0.398   buf_8 18, buf_16 2, buf_2 1
=====  =====  ======  ==========  ============  ======  ============================================

The fanout limit of 8 holds on every clock net. 383 cells drive registers
or SRAMs only (3.044 mW, 1.111 mW of it internal) and 105 drive other tree
cells (2.433 mW, 0.861 mW internal). The limit needs at least 383 drivers
for 2,670 sinks, so only upper cells can go, and every sink must still be
reached, which keeps the wire switching. Before the trial, the candidate
was therefore bounded by the internal power of all 105 upper cells and of
the leaf cells beyond the 334 that the limit needs, 0.861 + 0.142 =
1.0 mW (4.1%), a bound that no tree reaches because the upper levels
cannot all go.

3. Trials at the clock-tree stage
=================================

Each build runs from release 1.1's patched RTL, with its trial's patch or
settings, through synthesis, the base revision's floorplan (its DEF
without cells) and the base stage scripts to the clock-tree stage
(``lp/lp.mk``). ``lp_ref`` has release 1.1's RTL and settings unchanged.
Power is that of the full-load and idle windows of the workload, simulated
on each build's netlist at that stage, with the placement estimate at the
typical corner. Timing is by path class at the slow corner (setup) and the
fast corner (hold) with the placement estimate. The trials are:

* ``lp_copies``: the 462 settings copies behind 60 gates on the data path
  clock, open at the start edge (``lp/trials/copies.patch``).
* ``lp_read``: the capture read path behind one gate on the ring clock,
  open while a read is in flight or a word is held
  (``lp/trials/read.patch``).
* ``lp_regs``: the register file's read data and settings behind five
  gates on ``clk_core``, open at the end of an access and at each accepted
  write (``lp/trials/regs.patch``).
* ``lp_tree``: the tree built for power with the base RTL, a skew bound of
  0.25 ns derived from the 300 ps port-register spread with 50 ps kept for
  routing, and cells of drive 8 at most (``lp/trials/tree.tcl``).
* ``lp``: the three gating trials together, with the trunk of ``clk_apb``
  of section 5.

The table of ``make lp-table`` follows.

============  ========  ========  ======  =====  ======  =====  =====  =========
Build         Cells mW  Saved mW  Saved   Clock  Seq.    Comb.  Idle   Verdict
============  ========  ========  ======  =====  ======  =====  =====  =========
lp_ref        24.020    0.000     0.0%    4.422  14.145  5.453  8.7%   reference
lp_copies     21.785    2.235     9.3%    4.729  11.590  5.466  9.6%   kept
lp_read       22.045    1.975     8.2%    4.088  12.521  5.435  9.3%   kept
lp_regs       23.093    0.927     3.9%    3.804  13.763  5.526  6.3%   kept
lp_tree       23.978    0.042     0.2%    4.378  14.145  5.455  8.2%   dropped
lp            18.459    5.561     23.2%   3.463  9.560   5.436  7.6%
============  ========  ========  ======  =====  ======  =====  =====  =========

The tree trial saves 0.2% of the reference, under the 1% threshold, so it
is dropped. Without cells of drive 16 the tree grew from 545 to 601
cells, and its insertion delay rose by 0.20 ns at the slow corner. The
copy trial's clock group rises by 0.31 mW because its 60 gates each take
the place of a leaf buffer but keep toggling with their input clock, while
the registers below them fall silent.

The worst setup slack of the classes at the slow corner, and the worst
hold at the fast corner, are the following (ns). Every class of every
trial keeps positive setup and hold. Crossings and the reset release are
timed for setup only.

=====================  ==============  ==============  ==============  ==============  ==============  ==============
Class                  lp_ref          lp_copies       lp_read         lp_regs         lp_tree         lp
=====================  ==============  ==============  ==============  ==============  ==============  ==============
ADC port               +2.611/+0.140   +2.553/+0.101   +2.961/+0.099   +2.894/+0.098   +2.578/+0.114   +1.996/+0.114
APB port in            +9.967/+0.107   +9.925/+0.118   +9.969/+0.113   +10.025/+0.102  +9.910/+0.131   +9.926/+0.109
APB port out           +9.550/+0.235   +9.562/+0.269   +9.650/+0.236   +9.750/+0.225   +9.561/+0.234   +9.630/+0.239
FIR edge 1             +0.763/+0.147   +1.029/+0.149   +1.299/+0.144   +1.200/+0.115   +0.755/+0.122   +0.580/+0.130
FIR edge 2             +0.606/+0.135   +0.912/+0.163   +0.989/+0.153   +0.878/+0.123   +0.585/+0.124   +0.770/+0.166
FIR edge 3             +2.705/+0.143   +2.182/+0.109   +2.751/+0.164   +2.259/+0.123   +2.671/+0.155   +1.443/+0.125
baseline broadcast     +3.599/+0.103   +3.417/+0.125   +3.415/+0.183   +3.457/+0.144   +3.573/+0.139   +3.366/+0.137
baseline loop          +1.002/+0.174   +1.340/+0.120   +1.213/+0.171   +1.223/+0.102   +0.969/+0.151   +1.068/+0.110
capture port in        +1.719/+0.142   +1.734/+0.102   +1.852/+0.100   +1.897/+0.123   +1.675/+0.110   +1.632/+0.102
capture port out       +2.860/+0.070   +2.744/+0.124   +2.866/+0.121   +2.940/+0.104   +2.874/+0.110   +2.764/+0.100
coefficient SRAM read  +0.918/+2.023   +0.971/+2.065   +0.936/+2.006   +0.998/+2.064   +0.892/+2.021   +1.018/+2.006
comparators            +0.595/+0.134   +1.224/+0.104   +1.143/+0.106   +0.962/+0.107   +0.593/+0.129   +0.742/+0.109
control and settings   +1.358/+0.101   +1.631/+0.101   +1.055/+0.102   +1.865/+0.103   +1.367/+0.100   +0.626/+0.100
crossings              +1.849/ -       +1.932/ -       +1.583/ -       +1.924/ -       +1.843/ -       +0.980/ -
into the SRAMs         +2.650/+0.210   +2.417/+0.130   +2.470/+0.176   +2.085/+0.197   +2.664/+0.189   +2.822/+0.201
lane sum               +2.034/+0.130   +1.774/+0.132   +1.886/+0.158   +1.653/+0.104   +2.013/+0.146   +1.972/+0.105
offset SRAM read       +1.004/+1.952   +1.125/+1.987   +1.167/+1.950   +1.133/+1.997   +0.987/+1.969   +1.148/+1.958
qualifier              +4.599/+0.122   +3.955/+0.109   +3.873/+0.171   +3.444/+0.118   +4.591/+0.122   +3.572/+0.120
reset release          +6.177/ -       +6.275/ -       +6.316/ -       +6.614/ -       +6.176/ -       +6.382/ -
ring read              +1.173/+1.909   +1.151/+1.941   +1.137/+1.885   +1.146/+1.910   +1.144/+1.923   +1.317/+1.881
test ports             +1.955/+0.227   +2.055/+0.295   +2.037/+0.235   +2.541/+0.259   +2.033/+0.296   +2.476/+0.315
trigger-event port     +3.194/+0.182   +3.234/+0.252   +3.197/+0.243   +3.209/+0.286   +3.304/+0.269   +3.241/+0.240
=====================  ==============  ==============  ==============  ==============  ==============  ==============

The mean register clock arrival (slow, typical and fast corners, as the
change against the reference for the trials), the largest
port-register spread around its mean, and the counts are the following.

============  ==========================  ==========================  ======  =====  =====  ====  =====  ======
Build         clk_core (ns)               clk_apb (ns)                Spread  Gates  Tree   Hold  Regs   Cells
============  ==========================  ==========================  ======  =====  =====  ====  =====  ======
lp_ref        1.778 / 1.201 / 0.869       0.762 / 0.488 / 0.330       0.046   3      545    85    2,663  27,624
lp_copies     +0.034 / +0.032 / +0.032    -0.055 / -0.030 / -0.015    0.041   63     600    69    2,663  27,615
lp_read       -0.016 / -0.001 / +0.005    -0.058 / -0.038 / -0.026    0.040   4      498    100   2,663  27,696
lp_regs       -0.051 / -0.010 / +0.008    -0.176 / -0.114 / -0.080    0.072   8      487    136   2,663  27,438
lp_tree       +0.202 / +0.110 / +0.053    -0.070 / -0.048 / -0.033    0.042   3      601    79    2,663  27,674
lp            -0.082 / -0.050 / -0.034    +0.114 / +0.074 / +0.055    0.036   69     571    71    2,663  27,689
============  ==========================  ==========================  ======  =====  =====  ====  =====  ======

A first form of the copy trial had six gates of up to 109 registers. The
tree below each gate added two levels, and the clock-tree stage delayed
every register by 0.35 ns to balance them (2.130 ns at the slow corner
against 1.778 ns). With gates of at most eight registers each gate takes
the place of a leaf buffer, and the mean arrival moved by 0.03 ns. On the
routed version the 60 settings gates lie 48 um on average (208 um at
most) from the middle of the registers they drive, and the read gate
343 um from the middle of its 298 registers, which span the ring row.

4. Sizing recovery
==================

``lp/recover.tcl`` takes the routed version, keeps the clock network, the
hold buffers and every cell on a trigger-event or ADC path at its size
(886 cells), and lets the router's power recovery give up setup slack down
to 0.5 ns on the rest (the 0.4 ns floor with 0.1 ns for the difference
between the flow's extraction and the sign-off's). It resized 388 cells
and routed 734 nets again with no violation. The sign-off's power check
on the result gives 19.092 mW of standard-cell power against 19.105 mW
without it, a saving of 0.013 mW (0.05%), so sizing recovery is dropped.
Of the logic cells, 98.3% are already of the smallest drive. The 399
logic cells and 54 registers above it take 0.301 mW of internal power, so
halving it would still save under 0.7%. On the first routed
form of the version, before the register-file gates, the router resized
385 cells and took them back itself (``tools/README.rst``).

5. The version routed
=====================

The three gating trials kept were routed together through the tree,
global and detailed routing and the flow's extraction, with the base
revision's settings otherwise. The first route, with the copy and read
gates only, was made to check the flow before the register-file trial
existed. The second, with all three, gave the ``clk_apb`` registers the
clock 213, 130 and 85 ps earlier than release 1.1 at the slow, typical
and fast corners, beyond the 50 ps a drop-in allows (finding G4), while
``clk_core`` stayed within 21 ps. Two buffers of drive 2 were therefore
put on the trunk of ``clk_apb`` (``lp/settings.tcl``), and this third
route is the one recorded. The router left no violation and no antenna
fault.

.. image:: 30_lp_route.png
   :width: 600

5.1 Power
---------

The sign-off's power check and timing (``signoff run
signoff/puppis_trig_lp.toml --only power,timing``, in
``build/signoff/puppis_trig_lp.route``) passed every item it ran::

    PASS  power   annotated  100 % (at least 95), of 98075 pins
    PASS  power   total      42.61 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note: activity comes from a run without cell delays, so glitch power is left out
    SIGNOFF PARTIAL puppis_trig_lp (not signed off): 9 passed

Against release 1.1's own report, the figures are the following.

==========================  ===========  ===========  ========  =======
Figure                      Release 1.1  Version      Change    Change
==========================  ===========  ===========  ========  =======
Standard cells (mW)         24.638       19.105       -5.532    -22.5%
Clock group (mW)            5.494        4.505        -0.989    -18.0%
Sequential group (mW)       13.878       9.341        -4.537    -32.7%
Combinational group (mW)    5.266        5.260        -0.006    -0.1%
Macro group (mW)            23.508       23.508       0.000     0.0%
Total (mW)                  48.146       42.613       -5.532    -11.5%
Idle/full load, own check   8.2%         7.5%
==========================  ===========  ===========  ========  =======

The idle ratio comes from ``make lp-idle-power`` on the sign-off's
netlist and parasitics (1.440 of 19.259 mW, against release 1.1's 2.028
of 24.848 mW). The kept candidates together save 22.5% of the
standard-cell power, above the 5% at which the job would have ended with
the analysis.

The saving of each candidate is separated by the registers it gates and
the tree below its gates, from ``make lp-split-route`` against release
1.1's split. The tree below the data path gate grew by 70 cells, which
reach the settings gates and toggle at every edge, and the 66 new gates
take 0.124 mW.

==============================  ==========  ==============  =========  ==========
Candidate                       Registers   Tree below its  Gates      Saving
                                (mW)        root (mW)       (mW)       (mW)
==============================  ==========  ==============  =========  ==========
Lane-pair copies                -2.496      +0.092          +0.112     -2.29
Capture read path               -1.610      -0.964          +0.002     -2.57
Register file                   -0.373      -0.172          +0.009     -0.54
==============================  ==========  ==============  =========  ==========

The rest of the change (-0.13 mW) lies in registers and logic elsewhere
and cannot be given to one candidate. After the change, 409 register
clock pins still toggle with their D input held (2.260 mW), mostly the
328 FIR product registers of section 2.1 and the 37 ring registers left
on the ring clock on purpose.

5.2 Timing
----------

The sign-off's worst paths per mode are the following::

    PASS setup/func/slow_1p08V_125C     0.53917 ns   u_loader.high_word$_DFFE_PP0P_/Q to u_core_regs.bus_rdata[6]$_SDFF_PP0_/D
    PASS hold/func/fast_1p32V_m40C      0.063782 ns  adc_data[30] to u_datapath.u_input_stage.adc_data_port[30]$_DFF_PP0_/D
    PASS setup/shift/slow_1p08V_125C    6.1885 ns    rst_core_n to u_apb_bridge.u_core_flag_sync.first_stage$_DFF_PP0_/D
    PASS hold/shift/fast_1p32V_m40C     0.061693 ns  adc_data[30] to u_datapath.u_input_stage.adc_data_port[30]$_DFF_PP0_/D
    PASS setup/capture/slow_1p08V_125C  6.1885 ns    rst_core_n to u_apb_bridge.u_core_flag_sync.first_stage$_DFF_PP0_/D
    PASS hold/capture/fast_1p32V_m40C   0.061693 ns  adc_data[30] to u_datapath.u_input_stage.adc_data_port[30]$_DFF_PP0_/D

Release 1.1's sign-off gave +0.867 ns setup (func, slow) and +0.048 ns
hold. The version's worst setup path is the register file's read data
from the coefficient window into ``bus_rdata[6]``. The flow's extraction
times that class at +1.132 ns, and the sign-off's 0.539 ns still lies
above the 0.4 ns floor. The sign-off takes its slow corner with 1.12
times the nominal capacitance (its note on the extraction rules), and the
path holds an ``a22oi_1`` of the smallest drive on a long net (96 fF in
the flow's extraction, 110 fF in the sign-off's). Its delay there grows
from 1.03 to 1.17 ns, the slews that follow from it grow too, and the
launch clock arrives 0.13 ns later, so the data arrive 0.67 ns later and
the capture clock only 0.08 ns later.

The worst path of each class after routing, with the flow's extraction,
against release 1.1's routed database timed the same way and against its
floor (the smaller of release 1.1's figure and 0.4 ns, 1.5 ns for the
trigger events and 1.0 ns for the ADC port), is the following (ns).

=======================  ===========  ========  ======  =============  ============
Class                    Release 1.1  Version   Floor   Hold 1.1 fast  Hold version
=======================  ===========  ========  ======  =============  ============
crossings                +1.904       +1.529    0.400
reset release            +6.836       +6.629    0.400
ADC port                 +2.597       +2.478    1.000   +0.066         +0.077
capture port in          +1.614       +1.722    0.400   +0.043         +0.087
APB port in              +10.015      +9.969    0.400   +0.077         +0.077
test ports               +2.977       +2.797    0.400   +0.108         +0.150
trigger-event port       +3.572       +3.568    1.500   +0.211         +0.189
capture port out         +2.759       +2.971    0.400   +0.109         +0.099
APB port out             +9.833       +9.854    0.400   +0.207         +0.191
coefficient SRAM read    +0.947       +1.054    0.400   +2.031         +2.023
offset SRAM read         +0.881       +1.169    0.400   +1.969         +1.981
ring read                +1.073       +1.317    0.400   +1.930         +1.910
into the SRAMs           +2.474       +3.070    0.400   +0.115         +0.165
FIR edge 1               +1.405       +1.043    0.400   +0.133         +0.128
FIR edge 2               +1.059       +0.929    0.400   +0.172         +0.161
FIR edge 3               +1.967       +1.772    0.400   +0.141         +0.139
lane sum                 +2.318       +2.056    0.400   +0.142         +0.123
baseline loop            +1.238       +1.061    0.400   +0.149         +0.150
baseline broadcast       +3.738       +3.525    0.400   +0.128         +0.146
comparators              +2.705       +1.633    0.400   +0.182         +0.129
qualifier                +3.669       +3.971    0.400   +0.175         +0.152
control and settings     +1.516       +1.132    0.400   +0.131         +0.116
=======================  ===========  ========  ======  =============  ============

Every class keeps its floor, and hold is met at both corners. The hold
buffers on the ADC inputs and the SRAM inputs are kept by the flow's hold
repair with the 0.1 ns margin, as in release 1.1 (71 hold buffers against
74).

5.3 Clock
---------

The sign-off's mean clock arrival at the registers of each clock, against
release 1.1's, is the following (ns).

==========  ==========  =====================  =====================  ===================
Clock       Corner      Release 1.1            Version                Change
==========  ==========  =====================  =====================  ===================
clk_core    slow        1.671                  1.694                  +0.023
clk_core    typical     1.091                  1.101                  +0.010
clk_core    fast        0.757                  0.764                  +0.007
clk_apb     slow        0.872                  0.854                  -0.018
clk_apb     typical     0.550                  0.541                  -0.009
clk_apb     fast        0.371                  0.369                  -0.002
==========  ==========  =====================  =====================  ===================

Every arrival is within 50 ps of release 1.1's. The port registers of
``clk_core`` lie within 0.056 ns of their mean (0.061 ns in release 1.1),
and the clock skew is 0.088 ns (0.093 ns). The clock-network report
(``make lp-clock-report``, with the flow's extraction) reads the 66 added
gates from the settings and gives each its own branch. The ring read keeps
+1.317 ns against its floor of 0.4 ns at the slow corner.

6. Released configurations
==========================

The clock-tree stage now takes added gates, tree options and trunk
delays from the settings, with defaults of none. Clean clones of commit
c9a736c, where the added gates and tree options came in, and of commit
c393d0c, where the trunk delays came in, rebuilt every released
configuration's layout, chains and views with an empty ``HOME``, and
``scripts/compare_builds.py`` compared each with the build of release 1.4
(run 29). Both gave the same result::

    python3 scripts/compare_builds.py --reference REL14 --candidate CMP puppis_trig puppis_trig_eco \
        puppis_trig_arming puppis_trig_eco_arming puppis_trig_150 puppis_trig_150_eco
    155 files compared, 0 differ or are missing

    python3 scripts/compare_builds.py --reference REL14 --candidate CMP puppis_trig_compact
    31 files compared, 0 differ or are missing

The seven released configurations therefore rebuild to the same 186
netlist, DEF, GDS, chain and view files as at release 1.4.

7. Function
===========

The version's RTL passes the twelve runs of release 1.1's patched
testbench at 8 ns, unchanged. ``make lp-gates-ci`` runs the rules of the
66 new gates on all twelve runs (``tb/README.rst``, section 12) with no
error, the copy comparison, and five bad cases, each refused on its own
rule: a copy gate held open, the read gate held open, the copy gates'
enable one data path edge late (which the locked testbench alone passes,
and the copy comparison refuses at case k10), the register file's hold
gate held open and its read data gate held open. The locked ``datapath``
run loads the k=6, k=10 and again k=6 sets into set 37 and starts each, and
its trigger events and ring contents are compared from the first block.
The locked testbench alone passes copies loaded up to 33 data path edges
late, so the copy comparison, not the testbench, shows that the new set is
used from the first block. ``make lp-ci`` checks that the version's
units other than its own five equal release 1.1's copy, that the three
trial patches together give those five units exactly, and the lock of the
version's limits, each with a bad case.

8. Open
=======

* The version is not signed off: only the power and timing checks ran.
  Its views, integration notes, power goal and whole sign-off are the
  second part of release 1.5.
* The sign-off's worst setup path (register-file read data, 0.539 ns)
  is timed 0.59 ns worse than by the flow's extraction (section 5.2).
  The weak driver on its long net is for the second part to mend.
* The gate rules run only on the RTL, at 8 ns and seed 1, with
  ``scan_en`` held at 0. They count the register-file gates' openings per
  APB access, not their edge, and a hold gate enabled one edge late passes
  them. Their two register-file bad cases are also seen at the ports, so
  the testbench alone fails them too.
* The trials' power is measured with the placement estimate at the
  clock-tree stage, and only the version's and the recovery's with the
  sign-off. The trial savings therefore do not add up exactly to the
  routed saving (5.561 mW at the clock-tree stage, 5.532 mW routed).
