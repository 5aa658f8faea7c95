.. Made by make periods-sweep (scripts/period_table.py) from the run logs. Do not edit.

=====================================
Testbench sweep over clk_core periods
=====================================

Each row gives, for one clk_core period, the runs of each testbench that
passed with every aim hit of those made at seeds 1 and 2, and the aims hit
of those planned. clk_apb runs at 20 ns in every run, and the column
``Measured`` gives the clk_core period that the benches measured, in ps.

=========  ========  ========  ========  ========  ========
Period     Measured  1.0 runs  1.0 aims  1.1 runs  1.1 aims
=========  ========  ========  ========  ========  ========
5.0 ns     5000      18 of 18  20 of 20  24 of 24  70 of 70
5.05 ns    5050      18 of 18  20 of 20  24 of 24  70 of 70
5.1 ns     5100      18 of 18  20 of 20  24 of 24  70 of 70
5.15 ns    5150      18 of 18  20 of 20  24 of 24  70 of 70
5.2 ns     5200      18 of 18  20 of 20  24 of 24  70 of 70
5.25 ns    5250      18 of 18  20 of 20  24 of 24  70 of 70
5.3 ns     5300      18 of 18  20 of 20  24 of 24  70 of 70
5.333 ns   5334      18 of 18  20 of 20  24 of 24  70 of 70
5.35 ns    5350      18 of 18  20 of 20  24 of 24  70 of 70
5.4 ns     5400      18 of 18  20 of 20  24 of 24  70 of 70
5.45 ns    5450      18 of 18  20 of 20  24 of 24  70 of 70
5.48 ns    5480      18 of 18  20 of 20  24 of 24  70 of 70
5.5 ns     5500      18 of 18  20 of 20  24 of 24  70 of 70
5.55 ns    5550      18 of 18  20 of 20  24 of 24  70 of 70
5.6 ns     5600      18 of 18  20 of 20  24 of 24  70 of 70
5.65 ns    5650      18 of 18  20 of 20  24 of 24  70 of 70
5.7 ns     5700      18 of 18  20 of 20  24 of 24  70 of 70
5.714 ns   5714      18 of 18  20 of 20  24 of 24  70 of 70
5.75 ns    5750      18 of 18  20 of 20  24 of 24  70 of 70
5.8 ns     5800      18 of 18  20 of 20  24 of 24  70 of 70
5.85 ns    5850      18 of 18  20 of 20  24 of 24  70 of 70
5.9 ns     5900      18 of 18  20 of 20  24 of 24  70 of 70
5.95 ns    5950      18 of 18  20 of 20  24 of 24  70 of 70
6.0 ns     6000      18 of 18  20 of 20  24 of 24  70 of 70
6.05 ns    6050      18 of 18  20 of 20  24 of 24  70 of 70
6.1 ns     6100      18 of 18  20 of 20  24 of 24  70 of 70
6.15 ns    6150      18 of 18  20 of 20  24 of 24  70 of 70
6.2 ns     6200      18 of 18  20 of 20  24 of 24  70 of 70
6.25 ns    6250      18 of 18  20 of 20  24 of 24  70 of 70
6.3 ns     6300      18 of 18  20 of 20  24 of 24  70 of 70
6.35 ns    6350      18 of 18  20 of 20  24 of 24  70 of 70
6.4 ns     6400      18 of 18  20 of 20  24 of 24  70 of 70
6.45 ns    6450      18 of 18  20 of 20  24 of 24  70 of 70
6.5 ns     6500      18 of 18  20 of 20  24 of 24  70 of 70
6.55 ns    6550      18 of 18  20 of 20  24 of 24  70 of 70
6.6 ns     6600      18 of 18  20 of 20  24 of 24  70 of 70
6.65 ns    6650      18 of 18  20 of 20  24 of 24  70 of 70
6.666 ns   6666      18 of 18  20 of 20  24 of 24  70 of 70
6.6667 ns  6666      18 of 18  20 of 20  24 of 24  70 of 70
6.667 ns   6668      18 of 18  20 of 20  24 of 24  70 of 70
6.7 ns     6700      18 of 18  20 of 20  24 of 24  70 of 70
6.75 ns    6750      18 of 18  20 of 20  24 of 24  70 of 70
6.8 ns     6800      18 of 18  20 of 20  24 of 24  70 of 70
6.85 ns    6850      18 of 18  20 of 20  24 of 24  70 of 70
6.9 ns     6900      18 of 18  20 of 20  24 of 24  70 of 70
6.95 ns    6950      18 of 18  20 of 20  24 of 24  70 of 70
7.0 ns     7000      18 of 18  20 of 20  24 of 24  70 of 70
7.05 ns    7050      18 of 18  20 of 20  24 of 24  70 of 70
7.1 ns     7100      18 of 18  20 of 20  24 of 24  70 of 70
7.15 ns    7150      18 of 18  20 of 20  24 of 24  70 of 70
7.2 ns     7200      18 of 18  20 of 20  24 of 24  70 of 70
7.25 ns    7250      18 of 18  20 of 20  24 of 24  70 of 70
7.3 ns     7300      18 of 18  20 of 20  24 of 24  70 of 70
7.35 ns    7350      18 of 18  20 of 20  24 of 24  70 of 70
7.4 ns     7400      18 of 18  20 of 20  24 of 24  70 of 70
7.45 ns    7450      18 of 18  20 of 20  24 of 24  70 of 70
7.5 ns     7500      18 of 18  20 of 20  24 of 24  70 of 70
7.55 ns    7550      18 of 18  20 of 20  24 of 24  70 of 70
7.6 ns     7600      18 of 18  20 of 20  24 of 24  70 of 70
7.65 ns    7650      18 of 18  20 of 20  24 of 24  70 of 70
7.7 ns     7700      18 of 18  20 of 20  24 of 24  70 of 70
7.75 ns    7750      18 of 18  20 of 20  24 of 24  70 of 70
7.777 ns   7778      18 of 18  20 of 20  24 of 24  70 of 70
7.8 ns     7800      18 of 18  20 of 20  24 of 24  70 of 70
7.85 ns    7850      18 of 18  20 of 20  24 of 24  70 of 70
7.9 ns     7900      18 of 18  20 of 20  24 of 24  70 of 70
7.95 ns    7950      18 of 18  20 of 20  24 of 24  70 of 70
8.0 ns     8000      18 of 18  20 of 20  24 of 24  70 of 70
8.05 ns    8050      18 of 18  20 of 20  24 of 24  70 of 70
8.1 ns     8100      18 of 18  20 of 20  24 of 24  70 of 70
8.15 ns    8150      18 of 18  20 of 20  24 of 24  70 of 70
8.2 ns     8200      18 of 18  20 of 20  24 of 24  70 of 70
8.25 ns    8250      18 of 18  20 of 20  24 of 24  70 of 70
8.3 ns     8300      18 of 18  20 of 20  24 of 24  70 of 70
8.35 ns    8350      18 of 18  20 of 20  24 of 24  70 of 70
8.4 ns     8400      18 of 18  20 of 20  24 of 24  70 of 70
8.45 ns    8450      18 of 18  20 of 20  24 of 24  70 of 70
8.5 ns     8500      18 of 18  20 of 20  24 of 24  70 of 70
8.55 ns    8550      18 of 18  20 of 20  24 of 24  70 of 70
8.6 ns     8600      18 of 18  20 of 20  24 of 24  70 of 70
8.65 ns    8650      18 of 18  20 of 20  24 of 24  70 of 70
8.7 ns     8700      18 of 18  20 of 20  24 of 24  70 of 70
8.75 ns    8750      18 of 18  20 of 20  24 of 24  70 of 70
8.8 ns     8800      18 of 18  20 of 20  24 of 24  70 of 70
8.85 ns    8850      18 of 18  20 of 20  24 of 24  70 of 70
8.9 ns     8900      18 of 18  20 of 20  24 of 24  70 of 70
8.95 ns    8950      18 of 18  20 of 20  24 of 24  70 of 70
9.0 ns     9000      18 of 18  20 of 20  24 of 24  70 of 70
9.05 ns    9050      18 of 18  20 of 20  24 of 24  70 of 70
9.1 ns     9100      18 of 18  20 of 20  24 of 24  70 of 70
9.15 ns    9150      18 of 18  20 of 20  24 of 24  70 of 70
9.2 ns     9200      18 of 18  20 of 20  24 of 24  70 of 70
9.25 ns    9250      18 of 18  20 of 20  24 of 24  70 of 70
9.3 ns     9300      18 of 18  20 of 20  24 of 24  70 of 70
9.35 ns    9350      18 of 18  20 of 20  24 of 24  70 of 70
9.4 ns     9400      18 of 18  20 of 20  24 of 24  70 of 70
9.45 ns    9450      18 of 18  20 of 20  24 of 24  70 of 70
9.5 ns     9500      18 of 18  20 of 20  24 of 24  70 of 70
9.55 ns    9550      18 of 18  20 of 20  24 of 24  70 of 70
9.6 ns     9600      18 of 18  20 of 20  24 of 24  70 of 70
9.65 ns    9650      18 of 18  20 of 20  24 of 24  70 of 70
9.7 ns     9700      18 of 18  20 of 20  24 of 24  70 of 70
9.75 ns    9750      18 of 18  20 of 20  24 of 24  70 of 70
9.8 ns     9800      18 of 18  20 of 20  24 of 24  70 of 70
9.85 ns    9850      18 of 18  20 of 20  24 of 24  70 of 70
9.9 ns     9900      18 of 18  20 of 20  24 of 24  70 of 70
9.95 ns    9950      18 of 18  20 of 20  24 of 24  70 of 70
9.999 ns   10000     18 of 18  20 of 20  24 of 24  70 of 70
10.0 ns    10000     18 of 18  20 of 20  24 of 24  70 of 70
=========  ========  ========  ========  ========  ========

Faults
------

None.

4578 of 4578 runs passed with every aim hit.
