# Puppis-TRIG

Puppis-TRIG is the trigger equalizer and baseline-restore block of one
channel of an oscilloscope acquisition ASIC. It takes the trigger ADC's
1 GS/s stream as eight 8-bit lanes on each 125 MHz clock, equalizes it
with a six-tap block-parallel FIR, removes a tracked baseline, compares
every sample with two levels with hysteresis and reports the first
crossing of each block on a 21-bit trigger-event bus. Restored samples
fill a 4,096-sample capture ring read through a valid/ready port, and
coefficients and levels are written over APB3. The block is one flat
level in IHP SG13G2 with ten kit SRAMs. The base revision has the trigger
events on the north edge and the ECO revision on the east edge, and six
more configurations add arming, a 150 MHz grade, a compact die and a
low-power version (`doc/releases.rst`, section 1).

<img src="runs/34_base_route.png" alt="Routed base revision, run 34" width="420">

## Status

All eight configurations of release 1.5 were rebuilt after one repair of
the RTL, the constraints and the power grid: a core reset no longer races
an APB access and never changes an SRAM input between clock edges,
`scan_en` is timed in shift mode, and every rail of the grid is fed from
the TopMetal1 straps. After that repair the low-power version's clock
tree was mended, since its arrivals had moved 107 to 171 ps from release
1.1's: its root gates are now placed among their clock sinks before the
tree is built, and a trunk buffer gives back the delay saved, so both
clocks arrive within 22 ps of release 1.1's (`runs/36_lp_clock_tree.rst`).
The specification's limits give every configuration the block's IR-drop
share of 1.0%, which the sign-off's IR check holds. The integration
notes give the timing at the pins of the delivered layouts (release
notes, section 2), and the specification's Start state and design review
row R4 describe the core port and the start as the design has them.

Commit 65f00da was signed off in run 37 (`runs/37_signoff.rst`): a clean
clone with an empty `HOME` ran `make signoff`, which gave SIGNOFF PASS for
all eight configurations, `puppis_trig`, `puppis_trig_eco`,
`puppis_trig_arming`, `puppis_trig_eco_arming`, `puppis_trig_150`,
`puppis_trig_150_eco`, `puppis_trig_compact` and `puppis_trig_lp`, with
every record check within 2%. Every own check passed and every bad case
was refused, `make lp-arrival` among them, and the run ended with exit
status 0 after 123 minutes. The figures below come from run 37. No
release was tagged after v1.5.

Open items, with their key in `signoff/pending` where they have one:

- The low-power version's mutation check reaches its bar (26 of 30) only with the core reset testbench as an extra bench, which a release run does not count.
- At least 588 compare points of the sign-off's RTL check in every configuration rest on random cycles rather than proof (`open:rtl:random-cycles`).
- DRC runs without the kit's density rules, and a release run without its extra rules (`open:drc:density`).
- LVS and DRC take the kit's SRAMs as black boxes (`open:lvs:srams`).
- Glitch power is left out of every power figure, since power comes from a simulation without cell delays (`open:power:glitch`).
- The thinnest hold margins are the compact derivative's +0.034 ns, the low-power version's +0.037 ns on its ADC inputs, the 150 MHz grade's +0.044 ns and `scan_en`'s +0.068 ns into the base revision's scan flops, at the fast corner.
- The locked testbench leaves survivors in every draw: 5 (7 in the low-power version), 11 and the data path gate mutant 102 (103 in the grade) everywhere, 94 everywhere but the grade, 18 in the compact derivative, and 4, 13 and 28 in the low-power version. The project's own checks catch 5, 94, 102, 13 and 18, and 11, 4 and 28 change no port after any reset (testbench notes, section 7).
- The core reset testbench runs on the RTL at seed 1 and places resets only in the first APB cycle of a START and of a settings write, and the gate rules and the SRAM enable rules run on the RTL at seed 1 only. The low-power version's capture mode is not simulated.
- The low-power version's clock-tree setting was chosen from trials on one placement and one seed (`runs/36_lp_clock_tree.rst`).
- The gap of `puppis_trig_150_eco`'s ADC path between the flow and the sign-off (0.146 ns in release 1.5) was not measured again on the new layouts.
- The sign-off's power report is split into standard cells and SRAMs, but the configurations table takes standard-cell power from the project's idle check, as before.
- The duplicate finder lists repeated make rules, the arming legalization step, a report parser, units that repeat release 1.1's by design, and the core reset testbench's port list and APB tasks, which repeat the locked testbench's.

