.. Made by make periods (scripts/period_table.py) from the run logs. Do not edit.

==================================
Testbench runs at clk_core periods
==================================

Each cell gives the result of one run and the aims that it hit of those
that it planned, at seed 1. clk_apb runs at 20 ns in every run. The row
``(measured)`` gives the clk_core period that the bench measured, in ps.
A cell marked ``!`` failed or holds a fault that the list below the
tables gives.

Release 1.2 testbench (grade/design.json)
-----------------------------------------

=============  ==========  ==========
Run            8.0 ns      6.666 ns
=============  ==========  ==========
(measured)     8000        6666
workload       PASS 0/0    PASS 0/0
datapath       PASS 0/0    PASS 0/0
restart        PASS 1/1    PASS 1/1
capture        PASS 0/0    PASS 0/0
apb            PASS 0/0    PASS 0/0
core_reset     PASS 4/4    PASS 4/4
apb_reset      PASS 2/2    PASS 2/2
drain          PASS 3/3    PASS 3/3
seed           PASS 0/0    PASS 0/0
arming         PASS 8/8    PASS 8/8
arming_wrap    PASS 12/12  PASS 12/12
arming_access  PASS 5/5    PASS 5/5
=============  ==========  ==========

Faults
------

None.

24 of 24 runs passed with every aim hit.
