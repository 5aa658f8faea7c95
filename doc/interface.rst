==========================================
Puppis-TRIG interface
==========================================


1. Overview
===========

Puppis-TRIG has four interfaces: the ADC lane bus, the trigger-event bus,
the capture read port and an APB3 slave. All but APB are timed to
``clk_core``. The behaviour behind them is given in the Puppis-TRIG block
specification.

2. Ports
========

The ports are listed below by interface.

==================  ===  =====  =========  ===========================================
Port                Dir  Width  Clock      Meaning
==================  ===  =====  =========  ===========================================
clk_core            in   1                 core clock, 125 MHz
rst_core_n          in   1      async      core reset, active low
clk_apb             in   1                 APB clock, 50 MHz
rst_apb_n           in   1      async      APB reset, active low
adc_data            in   64     clk_core   eight lanes, lane ``i`` in bits ``8i+7:8i``
adc_valid           in   1      clk_core   block valid
trig_valid          out  1      clk_core   block holds an enabled crossing
trig_slope          out  1      clk_core   1 rising, 0 falling
trig_lane           out  3      clk_core   lane of the first crossing
trig_cmp            out  16     clk_core   comparator states, high in 7:0, low in 15:8
cap_req_valid       in   1      clk_core   read request valid
cap_req_ready       out  1      clk_core   read request accepted
cap_req_addr        in   11     clk_core   row in 10:2, lane pair in 1:0
cap_rsp_valid       out  1      clk_core   response valid
cap_rsp_ready       in   1      clk_core   response taken
cap_rsp_data        out  32     clk_core   lane ``2j`` in 15:0, lane ``2j+1`` in 31:16
apb_paddr           in   14     clk_apb    byte address
apb_psel            in   1      clk_apb    select
apb_penable         in   1      clk_apb    access phase
apb_pwrite          in   1      clk_apb    write
apb_pwdata          in   32     clk_apb    write data
apb_prdata          out  32     clk_apb    read data
apb_pready          out  1      clk_apb    transfer ends
apb_pslverr         out  1      clk_apb    transfer failed, no effect
test_mode           in   1      static     test clocking and reset bypass
scan_en             in   1      shift      scan shift enable
scan_in             in   8      shift      scan chain inputs
scan_out            out  8      shift      scan chain outputs
==================  ===  =====  =========  ===========================================

A transfer on the capture ports takes place at a rising edge of
``clk_core`` where valid and ready are both 1. ``cap_req_valid`` may fall
and ``cap_req_addr`` change in a cycle without a transfer. APB3 transfers
follow the AMBA APB protocol; ``apb_paddr[1:0]`` is ignored.

2.1 Revisions
-------------

The block is delivered in two revisions with the same ports and the same
behaviour at them. They differ only in where the trigger-event pins lie
and in two port budgets, as the table below shows. The pin positions and
the derivation are in the Puppis-TRIG block specification, sections 6.3
and 7.

==================  ===============  ===============  ============  ============
Interface           Base edge        ECO edge         Base budget   ECO budget
==================  ===============  ===============  ============  ============
ADC lanes           west             west             3.2 ns in     4.0 ns in
Trigger events      north            east             3.2 ns out    4.4 ns out
Capture port        south            south            3.6 ns        3.6 ns
APB3                south            south            9.0 ns        9.0 ns
Scan pins           north            north            3.2 ns        3.2 ns
``test_mode``       north            north            static        static
==================  ===============  ===============  ============  ============

Release 1.1 adds pre-trigger arming to both revisions as
``puppis_trig_arming`` and ``puppis_trig_eco_arming``, with the pins and
budgets of the revision that each starts from. The ports and their timing
stay as they were. Software sees the field ``PRE_COUNT`` and the status
bit ``ARMED`` (section 4), and the scan chains of release 1.1 hold twelve
more registers in new places.

3. Memory map
=============

The APB address space holds a register page and two SRAM windows.

===============  =============  ==================================================
Address          Name           Contents
===============  =============  ==================================================
0x0000-0x001F    registers      section 4
0x1000-0x1FFF    COEF window    set ``s`` at ``0x1000 + 8s``: low word, then high word
0x2000-0x27FF    OFFSET window  set ``s`` at ``0x2000 + 4s``
other            unmapped       ``apb_pslverr``, no effect; reads return 0
===============  =============  ==================================================

The COEF words of a set are laid out as follows.

