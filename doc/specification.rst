==========================================
Puppis-TRIG block specification
==========================================


1. Design
=========

Puppis-TRIG is the trigger equalizer and baseline-restore block of one
channel of the oscilloscope acquisition ASIC. It receives the trigger ADC's
1 GS/s stream as eight 8-bit lanes on each 125 MHz core clock cycle and makes
a trigger decision on every sample, eight samples per cycle, with no stall.

Each block of eight samples passes five units:

1. an input stage with a lane delay line,
2. a block-parallel FIR equalizer,
3. a baseline tracker whose estimate is subtracted from every lane,
4. dual-level comparators with hysteresis and an edge qualifier,
5. a coefficient loader and a capture ring of restored samples.

The block is one flat level, ``puppis_trig``, in IHP SG13G2 with the kit's
standard cells and ten single-port SRAMs. The registers and the memory map
are given in the interface description (Puppis-TRIG interface, section 4).

1.1 Parameters
--------------

The table below lists the sizes that the rest of this document uses.

======================  =======  ==========================================
Name                    Value    Meaning
======================  =======  ==========================================
``TAPS``                6        FIR taps per lane, 4 to 6 allowed
Sample width            8 bits   ADC sample, offset binary
Coefficient width       8 bits   signed tap coefficient
Equalized width ``E``   10 bits  signed equalized and restored sample
Baseline state          20 bits  signed register ``A``
Broadcast baseline      11 bits  signed value ``b``
Ring depth              512      rows of eight samples (4,096 samples)
======================  =======  ==========================================

The coefficient word holds six taps, so the memory map does not depend on
``TAPS``. With ``TAPS`` below 6 the upper taps are stored and ignored.
``TAPS`` is 6, the count that trial synthesis put nearest the planned size
(run 1 in the run records).

1.2 Size
--------

The plan estimated about 31,000 cells, most of them in the FIR's forty
8x8 products. The table below gives the size as measured at ``TAPS`` of 6,
which has 48 products.

================================================  ==========  ======
Quantity                                          Cells       Run
================================================  ==========  ======
Synthesized netlist                               24,119      5
Placed and routed (scan, clock tree, repair)      27,287      5
================================================  ==========  ======

The estimate was high because a product costs fewer cells than it
assumed. One more tap in all eight lanes (eight products with their adder
inputs and pipeline registers) added 2,804 cells in run 1, about 350 a
product. The estimate implies about 580 a product, once the 7,800 cells
outside the products are taken off. Nothing was added to reach the
estimate, and ``TAPS`` of 6 is the top of the accepted range.

2. Data path
============

2.1 Samples and blocks
----------------------

Lane ``i`` of ``adc_data`` is bits ``8i+7:8i`` and carries sample ``8m+i``
of block ``m``. A block is taken in at a rising edge of ``clk_core`` at which
``adc_valid`` is 1 and the acquisition is running (``STATUS.RUN`` is 1). Only
accepted blocks form the sample stream: a cycle with ``adc_valid`` at 0 is a
gap and does not advance the stream, the delay line or the baseline.

The ADC code ``a`` is offset binary. The signed sample is
``x = a - 128``, which is ``a`` with its top bit inverted.

2.2 FIR equalizer
-----------------

For each lane the equalizer forms

``sum(8m+i) = c0*x(8m+i) + c1*x(8m+i-1) + ... + c(T-1)*x(8m+i-T+1)``

where ``T`` is ``TAPS`` and ``ct`` is the signed 8-bit tap ``t`` of the
loaded set. The sum is exact in 19 bits. Samples before the first accepted
block of an acquisition are 0, because the delay line is cleared at start.
The delay line keeps lanes ``9-T`` to 7 of the previous accepted block.

The sum is scaled by the set's shift ``s`` (0 to 15), rounded half up and
saturated to ``E`` bits:

``eq = sat10((sum + r) >>> s)``, with ``r = 2^(s-1)`` for ``s > 0`` and
``r = 0`` for ``s = 0``.

``>>>`` is an arithmetic shift right, and ``satN`` limits a value to
``-2^(N-1)`` and ``2^(N-1)-1``.

2.3 Baseline tracker
--------------------

The baseline state is one signed 20-bit register ``A``, scaled by ``2^k``,
where ``k`` is the set's time constant. ``k`` is clamped to 3 to 10 when it
is loaded (20 minus ``E``), so a stored 0, 1 or 2 acts as 3 and a stored 11
to 15 acts as 10. ``A`` is cleared by reset only.

For each accepted block the lane sum ``S`` is the sum of its eight
equalized samples (13 bits). Counting the accepted blocks of an
acquisition from 0:

* block 0 only fills the delay line and leaves ``A`` alone,
* block 1, the first whose eight lanes all have real FIR history, seeds
  the state: ``A = S << (k-3)``,
