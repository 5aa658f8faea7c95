==============================================
Run 4: clock tree, routing and GDS
==============================================

1. Run
======

The first pass took the placed design through the clock tree, repair at
both corners, global and detailed routing, fill and the GDS merge, with the
RTL of commit ebfbfe9 (capture read path and handshake data gated for idle
power) and the flow files that landed in commit 537411c. The sign-off
command then ran its layout, timing and deck checks on it, in two runs
(``--only`` the layout and timing groups, then drc and lvs).

2. Diagnosis and fixes
======================

The first global route overflowed by 19,778 tracks on about 9,650 gcell
edges. The grid connected every Metal1 rail to each Metal5 strap above it
with a via array along the whole overlap, a wall 1,749 um long that took
every Metal2 to Metal4 track across the core under each strap. Removing
the connection made the grid generator fail (PDN-0179), and single cuts
left 9,250 minimum-cut violations on Via4. The connection is now limited
to four cuts per overlap, and the rails are fed at every TopMetal1 strap.
Global route then converged to zero overflow in three iterations, and the
detailed router's violations went 242, 8, 4, 1, 0.

The coefficient SRAM's read path (6.77 ns clock-to-output) was the worst
setup path at placement. The tree clocks the ten SRAMs 0.6 ns ahead of the
registers, which took that path from +0.31 to +1.0 ns while keeping 2.7 ns
of setup on paths into the SRAMs and 0.12 ns of hold into them at the fast
corner.

3. Result
=========

The table gives the flow's own timing of the routed and extracted layout.

=============  ================  ===============
Scene          Setup WNS (ns)    Hold WNS (ns)
=============  ================  ===============
func slow      0.774             0.214
func fast      3.088             0.049
shift slow     2.339             0.199
shift fast     5.653             0.050
capture slow   2.339             0.199
capture fast   5.653             0.050
=============  ================  ===============

Sign-off passed every item it ran: slack (57), electrical (28), clocks
(18), parasitics, corners, placement, macros, grid, routing (6), antenna,
sdc (33), constrained (26), exceptions, drc (3, in 2,133 s) and lvs (12, in
1,287 s). Its setup slack was 0.669 ns and its hold slack 0.029 ns, at the
ADC input registers at the fast corner.

::

    figures: die_area_um2=2.0597e+06 core_area_um2=1.9967e+06 cell_area_um2=3.9978e+05
    wire_length_um=1.5313e+06 period_ns=8 setup_slack_ns=0.66867 hold_slack_ns=0.029056
    PASS  drc          3 of 3 items passed, 2083 s
    PASS  lvs          12 of 12 items passed, 1287 s

4. What followed
================

Utilization came out at 49.7%, not 52%. The outline had allowed 20% of
growth from synthesis, while scan, repair and the tree added 6.9%. Run 5
plans for 7%.

Not run here: function, logic, power and drop checks, and the netlist
checks.