## Targets

The table lists the targets of the requirements' section 3, and those of
the exit criteria for the ECO, against the base revision (`puppis_trig`)
and the ECO revision (`puppis_trig_eco`), from run 37 at commit 65f00da.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Throughput | 8 samples per cycle, no stall | 8.000 | 8.000 |
| Latency, ADC to trigger event | at most 10 cycles | 8 cycles | 8 cycles |
| Size | about 31,000 cells (estimate) | 24,250 synthesized, 27,480 routed | 27,480 routed, 21 moved |
| Setup, func, slow corner, 8 ns | slack at least 0 | +0.841 ns | +0.841 ns |
| Setup, shift and capture, 40 ns | slack at least 0 | +2.007 ns | +2.007 ns |
| Hold, every mode, fast corner | slack at least 0 | +0.065 ns | +0.065 ns |
| `scan_en`, shift, 40 ns | 3.2 ns budget | +31.409 ns setup, +0.068 ns hold | same within 1 ps |
| Uncertainty and OCV | 240/50 ps, 5% | sdc check passes | sdc check passes |
| ADC input budget | 3.2 ns base, 4.0 ns ECO | met, slack check passes | met, slack check passes |
| Trigger-event output budget | 3.2 ns base, 4.4 ns ECO | met | met |
| Capture and APB budgets | 3.6 ns and 9 ns | met | met |
| Port-register skew | within 300 ps of the mean | 81 ps | 81 ps |
| Idle power | at most 15% of full load | 8.7% (2.124 of 24.394 mW) | 8.7% (2.124 of 24.394 mW) |
| Outline | 3:2 at 52%, die area 1,936,000 to 2,010,000 um2 | 1,717.9 x 1,145.3 um, 1,967,602 um2 | same, frozen |
| Pin sides | ADC west, trigger north (ECO east), capture and APB south | floorplan check passes | ECO floorplan check passes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes | routing check passes |
| Static IR drop | at most 3% per rail, 1.0% for the block | 0.084% | 0.084% |
| Scan | 8 chains within 10% | 8 of 332 flops, shift passes | same chains, shift passes |
| DRC and LVS | no marker, no waiver | 0, LVS clean | 0, LVS clean |
| Clock tree, gates, scan order | frozen in the ECO | | 0 of 495 clock-network cells differ |
| Cells touched | at most 400 in the ECO | | 21 moved, 43 nets rerouted |
| Equivalence | ECO netlist equal to the frozen netlist | | proved (sign-off equiv) |

## Configurations

The table gives one row for each of the eight configurations, from run 37
at commit 65f00da. Setup is in func at the slow corner and
hold the worst of every mode at the fast corner, both from the sign-off.
Power is at full load: standard cells from the idle check, total from the
sign-off. The release column names the release that added the
configuration, and the release notes give each release's own figures.