* every later block updates it: ``A = sat20(A + S - (A >>> (k-3))``,
  unless the hold of section 2.5 applies, which leaves ``A`` unchanged.

The update approximates eight steps of a first-order tracker with weight
``2^-k``. It agrees at DC, and its block pole ``1 - 2^(3-k)`` is close to the
exact ``(1-2^-k)^8`` for ``k`` of 6 or more (0.875 against 0.882 at ``k`` = 6).
It is the specified behaviour, and the reference model implements it as
written. In steady state ``A`` is the mean sample times ``2^k``.

The broadcast baseline is ``b = sat11(A >>> k)``. The subtraction stage
gives the restored sample of each lane:

``y = sat10(eq - b)``

2.4 Timing of the loop
----------------------

Cycle numbers count from the rising edge that accepts block ``m`` (edge 0).
The result of each stage is in its register after the edge given below.

=====  ===================  ============================================
Edge   Unit                 Register contents after the edge
=====  ===================  ============================================
0      input stage          lanes and ``adc_valid``, as received
1      FIR                  40 products ``ct * x``
2      FIR                  eight sums
3      FIR                  eight equalized samples ``eq``
4      baseline             eight restored samples ``y``, lane sum ``S``
5      comparators, loop    comparator states, updated ``A``; ring row written
6      edge qualifier       first qualified crossing, broadcast ``b``
7      output               ``trig_*`` registers
=====  ===================  ============================================

``A`` is updated at edge 5 of its block from ``S`` and from that block's own
hold decision. The broadcast register loads ``A >>> k`` at every edge, so
``b`` changes at edge 6 of the block that updated ``A``. Block ``j`` subtracts
in the cycle before its edge 4 and so uses the ``b`` loaded at or before its
edge 3. In a stream without gaps, block ``j`` therefore uses ``A`` as it
stood after the update of block ``j-3``. With gaps it uses the value loaded
last before its edge 4.

2.5 Start-up blocks and hold
----------------------------

A block is live if the ``b`` that it subtracts was loaded from ``A`` at or
after the seed. Blocks that are not live serve only the delay line and the
baseline (seed and updates): they reach neither the comparators, the hold
logic, the ring nor the trigger bus. Without gaps, blocks 0 to 3 of each
acquisition are not live and block 4 is the first live one.

The hold keeps a rising signal out of the baseline. A live block is above
the level if any of its restored samples exceeds the upper level ``U``.
A counter of consecutive held blocks is cleared at start. For a live
block that is above the level, the update is skipped and the counter
incremented while the counter is below ``HOLD_LIMIT``; once it has reached
``HOLD_LIMIT`` the update is made and the counter stays. Any other block
updates ``A``, and a live block that is not above the level clears the
counter. ``HOLD_LIMIT`` of 0 disables the hold, so a DC offset above the
level can never lock the loop.

2.6 Comparators with hysteresis
-------------------------------

Each lane compares its restored sample ``y`` with two levels of the loaded
set, an upper level ``U`` and a lower level ``L`` (signed 10 bits), with a
hysteresis ``H`` (0 to 63). Two states run through the samples in order:

* the high state ``h`` is set by ``y > U`` and cleared by ``y < U - H``,
* the low state ``l`` is set by ``y < L`` and cleared by ``y > L + H``,
* otherwise each keeps its value from the previous sample.

The comparisons are exact (no wrap). The states carry from lane 7 of one
live block to lane 0 of the next live block, across gaps and blocks that
are not live. Both are cleared at start. The eight lanes of a block are
resolved together by a parallel prefix; the result is the same as the
sample-by-sample rule.

2.7 Edge qualifier
------------------

A rising crossing occurs at lane ``i`` when ``h`` is 1 after lane ``i`` and
was 0 before it (after lane ``i-1``, or after lane 7 of the previous live
block for lane 0). A falling crossing is the same for ``l``. ``TRIGGER_MODE``
enables rising crossings (bit 0) and falling crossings (bit 1).

For each live block the qualifier finds the lowest lane with an enabled
crossing. A rising crossing wins where both occur in one lane.

2.8 Trigger-event bus
---------------------

The trigger-event registers load at edge 7 of every live block:

==================  ============================================================
Output              Value
==================  ============================================================
``trig_valid``      1 if the block holds an enabled crossing
``trig_slope``      1 for a rising crossing, 0 for a falling one; 0 with no event
``trig_lane``       lane of the first enabled crossing; 0 with no event
``trig_cmp[7:0]``   high state after lanes 7 to 0 (bit ``i`` is lane ``i``)
``trig_cmp[15:8]``  low state after lanes 7 to 0 (bit ``8+i`` is lane ``i``)
==================  ============================================================

In a cycle with no live block at edge 7, ``trig_valid`` is 0 and the other
outputs keep their values. A start clears all ``trig_*`` registers to 0.

An ADC block accepted at edge ``n`` drives ``trig_*`` from edge ``n+7``; a
receiver that samples on ``clk_core`` sees it at edge ``n+8``, so the latency
is 8 cycles, within the limit of 10.

3. Acquisition control
======================

3.1 States
----------

The acquisition is in one of four states, visible in ``STATUS``:

=========  ======================================================================================
State      Meaning
=========  ======================================================================================
Idle       stopped; the ring may be read; loads and window accesses allowed
Run        blocks are accepted; ``STATUS.RUN`` is 1
Drain      stopped, with blocks still in the pipeline; lasts 8 cycles
Start      a start is waiting for a drain, a load or an accepted capture request to read the ring
=========  ======================================================================================

A start (``CONTROL.START``) in Idle clears the delay line, the comparator
and qualifier states, the trigger-event registers, the block counter,
the hold counter, the ring row pointer, ``TRIGGER_POSITION``,
``STATUS.TRIGGERED`` and ``STATUS.WRAPPED``, and enters Run. A start first
makes ``cap_req_ready`` 0. It is held in Drain, during a load, or while an
accepted capture request has not yet read the ring (the 3 cycles after its
acceptance), and its APB access completes only when it acts. Responses
waiting for ``cap_rsp_ready`` do not hold it and keep the data read before
the start.

A stop (``CONTROL.STOP``) in Run clears RUN at once: no later block is
accepted, and the blocks already in the pipeline finish in Drain. They
write their ring rows and drive their trigger events as in Run. After
8 cycles of Drain the block is Idle.

3.2 Capture ring
----------------

Every live block writes its eight restored samples, each sign-extended to
16 bits, into one row of the ring, at edge 5 of the block. Lane ``i`` goes
to SRAM ``u_ring_ram[i]``. Rows are written in order from row 0 after a
start and wrap from 511 to 0, which sets ``STATUS.WRAPPED``.
``RING_POINTER`` holds the next row to be written, which is the oldest row
once the ring has wrapped.

3.3 Trigger and freeze
----------------------

The first trigger event of an acquisition sets ``STATUS.TRIGGERED`` at its
edge 7 and records its ring row and lane in ``TRIGGER_POSITION``. The ring
then freezes once the row ``P`` rows after the trigger row (modulo 512) has
been written, where ``P`` is ``POST_COUNT``. ``POST_COUNT`` below 3 acts as
3, because two more rows can be written before the event leaves the
qualifier.

The freeze acts at the edge that writes that row. RUN is cleared, and the
blocks in stages 0 to 3 are discarded, so no row after it is written and
no event of a later block is driven. Blocks already past the ring write
(edges 5 to 7) still drive their trigger events. The block then drains
like a stop. A freeze in Drain discards stages 0 to 3 as in Run and leaves
the end of the drain unchanged. Later events of the same acquisition also
appear on the bus, but only the first sets ``TRIGGER_POSITION``.

3.4 Capture read port
---------------------

The ring can be read while the block is Idle and no start is pending
(``STATUS.READABLE``). At other times ``cap_req_ready`` is 0, so reads and
writes never meet on one SRAM.

A request carries ``cap_req_addr``: the row in bits 10:2 and the lane
pair ``j`` in bits 1:0. The response word holds lane ``2j`` in bits 15:0
and lane ``2j+1`` in bits 31:16 of that row. Responses return in request
order, one for each accepted request, with ``cap_rsp_valid`` held until
taken. With ``cap_rsp_ready`` held at 1, one request is accepted in every
cycle and a response follows 3 cycles after its request was accepted:
``cap_rsp_valid`` rises at the third edge after the edge that accepted the
request. ``cap_rsp_ready`` may be 0 at any time without loss or repetition.
``cap_rsp_data`` is free while ``cap_rsp_valid`` is 0.

3.5 Coefficient loader
----------------------

``CONTROL.LOAD`` copies set ``SET_SELECT`` from the coefficient SRAM and
the offset SRAM into the tap, shift, level, hysteresis and time-constant
registers, clamping ``k``. The load is refused while running, and held
while draining. The loaded values are stable during every acquisition.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The names below are fixed, because the limits and the SDC use them.

============  =========  =======  ============================================
Clock         Port       Period   Use
============  =========  =======  ============================================
``clk_core``  clk_core   8.0 ns   sample clock divided by eight in the ADC
                                  demultiplexer; all ports but APB
``clk_apb``   clk_apb    20.0 ns  APB bridge; asynchronous to ``clk_core``
shift         clk_core   40.0 ns  scan shift and capture, test modes only
============  =========  =======  ============================================

Three clock gates at the root of ``clk_core`` feed the data path (input
stage to ring write data), the loader with the coefficient and offset
SRAMs, and the capture read logic with the ring SRAMs. The data path gate
is on in Run, Drain and the start cycle. The ring gate is on in Run, Drain
and from the acceptance of a capture request until its last response word
has been taken. The loader gate opens at a load or window request and
stays on until it has ended. The control, synchronizers, gate enables,
the capture request registers and the handshake logic run on the ungated
clock. ``scan_en`` is the test enable of every gate.

In ``test_mode`` the APB domain is clocked from ``clk_core`` through a test
clock multiplexer.

4.2 Resets
----------

``rst_core_n`` and ``rst_apb_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. In
``test_mode`` the port drives the reset directly.

The core reset has a clocked copy, which asserts two ``clk_core`` edges
after ``rst_core_n`` falls and is released together with the core reset,
two edges after the synchronizer. It resets every register whose output
reaches an SRAM input: the loader's sequencer, the capture request
registers, the acquisition states, the ring pointer and the restored
samples with their write flag. An SRAM access already set up when the
reset comes therefore completes at the next edge, and no SRAM input
changes between clock edges.

A core reset alone stops any acquisition, clears every core register
(control values, loaded set, pointers and status), and drives
``cap_req_ready`` and ``trig_valid`` low; ADC data are ignored. SRAM
contents are kept. The APB domain sees it through a core-in-reset flag,
set asynchronously by ``rst_core_n``, released through two ``clk_apb``
stages, and passed through two more ``clk_apb`` stages before the bridge
uses it. While the flag is set, every APB access completes after one wait
state with ``apb_pslverr`` and no effect, and an access waiting for the
core ends the same way. After its reset the core acts on a request only
once it has seen the flag set and cleared again, through a two-stage
synchronizer of its own, so a request that the bridge issued before it saw
the reset never reaches the core. At the specification's clocks the flag
stays set for at least 60 ns after ``rst_core_n`` rises, and the core
samples it within 40 ns.

An APB reset alone leaves the acquisition running with its last settings,
because every control value lives in core registers. During it
``apb_pready`` is 0, so no transfer is accepted, and after it an access
already in its access phase is served from the start.

4.3 Modes
---------

==========  =============  ============  =======================================
Mode        ``test_mode``  ``scan_en``   Clocks
==========  =============  ============  =======================================
func        0              0             ``clk_core`` 8 ns, ``clk_apb`` 20 ns
shift       1              1             ``clk_core`` 40 ns, both domains
capture     1              0             ``clk_core`` 40 ns, both domains
==========  =============  ============  =======================================

In capture mode both domains run from ``clk_core``, so paths between the core
and APB registers become same-edge paths between two branches of one tree.
They are timed there for setup and hold at both corners.

Full scan uses 8 chains, balanced within 10% of the longest, stitched by
placement. No chain ends on a synchronizer's first stage.

``scan_en``, ``scan_in`` and ``scan_out`` have a budget of 3.2 ns against
the 40 ns test clock. ``scan_en`` falls after the last shift edge and
rises after the capture pulse of every pattern, so the shift mode times it
into every scan flop and every clock gate's test enable, for setup and
hold at both corners. ``test_mode`` is static, because it changes only
while both resets are asserted, and every mode holds it by case analysis.

5. Timing budgets
=================

Uncertainty is 240 ps for setup and 50 ps for hold in every mode, with 5%
OCV derates, at ``slow_1p08V_125C`` for setup and hold and at
``fast_1p32V_m40C`` for hold.

===============  =========  ===========  ==========
Interface        Clock      Input (ns)   Output (ns)
===============  =========  ===========  ==========
ADC lanes        clk_core   3.2          
Trigger events   clk_core                3.2
Capture port     clk_core   3.6          3.6
APB3             clk_apb    9.0          9.0
===============  =========  ===========  ==========

Budgets count from the mean clock arrival at the registers. Every output is
driven directly by a register, and every input is captured by a register
with no logic in front of it, with one exception: ``cap_rsp_ready`` drives
the load enable of the two-entry response skid buffer directly, because a
registered ready cannot tell a taken word from a refused one at full rate.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 3:2 rectangle, wide east-west, at 52% utilization, where
utilization is standard-cell area plus SRAM area over core area. The core
area is derived from synthesis as follows (run 5 in the run records). The
growth allowance is the one measured from synthesis to the routed layout
in run 4.

==========================================  ==============
Quantity                                    Value
==========================================  ==============
Standard-cell area after synthesis          335,628 um2
Scan flops in place of plain flops          +38,480 um2
Repair and clock tree allowance             x 1.07
SRAM area (ten macros)                      592,297 um2
Core area at 52%                            1,906,007 um2
Core (width x height)                       1,697.8 x 1,122.7 um
Die (width x height)                        1,717.9 x 1,145.3 um
==========================================  ==============

The outline was fixed at RTL freeze, with the RTL of commit ebfbfe9.

6.2 Macros
----------

Every SRAM has its pins on the bottom edge and blocks Metal1 to Metal4, so
only Metal5 crosses it. The placement below follows the data flow.

=========================  ======================================================
SRAMs                      Placement
=========================  ======================================================
``u_ring_ram[0..3]``       south-west corner, lower row, mirrored (MX), pins up
``u_ring_ram[4..7]``       above them, R0, pins down, across a channel of about
                           100 um that holds the ring registers and opens east
``u_coef_ram``             north edge from the west corner, R0, pins facing the FIR
``u_offs_ram``             north edge east of ``u_coef_ram``, R0
=========================  ======================================================

Macros are 40 um apart, with halos of 40 um (10 um on the channel side of
the ring rows) and soft blockages over the gaps, so the placer keeps the
gaps free for routing.

6.3 Pins
--------

No pin lies within the span of an SRAM on the same edge, because only
Metal5 crosses an SRAM and it runs east-west.

===================================  ======================================================
Interface                            Edge and order
===================================  ======================================================
ADC lanes, ``clk_core``,             west, lane 0 to the south, clock and reset in the
``rst_core_n``                       middle of the ADC pins
Test pins                            north, east of ``u_offs_ram`` and its halo
Trigger events                       north, east of the test pins, toward the north-east
Capture port, APB, ``clk_apb``,      south, east of the ring SRAMs
``rst_apb_n``
East edge                            no pin and no macro, kept for the ECO revision
===================================  ======================================================

The trigger-event registers are placed in the north-east corner, about
300 um from both edges, so the ECO revision's longest new route is short.

6.4 Power grid
--------------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the block's supply pins. Every rail is joined
to each TopMetal1 strap of its net by a via stack. The Metal5 straps lie
midway between two rails and overlap none, because a rail under a strap
of its own net would get no stack. Metal5 straps cross every SRAM's
Metal4 supply pins. TopMetal2 is left to the chip. Signals route on
Metal1 to Metal5.

7. ECO revision
===============

The ECO revision moves the trigger-event bus to the east edge and raises
two port budgets, because the timebase block beside Puppis-TRIG moves in
the chip's next floorplan. Function, clocks, the clock network, scan and
every other pin stay as in the base revision, so both revisions can be
delivered from one frozen design.

7.1 Changes
-----------

The table below lists what the revision changes.

==============================  ==========================  ==========================
Item                            Base revision               ECO revision
==============================  ==========================  ==========================
Trigger-event pins (21)         north edge, Metal2          east edge, Metal3
ADC input budget                3.2 ns                      4.0 ns
Trigger-event output budget     3.2 ns                      4.4 ns
Trigger-event port buffers      at the north pins           at the east pins
==============================  ==========================  ==========================

The budgets count from the mean clock arrival at the registers, as in
section 5, and hold in func, shift and capture. Every other budget, the
clocks, the uncertainty and the OCV derates are those of the base.

7.2 Trigger-event pins
----------------------

The pins lie in the north half of the east edge, facing the trigger-event
register region, whose centre is 300 um from the north and east edges
(y = 845.3 um). They keep the order of the base revision, read from the
north-east corner, so ``trig_valid`` is the northmost pin. Each pin is
0.72 x 0.20 um on Metal3, like the west-edge pins, with its centre at
x = 1,717.56 um. Positions are pin centres, counted from the die's south
edge.

=================  ==========  =================  ==========
Pin                y (um)      Pin                y (um)
=================  ==========  =================  ==========
``trig_valid``     890.40      ``trig_cmp[7]``    840.00
``trig_slope``     886.20      ``trig_cmp[8]``    835.80
``trig_lane[0]``   882.00      ``trig_cmp[9]``    831.60
``trig_lane[1]``   877.80      ``trig_cmp[10]``   827.40
``trig_lane[2]``   873.60      ``trig_cmp[11]``   823.20
``trig_cmp[0]``    869.40      ``trig_cmp[12]``   819.00
``trig_cmp[1]``    865.20      ``trig_cmp[13]``   814.80
``trig_cmp[2]``    861.00      ``trig_cmp[14]``   810.60
``trig_cmp[3]``    856.80      ``trig_cmp[15]``   806.40
``trig_cmp[4]``    852.60
``trig_cmp[5]``    848.40
``trig_cmp[6]``    844.20
=================  ==========  =================  ==========

The pitch is 4.2 um, ten Metal3 tracks. The span from 806.4 to 890.4 um
lies between the chip's TopMetal2 straps at 800 um (VSS) and 900 um (VDD),
so no pin sits under a strap that the chip places over the block's edge.

7.3 Frozen scope
----------------

The revision may not change:

* the netlist's function, so the ECO netlist must prove equivalent to the
  base revision's routed netlist,
* the clock network: no clock buffer, clock gate or clock multiplexer
  added, removed, resized or moved, and the same sinks on every clock net,
* the scan chains and their order,
* the outline, and the shape, edge and order of every pin but the 21
  trigger-event pins.

At most 400 cells may be added, removed, resized or moved in total. Fill
cells are counted in the revision's own report but not against this
limit.

7.4 Build
---------

``make eco`` builds the revision from the base revision's routed database,
after make has rebuilt that database from the frozen files. It first times
the base database with the revision's budgets and the pins moved, with no
other edit (run 6). It then moves the 21 pins, moves each trigger-event
port buffer to the row of its pin, 4 um inside the core's east edge,
removes only the fill cells under the buffers' new places, legalizes the
buffers with every other cell locked, and routes again the 42 nets on the
moved buffers. The gaps at the buffers' old places are filled again.

Nothing else is edited, because the what-if timing of run 6 showed no
failing endpoint in any mode or corner. The port buffers are moved so that
each pin keeps a short port net and the drive it had in the base revision.

7.5 Checks
----------

The revision is signed off with its own configuration,
``signoff/puppis_trig_eco.toml``, which holds the specification's limits,
the two raised budgets, a frozen table against the base's routed layout
and the limit of 400 cells touched. The project's own checks run on the
revision's netlist and parasitics as on the base: the scan shift through
all eight chains, the four-state check and the idle power. ``make
clock-network`` compares the clock network of both databases cell for
cell.


8. Pre-trigger arming (release 1.1)
===================================

Release 1.0 takes the first enabled crossing of an acquisition as its
trigger, even a few blocks after the start, so the frozen ring can hold
far less history before the trigger than the acquisition controller
asked for. Release 1.1 adds pre-trigger arming: a crossing counts only
once enough ring rows of the acquisition have been written. The change is
made as an ECO on the routed database of each revision of release 1.0
(section 8.7). Release 1.0 stays as it is and still builds.

8.1 What the change adds
------------------------

* The register at 0x00C gains the field ``PRE_COUNT`` in bits 24:16
  (reset 0) beside ``POST_COUNT`` in bits 8:0. A read returns both
  fields, other bits 0. A write sets both fields from bits 24:16 and
  8:0 of the written word. As for every setting, a write in Run, in
  Drain or with a start pending is an error and has no effect. The
  register page keeps its decode (0x000 to 0x01F), so the APB bridge is
  not changed. Software that writes ``POST_COUNT`` with bits 24:16 clear
  keeps the behaviour of release 1.0.
* ``STATUS`` gains bit 7, ``ARMED`` (section 8.4).
* Nothing else changes: ports, clocks, modes, the other registers and
  the timing of every output.

8.2 The rule per block
----------------------

For a live block (section 2.5), let ``R`` be the number of ring rows
written in the current acquisition before the block's own row: the ring
row pointer before the block's write while ``STATUS.WRAPPED`` is 0, and
512 once it is 1. The block is **armed** when ``R >= PRE_COUNT``.

The decision is made at edge 5 of the block, the edge that writes its
row, from the pointer and ``WRAPPED`` as they stand before that edge.
Blocks that are not live write no row, so they neither count nor are
armed; gaps in ``adc_valid`` therefore delay arming by as many blocks as
they hold. Without gaps the live blocks of an acquisition write rows 0,
1, 2 and so on, so with ``PRE_COUNT`` = ``N`` the blocks that write rows
0 to ``N-1`` are not armed and the block that writes row ``N`` is the
first armed one. With ``PRE_COUNT`` at 0 every live block is armed, and
acquisitions behave as in release 1.0.

8.3 Blocks that are not armed
-----------------------------

The comparators and the qualifier run in a live block that is not armed
exactly as in an armed one: the high and low states are updated, carried
to the next live block and used to find crossings (sections 2.6 and 2.7).
Only the outcome is dropped. At the block's edge 7:

* ``trig_valid``, ``trig_slope`` and ``trig_lane`` take their no-event
  values (0, 0 and 0), whatever crossings the block holds,
* ``trig_cmp`` loads the block's comparator states as usual,
* no trigger event occurs: ``STATUS.TRIGGERED``, ``TRIGGER_POSITION``
  and the freeze (section 3.3) are left alone.

A crossing ignored in a block that is not armed does not appear again
later: a state that is already set makes no new crossing until it has
been cleared and set again. The first trigger event of an acquisition is
therefore the first enabled crossing in an armed block.

8.4 ``STATUS.ARMED``
--------------------

``ARMED`` reads 1 from the edge at which the first armed block of the
acquisition drives its trigger-event registers (its edge 7, whether or
not it holds a crossing) until the next start, which clears it as it
clears ``TRIGGERED`` and ``WRAPPED``. An armed block that finishes in
Drain sets it too. A core reset clears it.

After a 1.0 acquisition that triggers, ``STATUS`` therefore reads 0x98 in
release 1.1 against 0x18 in release 1.0: ``ARMED`` is the only difference
that software sees at ``PRE_COUNT`` of 0.

8.5 Pipeline
------------

The decision is one more stage bit beside ``compare_live``, loaded at
edge 5 from the ring pointer, ``WRAPPED`` and ``PRE_COUNT``, so the
pointer's later advance by the following blocks cannot change it. At
edge 6 the qualifier uses it in a live term of its own, armed and live,
which enables only the event, its lane and its slope, and loads a second
qualifier bit that sets ``ARMED`` at edge 7. The live term that loads
``trig_cmp`` is left as it was. The change adds logic on the qualifier's
event path only, none on the baseline loop or the SRAM read paths. The
table below lists the three new stage registers, which run on the data
path clock.

=====  ======================  ===========================================
Edge   Register                Contents after the edge
=====  ======================  ===========================================
5      arming decision         ``WRAPPED`` or pointer >= ``PRE_COUNT``,
                               loaded at every data path edge
6      qualifier armed         live and armed; cleared by a start
7      ``STATUS.ARMED``        set by the qualifier bit, held until a
                               start clears it
=====  ======================  ===========================================

8.6 History kept by the frozen ring
-----------------------------------

The ring freezes at the write of the row ``P`` rows after the trigger
row, where ``P`` is max(``POST_COUNT``, 3) (section 3.3). The frozen ring
then holds the trigger row, the ``P`` rows after it and at most
``511 - P`` rows before it. Since the trigger row comes after at least
``PRE_COUNT`` written rows, the history before the trigger is at least
``PRE_COUNT`` rows while ``PRE_COUNT`` is at most ``511 - P``. Once
``PRE_COUNT`` is at least ``512 - P``, the ring holds less history than
asked: ``511 - P`` rows before the trigger row. For example, with
``POST_COUNT`` of 0 (acting as 3) and ``PRE_COUNT`` of 510, the trigger
row is at least 510 and the freeze writes row ``T + 3`` modulo 512, so
508 rows before the trigger are kept.

8.7 Reset, start and revisions
------------------------------

A core reset clears ``PRE_COUNT``, ``ARMED`` and both stage bits; an APB
reset alone changes none of them. A start clears ``ARMED`` and the
qualifier bit, and the ring pointer and ``WRAPPED`` as before, so every
acquisition counts its rows from 0.

The change is built as two revisions, one from each revision of release
1.0: ``puppis_trig_arming`` from the base revision and
``puppis_trig_eco_arming`` from the ECO revision, with the pins and
budgets of the revision that each starts from.

8.8 Build by ECO
----------------

The change is made on the routed database of each revision of release
1.0, so that both revisions keep their floorplan, clock tree and routing.
``make arming`` applies ``eco/arming/rtl.patch`` to a copy of ``rtl/``,
synthesizes the copy and writes a cell plan for each revision from that
netlist and the revision's routed netlist. It then adds the planned
cells to the routed database, legalizes them with every other cell
locked and routes the touched nets again. The table below gives the plan
by unit (run 10).

==================  =========  =====  =============================================
Unit                Registers  Gates  Placed next to
==================  =========  =====  =============================================
Register file       9          44     ``POST_COUNT`` and the read data registers
Ring pointer        0          25     the ring pointer, at the channel mouth
Comparators         1          0      ``compare_live``
Edge qualifier      2          8      the qualifier, north-east of the ring pointer
Total               12         77
==================  =========  =====  =============================================

The gates of the arming decision are copied from the resynthesized
netlist, whose leaves are registers of both netlists. The other gates are
laid out by hand against the routed netlist. ``PRE_COUNT`` loads with the
write enable of ``POST_COUNT``. The read data take the new fields through
an and2 on one input of the read multiplexer of each bit, and the event,
its lane and its slope through an and2 at their D inputs. No existing cell
is removed, resized or moved, and fill cells give way only around the
new cells.

The new registers are scan flops. They hang on existing leaf nets of
their own clock (``clk_core`` for ``PRE_COUNT``, the data path gate for
the three stage registers) that can take another sink within the fanout
limit of 8, on existing reset and scan enable nets, and each follows the
nearest chain register that is not a synchronizer stage, in the shorter
chain where two lie close. The existing registers keep their chain order.
The chains then hold 332 to 339 registers, within 2% of their mean.

8.9 Frozen scope and checks
---------------------------

Each revision with arming is signed off with its own configuration
(``signoff/puppis_trig_arming.toml`` and
``signoff/puppis_trig_eco_arming.toml``) against the routed layout of the
revision that it starts from. The table below gives what stays frozen and
how it is checked.

===========================  ==============================================  ==============================
Item                         Rule                                            Check
===========================  ==============================================  ==============================
Ports, pins, outline         unchanged                                       sign-off ``frozen``
Placement                    no start cell moved or removed                  sign-off ``frozen``
Clock network                no clock buffer or gate changed, and only the   sign-off ``frozen``
                             12 named registers added as sinks               (``clock_tree``),
                                                                             ``make arming-clock-network``
Scan chains                  existing registers in their order, chains       scan shift on the netlist
                             within 10%
Function                     equivalent to the patched RTL resynthesized     sign-off ``equiv``,
                                                                             ``make arming-equivalence``
Cells touched                at most 400 added, removed, resized or moved    sign-off goal ``cells_touched``
Requirements, section 3      as for the revision that it starts from         the whole sign-off
===========================  ==============================================  ==============================

9. 150 MHz grade (release 1.2)
==============================

The grade ``puppis_trig_150`` pairs the block with a 1.2 GS/s trigger ADC,
whose demultiplexer gives the same eight lanes on a 150 MHz clock. It is a
drop-in for the base revision's slot on the chip: the die, the pins and
their order and the supply pins are those of the base revision, with the
trigger events on the north edge. It has release 1.1's function, arming
included, and is built from its RTL through the whole flow as a sign-off
configuration of its own.

9.1 Clocks and targets
----------------------

The table below gives the clocks of the grade. Every other target of
sections 4 and 5 holds unchanged, the port budgets included as absolute
times, and the crossings and the reset release keep a maximum delay of one
core period.

============  =========  ========  ============================================
Clock         Port       Period    Use
============  =========  ========  ============================================
``clk_core``  clk_core   6.666 ns  sample clock divided by eight, 150 MHz
``clk_apb``   clk_apb    20.0 ns   APB bridge; asynchronous to ``clk_core``
shift         clk_core   40.0 ns   scan shift and capture, test modes only
============  =========  ========  ============================================

The standard cells may take at most 53% of the base revision's core with
the SRAMs, which leaves them 417,900 um2 (the base revision has 401,140).

9.2 Two-cycle coefficient and offset reads
------------------------------------------

The coefficient and offset SRAMs need 6.74 to 6.77 ns from their clock to
valid data at the slow corner, more than a core period. The loader of the
grade therefore reads them in two cycles. Edges count from the one that
accepts a load or window request (edge 0).

=====  ====  =================================================================
Edge   Step  Action
=====  ====  =================================================================
0      0     request accepted; address, enable and write data registered
1      1     SRAM access (read, or write for a window write)
2      2     no access; address held
3      3     ``coef_word`` and ``offset_word`` load the SRAM outputs
4      4     set loaded into the tap and level registers, or window data
               returned; loader idle again
=====  ====  =================================================================

The word registers load only at edge 3. The SRAM outputs change only after
an access edge, and the next access can come at edge 6 at the earliest, so
the func constraints carry a multicycle of 2 for setup and 1 for hold from
the clock pins of the two SRAMs to the word registers, and on no other
path. The assertion ``two_cycle_read`` in the loader states the rule (a
word load only two edges after an access, no access at the edge between,
the address held) and fails any simulation that breaks it. Synthesis
leaves it out.

9.3 What the ports see
----------------------

A load or a coefficient or offset window access takes one more core
cycle than in release 1.1 (five edges against four). The APB handshake
and ``STATUS.LOADING`` absorb it:

* a window access can see one more ``apb_pready`` wait state, since its
  acknowledge leaves the core one cycle later,
* ``STATUS.LOADING`` stays set one cycle longer, and a START held behind a
  load acts one edge later.

Everything else at the ports is release 1.1's, cycle for cycle. A trigger
event leaves 8 cycles after its ADC block, a capture response follows 3
cycles after its request is accepted, one request is accepted in every
cycle, and block ``j`` subtracts ``A`` as it stood after the update of
block ``j-3``.

9.4 Pipeline
------------

The data path keeps the stages of section 2.4, edge for edge, so the table
below equals release 1.1's. The SRAM reads of the loader are the only
paths whose cycle count changes (section 9.2). The rounding constant of
the FIR stays in the edge-2 sum.

=====  ===================  ============================================
Edge   Unit                 Register contents after the edge
=====  ===================  ============================================
0      input stage          lanes and ``adc_valid``, as received
1      FIR                  40 products ``ct * x``
2      FIR                  eight sums
3      FIR                  eight equalized samples ``eq``
4      baseline             eight restored samples ``y``, lane sum ``S``
5      comparators, loop    comparator states, updated ``A``; ring row written
6      edge qualifier       first qualified crossing, broadcast ``b``
7      output               ``trig_*`` registers
=====  ===================  ============================================

The capture ring is still read in one cycle into ``lane_word``. Its SRAMs
are clocked about 1.0 ns ahead of their registers, against 0.6 ns for the
coefficient and offset SRAMs, and the ring read must keep at least 5% of
the period (0.333 ns) of setup slack at the slow corner after the clock
tree is built.

9.5 Sources
-----------

The grade's source is release 1.1's patched RTL with the grade's own units
laid over it, each a whole file that started from the patched unit. The
grade owns only the loader (``grade/rtl/pt_loader.v``). Every other unit
equals release 1.1's copy byte for byte, which ``make grade-sources-check``
shows.

10. 150 MHz grade in the ECO pinout (release 1.3)
=================================================

``puppis_trig_150_eco`` is the grade of section 9 with the change of
section 7 made on the grade's routed database. It takes the ECO revision's
slot on the chip at 150 MHz, and its pins equal the ECO revision's.

10.1 Changes
------------

The table below lists what the revision changes against the grade.

==============================  ==========================  ==========================
Item                            Grade                       Grade's ECO revision
==============================  ==========================  ==========================
Trigger-event pins (21)         north edge, Metal2          east edge, Metal3, as 7.2
ADC input budget                3.2 ns                      4.0 ns
Trigger-event output budget     3.2 ns                      4.4 ns
Trigger-event port buffers      at the north pins           at the east pins
==============================  ==========================  ==========================

The budgets count from the mean clock arrival at the registers and hold in
func, shift and capture. Each mode's constraint file sources the grade's
file of that mode, so the grade's period, crossing bounds and two-cycle
read exceptions stay in force. The frozen scope is that of section 7.3,
held against the grade's routed layout, and the grade's area budget holds.

10.2 Build
----------

``make grade-eco`` runs the ECO revision's stage of section 7.4 on the
grade's routed database with the grade's layout settings and the
revision's constraints: the pins move, each trigger-event port buffer goes
to the row of its pin, and the 42 nets on the buffers are routed again.
No register moves, because each is a clock sink, a scan link and a load of
the test-mode reset.

The built database is then held to one rule in every mode at both corners
(``grade/eco/port_rule.tcl``). A trigger-event or ADC path with less than
0.1 ns of setup slack is fixed at its cause: for the trigger events the
port buffer's size, then the drive of the register that feeds it, then one
repeater on the longest net from a trigger register to its port buffer;
for the ADC lanes the input buffer's size, with every hold buffer kept.
The stage fails while the rule is broken. On the built revision the worst
trigger path keeps +1.181 ns and the worst ADC path +0.583 ns at the slow
corner in func (run 20), so no fix is made.

10.3 Checks
-----------

The revision is signed off with ``signoff/puppis_trig_150_eco.toml``,
whose final netlist must prove equivalent to the grade's routed netlist.
The project's own checks compare the routed floorplan with
``puppis_trig_eco``'s and the clock network with the grade's, run the scan
shift, the four-state check and the idle power at 6.666 ns on the
revision's netlist, measure the standard-cell area against 417,900 um2 and
repeat the grade's clock report.

11. Compact derivative (release 1.4)
====================================

``puppis_trig_compact`` is the block for a new tapeout of the channel ASIC
on which die area sets the cost. It runs at 125 MHz with the function of
release 1.1, arming included, and the same ports and register map. Only
the storage of the capture ring changes, which gives a smaller die.
Releases 1.0 to 1.3 stay as they are and still rebuild exactly.

11.1 Changes
------------

The restored samples that the ring stores are 10 bits wide, and release
1.1 sign-extends each one to 16 bits before the write (section 3.2). Of
the 128 bits in a row, 48 are therefore copies of a sign bit. The
derivative keeps each row as one 80-bit word in a 512x64 and a 512x16 SRAM
instead of eight 512x16 SRAMs. The table below lists what changes against
release 1.1.

=================================  ==========================  ==========================
Item                               Release 1.1                 Compact derivative
=================================  ==========================  ==========================
Ring SRAMs                         eight 512x16, one per lane  one 512x64, one 512x16
SRAMs in all                       ten                         four
Ring row                           128 bits                    80 bits
Sign extension to 16 bits          before the ring write       after ``lane_word``
Ring SRAMs read by a request       the two of the lane pair    both
=================================  ==========================  ==========================

The ports behave as in release 1.1, cycle for cycle, except
``cap_rsp_data`` while ``cap_rsp_valid`` is 0. A trigger event leaves 8
cycles after its ADC block, a capture response follows 3 cycles after its
request is accepted, and one request is accepted in each cycle. The
derivative is judged at 8 ns by the locked testbench of release 1.1,
unchanged, with its arming runs and gate rules.

11.2 Ring row layout
--------------------

The sample of lane ``i`` is row bits ``10i+9:10i``. Row bits 63:0 are held
in ``u_ring_ram_lower`` and row bits 79:64 in ``u_ring_ram_upper``, which
splits lane 6 between the two SRAMs. The table below gives the place of
each lane.

=====  ========  ==========================================================
Lane   Row bits  SRAM bits
=====  ========  ==========================================================
0      9:0       ``u_ring_ram_lower`` 9:0
1      19:10     ``u_ring_ram_lower`` 19:10
2      29:20     ``u_ring_ram_lower`` 29:20
3      39:30     ``u_ring_ram_lower`` 39:30
4      49:40     ``u_ring_ram_lower`` 49:40
5      59:50     ``u_ring_ram_lower`` 59:50
6      69:60     ``u_ring_ram_lower`` 63:60 (sample bits 3:0) and
                 ``u_ring_ram_upper`` 5:0 (sample bits 9:4)
7      79:70     ``u_ring_ram_upper`` 15:6
=====  ========  ==========================================================

The derivative has four kit SRAMs, each behind the wrapper of its size.
The coefficient and offset SRAMs are those of the block.

====================  ===============================  ===============  ============================
Instance              Macro                            Size (um)        Contents
====================  ===============================  ===============  ============================
``u_coef_ram``        RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  512 coefficient sets
``u_offs_ram``        RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  512 offset words
``u_ring_ram_lower``  RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  ring row bits 63:0
``u_ring_ram_upper``  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  ring row bits 79:64
====================  ===============================  ===============  ============================

Section 3.2 otherwise holds for the derivative.

11.3 Write and read
-------------------

A live block writes its row at edge 5, the edge of release 1.1's ring
write. Both SRAMs are written at the row pointer with a full write mask.

A capture read reads both SRAMs at the requested row. Their outputs load
the 80-bit register ``lane_word`` at their pin edges, with no logic in
front of it. The lane-pair select and the sign extension to 16 bits come
after that register. The response word holds lane ``2j`` in bits 15:0 and
lane ``2j+1`` in bits 31:16, bit for bit the word of release 1.1. The read
path keeps the stages, the handshake and the ring clock gate of sections
3.4 and 4.1.

11.4 Memory list and targets
----------------------------

The derivative departs from the memory list of the requirements, section
1, which names eight 512x16 ring SRAMs, one per lane and ten SRAMs in all.
That list stays the one of the block and its revisions (the plan review,
finding F3).

Every target of the requirements, section 3, holds for the derivative as
for the base revision at 125 MHz. The table below lists them.

======================  ============================================================
Target                  Value
======================  ============================================================
Port budgets            ADC 3.2 ns, trigger events 3.2 ns, capture 3.6 ns, APB 9 ns
Crossings               maximum delay of one core period (8 ns)
Uncertainty             240 ps setup, 50 ps hold, with 5% OCV at both corners
Idle power              at most 15% of full load
Scan                    8 chains within 10% of the longest
Layers                  signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
Static IR drop          at most 3% per rail
Physical checks         DRC and LVS clean
Latency                 at most 10 cycles
======================  ============================================================

The ring read now comes from a 512x64, the macro of the coefficient SRAM,
whose access time at the slow corner is longer than that of the 512x16. It
must keep at least 5% of the period (0.4 ns) of setup slack at the slow
corner after the clock tree is built. The derivative has no 150 MHz grade,
because the one-cycle read of a 512x64 failed at 6.666 ns (run 15) and one
request in every cycle leaves no room for a two-cycle read.

11.5 Floorplan
--------------

The outline is the 3:2 rectangle, wide east-west, that 52% utilization
gives to the standard cells and SRAMs of the derivative. It is derived
from the first synthesis of the derivative as in section 6.1, with core
margins of 10.08 um, and fixed at RTL freeze (section 11.7). The table
below gives the outline that run 24 derived from 334,419 um2 of
synthesized cells, 37,957 um2 added by the scan swap, 7% growth and
425,234 um2 of SRAMs.

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
Core (width x height)                       1,550.40 x 1,024.38 um
Die (width x height)                        1,570.56 x 1,047.06 um
Planned utilization                         51.9%
==========================================  ==========================

The macros are placed as follows.

======================  ======================================================
SRAMs                   Placement
======================  ======================================================
``u_coef_ram``          north edge from the west corner, R0, pins facing south
``u_offs_ram``          north edge east of ``u_coef_ram``, R0
``u_ring_ram_lower``    south edge from the west corner, mirrored (MX), pins up
``u_ring_ram_upper``    south edge east of ``u_ring_ram_lower``, MX, pins up
======================  ======================================================

The ring write registers and ``lane_word`` are placed along the pin edges
of the ring row, and the capture read logic at its east end. Macros are
40 um apart, with halos and soft blockages as in section 6.2. Because the
cells are denser outside the macros than in the base revision, congestion
is judged at global route before the placement is fixed in detail.

Pins keep the edges and orders of section 6.3. The test pins lie east of
``u_offs_ram`` and its halo, and the capture and APB pins east of the ring
row. No pin lies within the span of an SRAM on its edge. The east edge has
no pin and no macro and is kept free for the pin move of the ECO revision.
The power grid is built as in section 6.4, with the same layers and strap
pitch.

No spare cells are placed (the plan review, finding F1). A later fix adds
or resizes cells on the routed database of the derivative, as the ECOs of
releases 1.0 and 1.1 did.

11.6 Sources and build
----------------------

The source of the derivative is the patched copy of release 1.1 with
``compact/rtl/pt_ring.v`` laid over it, and the ring unit is the only unit
that it owns. ``make compact-sources-check`` shows in CI that each other
unit equals the 1.1 copy byte for byte, and its bad case,
``make compact-sources-check-bad``, must be refused. The SRAM wrappers are
used as they are.

The base revision's stage scripts, constraints and settings are reused,
except that the derivative has its own floorplan script and settings
(``compact/floorplan.tcl`` and ``compact/settings.tcl``), because the base
floorplan script places the ring by its eight instance names. Every stage
script and check that counts or names the SRAMs reads the count and
arrangement from the configuration's settings. The defaults leave the
released configurations unchanged (the plan review, finding F2), and the
six of them must rebuild to the same netlists, layouts and views as at
release 1.3. The floorplan check of the derivative has a bad case that it
must refuse.

The released power settings place the chip's feed points over the base
revision's die, partly beyond the derivative's outline. The derivative
therefore has separate power settings, with feed points taken from its
grid at the same pitch (the plan review, finding F4). It is signed off
with ``signoff/puppis_trig_compact.toml``, which has no frozen table
because the layout is new.

11.7 RTL freeze
---------------

The first full pass (run 26) called for no RTL change, so the RTL of the
derivative is frozen at commit 2c8a850, the last change of
``compact/rtl/pt_ring.v``. The table below gives the routed design at the
freeze. The outline of section 11.5 is kept, and a later RTL change of
the derivative needs a reason from a report, a review or a failing test.

==========================================  ===========================
Quantity                                    Value
==========================================  ===========================
Commit                                      2c8a850
Standard-cell area                          395,793 um2
SRAM area                                   425,234 um2
Sum                                         821,027 um2
Core                                        1,550.40 x 1,024.38 um
Die                                         1,570.56 x 1,047.06 um
Utilization                                 51.70%
==========================================  ===========================

12. Low-power version (release 1.5)
===================================

``puppis_trig_lp`` is the base revision with the function of release 1.1
at lower full-load power, built from RTL through the whole flow as a
drop-in for the base revision's slot. Its die, pins and their order,
supply straps, feed points and macro places are those of
``puppis_trig_arming``, and the mean clock arrival at the registers of each
clock must stay within 50 ps of release 1.1's at the slow, typical and
fast corners (``clk_core`` 1.671, 1.091 and 0.758 ns, ``clk_apb`` 0.872,
0.550 and 0.371 ns). Releases 1.0 to 1.4 stay as they are and still
rebuild exactly. The memory list of section 1 is kept.

12.1 Where the power goes
-------------------------

Every power figure of the version comes from the sign-off's power check
of the workload at the typical corner with extracted parasitics.
Standard-cell power is the total less the macro group, and it is the one
basis of the version's savings, thresholds and goal. Release 1.1's base
revision takes 48.15 mW, of which 23.51 mW are in the ten SRAMs, so
24.64 mW is the standard-cell baseline (run 30). Glitch power is left out.

Of release 1.1's 2,663 register clock pins, 1,238 are clocked at every
edge of the full-load window while their D input holds. The table below
gives the groups that hold by design. The FIR product registers that hold
(320 of 768) do so because of the workload's coefficient set and are not
counted.

=================================  =========  ==========  ====================================
Group                              Registers  Power (mW)  Why they hold at full load
=================================  =========  ==========  ====================================
Lane-pair and select copies        462        2.545       their sources change only while the
(settings unit)                                           data path clock is stopped
Capture read path (ring unit)      335        1.814       no read is allowed in Run or Drain
Register file (``u_core_regs``)    73         0.396       loaded only by an APB access
=================================  =========  ==========  ====================================

12.2 Clock gates added
----------------------

The version adds 66 clock gates below the three root gates of section 4.1,
each the clock gate wrapper with ``scan_en`` as its test enable. The table
below lists them. Every enable is decoded from registers and from no port.

====================================  =====  =====================  =====================================
Gates                                 Count  Clock in               Open at
====================================  =====  =====================  =====================================
``u_settings.g_pair[j].g_group[g]``   56     data path gate         the start edge (``start``)
``u_settings.u_loop_gate``,           4      data path gate         the start edge (``start``)
``u_broadcast_gate``,
``u_hold_gate``, ``u_mode_gate``
``u_ring.u_read_gate``                1      ring gate              ``capture_busy | response_held``
``u_core_regs.u_rdata_gate``          1      ``clk_core``           the edge that ends an access
``u_core_regs.u_select_gate``,        4      ``clk_core``           the accepted write of that register
``u_count_gate``, ``u_hold_gate``,
``u_mode_gate``
====================================  =====  =====================  =====================================

Loads and settings writes are refused from a start until the drain ends,
and the data path clock runs only from the start edge to the end of the
drain. A settings copy can therefore differ from its source only at the
start edge, which is the one edge at which it is clocked. Each lane pair's
109 copy bits are clocked in 14 groups of at most eight, so that each gate
drives no more registers than a leaf buffer of the tree and adds no level
to it.

The read gate clocks ``lane_word``, the read valids, the response queue
and the skid buffer. The pair selects and the ``cap_rsp_valid`` and
``cap_rsp_data`` register stay on the ring clock, as in release 1.1, so that
they are clocked whatever the read gate's enable.

Every register behind an added gate resets to 0. The mode, which resets
to 01, is therefore kept with bit 0 inverted. A two-state simulator starts
the reset synchronizer low and shows no falling edge of the reset, so a
register behind a closed gate keeps the 0 that it starts with, and a mode
register that reset to 01 read 00 after reset.

The ports behave as in release 1.1, cycle for cycle, except
``cap_rsp_data`` while ``cap_rsp_valid`` is 0. The version is judged at 8
ns by the locked testbench of release 1.1, unchanged, with its arming
runs, the gate rules and the SRAM enable rules. The new gates have rules
of their own (``tb/README.rst``, section 12).

12.3 Candidates and what the trials decided
-------------------------------------------

Each candidate was built from RTL to the clock-tree stage in a build of
its own and measured against a reference built the same way from release
1.1's RTL and settings (run 30). Sizing recovery was judged on the routed
version instead. A candidate that saves less than 1% of the reference's
standard-cell power is dropped. The table below gives the result.

==============================  ===============  =========================================
Candidate                       Saving           Decision
==============================  ===============  =========================================
Lane-pair copy gates            2.24 mW (9.3%)   kept
Capture read path gate          1.98 mW (8.2%)   kept
Register file gates             0.93 mW (3.9%)   kept
Clock tree built for power      0.04 mW (0.2%)   dropped
Sizing recovery after routing   0.01 mW (0.05%)  dropped
==============================  ===============  =========================================

The tree keeps the base revision's settings (cluster size 8, the kit's
fanout limit, and a skew bound of 0.15 ns). Its root gates are placed
among their sinks and its trunks hold delay buffers, which keep the
arrival at the registers at release 1.1's (sections 12.4 and 12.5).