=======  =======  ===================================
Word     Bits     Field
=======  =======  ===================================
low      7:0      tap ``c0``, signed
low      15:8     tap ``c1``, signed
low      23:16    tap ``c2``, signed
low      31:24    tap ``c3``, signed
high     7:0      tap ``c4``, signed
high     15:8     tap ``c5``, signed
high     19:16    shift ``s``
high     31:20    stored, not used
=======  =======  ===================================

The OFFSET word of a set is laid out as follows.

=======  =====================================================
Bits     Field
=======  =====================================================
9:0      upper level ``U``, signed
19:10    lower level ``L``, signed
25:20    hysteresis ``H``
29:26    time constant ``k``, clamped to 3 to 10 at load
31:30    stored, not used
=======  =====================================================

SRAM contents are undefined after power-up and are kept through both
resets.

4. Registers
============

Every register lives in the core domain and is reset by ``rst_core_n``. Bits
not listed read 0 and ignore writes.

=======  ================  ====  =======  ===========================================
Offset   Name              Type  Reset    Fields
=======  ================  ====  =======  ===========================================
0x000    CONTROL           W     0        0 START, 1 STOP, 2 LOAD; reads 0
0x004    STATUS            R     0x10     0 RUN, 1 DRAIN, 2 LOADING, 3 TRIGGERED,
                                          4 READABLE, 5 WRAPPED, 6 START_PENDING,
                                          7 ARMED (release 1.1)
0x008    SET_SELECT        RW    0        8:0 set for the next load
0x00C    POST_COUNT        RW    0        8:0 rows after the trigger row (below 3 acts as 3),
                                          24:16 PRE_COUNT, rows written before a
                                          crossing may count (release 1.1)
0x010    HOLD_LIMIT        RW    0        7:0 held blocks at most
0x014    TRIGGER_MODE      RW    1        0 rising enable, 1 falling enable
0x018    TRIGGER_POSITION  R     0        8:0 trigger row, 18:16 trigger lane
0x01C    RING_POINTER      R     0        8:0 next row to be written
=======  ================  ====  =======  ===========================================

5. Collisions and outcomes
==========================

The table gives the outcome wherever two requests can meet on one
register or SRAM. "Error" means that the access completes with
``apb_pslverr`` and has no effect. An access is set up at the ``clk_apb``
edge that ends its setup phase.

=================================================  ====================================================
Case                                               Outcome
=================================================  ====================================================
CONTROL with more than one command bit             error
CONTROL with no command bit                        completes, no effect
START in Run                                       completes, no effect
START in Drain, during a load, or in the 3 cycles  waits until they end, then starts; completes then;
after an accepted capture request                  responses waiting for ``cap_rsp_ready`` do not
                                                   hold it and keep the data read before the start
START with a start pending                         completes once the pending start has acted, with no
                                                   second start
STOP in Idle or Drain                              completes, no effect
LOAD in Run or with a start pending                error
LOAD in Drain                                      waits until Drain ends, then loads
LOAD during a load                                 error
Write to SET_SELECT, POST_COUNT, HOLD_LIMIT or     error
TRIGGER_MODE in Run, Drain or with a start
pending
Write to STATUS, TRIGGER_POSITION or               error
RING_POINTER
COEF or OFFSET window access in Run, Drain,        error
during a load or with a start pending
Register read at any time                          completes with the current value
Capture request in Run, Drain or with a start      not accepted (``cap_req_ready`` is 0)
pending
Capture read against ring write                    cannot meet: writes occur only in Run and Drain
Access to any address while the core is in reset   error
APB access while the APB domain is in reset        not accepted (``apb_pready`` is 0)
Access set up at the first ``clk_apb`` edges       error if set up at the first three edges; error or
after ``rst_core_n`` rises                         served at the fourth; served from the fifth
Access in the first cycle after an APB reset ends  served normally
Write to POST_COUNT with bits 24:16 set, in Idle   sets ``PRE_COUNT`` (release 1.1); no start or
                                                   load follows
Read of POST_COUNT                                 both fields, ``PRE_COUNT`` in 24:16 (release 1.1)
Start with ``STATUS.ARMED`` set                    clears ``ARMED`` with ``TRIGGERED`` and ``WRAPPED``
                                                   (release 1.1)
Core reset with ``PRE_COUNT`` set                  clears ``PRE_COUNT`` and ``ARMED`` (release 1.1)
Core reset during an access waiting for the core   error; nothing of the access acts after the reset,
                                                   and a window write that reached the SRAM before it
                                                   may remain
APB reset during an access                         the access is served again after the reset; it may
                                                   also have acted once before the reset
=================================================  ====================================================