| Configuration | Release | Differs from the base revision | Die (um) | Setup (ns) | Hold (ns) | Standard cells (mW) | Total (mW) | Idle ratio |
|---|---|---|---|---|---|---|---|---|
| `puppis_trig` | 1.0 | the base revision, trigger events on the north edge | 1,717.92 x 1,145.34 | +0.841 | +0.065 | 24.394 | 47.692 | 8.7% |
| `puppis_trig_eco` | 1.0 | trigger events on the east edge, ADC budget 4.0 ns, trigger-event budget 4.4 ns, by ECO on the base's routed database | 1,717.92 x 1,145.34 | +0.841 | +0.065 | 24.394 | 47.692 | 8.7% |
| `puppis_trig_arming` | 1.1 | pre-trigger arming, added by ECO on the base's routed database | 1,717.92 x 1,145.34 | +0.839 | +0.065 | 24.504 | 47.799 | 9.0% |
| `puppis_trig_eco_arming` | 1.1 | the ECO revision with arming | 1,717.92 x 1,145.34 | +0.839 | +0.065 | 24.504 | 47.799 | 9.0% |
| `puppis_trig_150` | 1.2 | arming, `clk_core` at 6.666 ns (150 MHz), built through the whole flow in the base's die and pins | 1,717.92 x 1,145.34 | +0.319 | +0.044 | 29.561 | 57.531 | 8.5% |
| `puppis_trig_150_eco` | 1.3 | the 150 MHz grade in the ECO revision's pinout, by the pin move on the grade's routed database | 1,717.92 x 1,145.34 | +0.319 | +0.044 | 29.561 | 57.531 | 8.5% |
| `puppis_trig_compact` | 1.4 | arming, capture ring in two SRAMs instead of eight, die 16% smaller | 1,570.56 x 1,047.06 | +0.982 | +0.034 | 23.388 | 36.479 | 8.7% |
| `puppis_trig_lp` | 1.5 | arming at 22% less standard-cell power, same die, pins and SRAM places | 1,717.92 x 1,145.34 | +1.128 | +0.037 | 19.083 | 42.436 | 7.9% |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
reference model's tests, the sign-off's lock check of every
configuration, its design, bench, coverage and mutant checks on the RTL of
the base revision, release 1.1, the grade and the compact derivative, the
project's gate and SRAM enable rules, and the flow of the base revision,
the grade and the compact derivative through global placement with the
floorplan, scan and equivalence checks and the early sign-off run, each
own check with its bad case.
`.ci/run` passed on a fresh clone of commit 65f00da, the commit of run
37, with an empty `HOME` in 354 s.

`make signoff` rebuilds all eight configurations from a clean checkout to
GDS and hand-off views, runs the whole sign-off of each and then every own
check and bad case, then `make scan-enable-timing` (123 minutes in
run 37 on a 15-core machine). `build/`
must be a link to a folder outside the checkout, for example
`ln -s /var/cache/puppis/build build`. The project needs the sign-off
command `signoff` (1.6d), the flow's tools listed with their versions and
steps in `tools/README.rst`, and OpenROAD, KLayout and Verilator as
installed on the machine image.

| Configuration | Build to GDS | Hand-off views | Sign-off and own checks |
|---|---|---|---|
| `puppis_trig`, `puppis_trig_eco` | `make final`, `make eco` | `make views` | `make signoff` |
| `puppis_trig_arming`, `puppis_trig_eco_arming` | `make arming` | `make arming-views` | `make arming-signoff` |
| `puppis_trig_150` | `make grade-final` | `make grade-views` | `make grade-signoff` |
| `puppis_trig_150_eco` | `make grade-eco` | `make grade-eco-views` | `make grade-eco-signoff` |
| `puppis_trig_compact` | `make compact-final` | `make compact-views` | `make compact-signoff` |
| `puppis_trig_lp` | `make lp-final` | `make lp-views` | `make lp-signoff` |

Every target, and what `make ci` and `make signoff` cover in full, is
described in `doc/building.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking testbench, its gate-rule and SRAM-enable wrappers, the core reset testbench, cell models for the simulators |
| `model/` | reference model, case generator and the model's own tests |
| `tests/cases/` | case vectors generated by the model |
| `tests/cases_arming/` | case vectors of release 1.1, generated by the model |
| `constraints/` | SDC by mode of the base revision |
| `flow/` | layout scripts by stage, hand-off views |
| `eco/` | the ECO revision: its constraints, what-if, ECO and clock network rules |
| `eco/arming/` | release 1.1: RTL and testbench patches, cell plan, ECO script, make rules |
| `grade/` | 150 MHz grade: its own loader, constraints by mode, settings, design file, make rules and checks |
| `grade/eco/` | the grade's ECO revision: constraints by mode, settings, repair rule, constraint check, make rules |
| `compact/` | compact derivative: its ring unit, floorplan, settings, design file, make rules and checks |
| `lp/` | low-power version: its own units, trial patches and settings, measurement and recovery scripts, make rules |
| `tools/` | tool layer: make includes, synthesis, hooks, equivalence |
| `scripts/` | floorplan, clock network and model checks, netlist checks, idle power, power split, scan enable timing |
| `signoff/` | sign-off configurations of the eight configurations, the specification's limits, feed points, open items |
| `doc/` | specification, interface, integration notes, design review, release notes, build and test targets |
| `runs/` | run table, run records, sign-off figures and layout pictures |