12.4 Targets
------------

Every target of the requirements, section 3, holds for the version as for
the base revision at 125 MHz (section 11.4 lists them). Power is not
bought with margin. No class's worst setup slack after routing at the
slow corner may end below the smaller of its release 1.1 figure and
0.4 ns, the trigger-event and ADC classes keep 1.5 ns and 1.0 ns for the
pin move of the ECO revision, the port registers stay within 300 ps of
their mean, and the hold buffers on the ADC inputs and the SRAM inputs
stay. The mean register clock arrival of each clock stays within 50 ps of
release 1.1's at the slow, typical and fast corners, both measured on the
sign-off's parasitics. The limits carry a goal on standard-cell power at
full load of at most 19.7 mW, at least 20% below release 1.1's 24.64 mW.

12.5 Timing closure
-------------------

Sign-off's extraction scales every capacitance by 1.12 at the slow corner
and by 0.88 at the fast one, and takes the technology LEF's 20 ohms a
cut. The stages of the base revision time every corner with the rules'
nominal capacitance and with the 2 ohms a cut that the platform's wire
settings leave in the database. In run 30 the version's worst path, from
``u_loader.high_word`` to ``u_core_regs.bus_rdata[6]``, had +1.13 ns in
the flow and +0.54 ns at sign-off. It ran through an ``a22oi_1`` that
drove 0.6 mm of read wire at a slew of 1.28 ns, which the library's limit
of 2.5 ns let stand and which timing repair, acting only on negative
slack, never reached.

The version's settings therefore scale the estimates of each corner by
sign-off's factors once the tree is built, and the extraction after
routing takes the LEF's layers and each corner's factor. The tree itself
is built on the platform's values, as in release 1.1, to keep its
insertion delay. Design repair after placement keeps 60% of the slew
limit in hand, which holds every net under 1.0 ns at the slow corner.

The placer leaves clock nets out, so it puts each root gate beside its
enable logic, 1.35 mm east of the ``clk_core`` pin and 260 to 430 um east
of the centre of its clock sinks. The registers are balanced against the
ring, coefficient and offset SRAMs, which are clocked 0.6 ns ahead of
them, and from there the tree reached the farthest SRAM over 1.8 mm.
Before the tree is built, the three root gates are therefore placed one
row apart at the centre of the datapath gate's 1,431 clock sinks, where
the trunk from the pin is 1.0 mm long. The trunk's inverters are of drive
8 at the port and 16 after it, as in release 1.1's tree, because the
builder sizes them by load alone. One buffer of drive 2 at the
``clk_core`` pin and two at the ``clk_apb`` pin give back the delay that
the shorter trunk saves, so that both clocks arrive as in release 1.1.
The released configurations keep their settings.

12.6 Checks
-----------

The version is signed off by the whole sign-off run of
``signoff/puppis_trig_lp.toml``, whose ``[frozen]`` table holds the ports,
pins, pin order and outline of release 1.1's routed base revision. The
checks of the project listed below run in ``make lp-signoff``, each with a
bad case that must fail.

==============================  ==========================================================  ===================================
Check                           Judges                                                      Bad case
==============================  ==========================================================  ===================================
``lp-final-floorplan``          outline, rows, tracks, pins in order, supply straps,        ``trig_valid`` moved on the north
                                macros and regions against release 1.1's routed base        edge
                                revision, and the feed points against the base revision's
``lp-routed-check``             utilization of 52% within one point, macros, halos, pin     fill counted as decoupling cells
                                sides, trigger-event registers, chains within 10% and
                                layers
``lp-netlist-checks``           scan shift through all eight chains, four-state reset and   a broken chain, an unknown
                                the idle ratio of at most 15%, on the sign-off's netlist    ``apb_pslverr``, a busy idle window
``lp-scan-gate-bad``            the shift through the added gates' test enables             a copy gate's test enable tied low
``lp-clock-report``             the built SRAM leads, every gated branch and the ring       the routed version at the 150 MHz
                                read's slack of at least 5% of the period                   grade's period
``lp-arrival``                  the mean register clock arrival of each clock, within       release 1.1's arrivals 60 ps earlier
                                50 ps of release 1.1's at three corners
``lp-floors``                   each class's worst setup slack at the slow corner on the    the floor of FIR edge 2 at 3 ns
                                sign-off's parasitics against its floor (section 12.4)
``views-check-lp``              the timing models against the block at its pins             scaled and lost arcs
``lp-gates-ci``,                the rules of the added and root gates and of the SRAM       section 12 of ``tb/README.rst``
``lp-gate-rules``,              enables on the version's RTL
``lp-sram-enables``
==============================  ==========================================================  ===================================
