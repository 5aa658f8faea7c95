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

<img src="runs/33_base_route.png" alt="Routed base revision of release 1.5, run 33" width="420">

## Status

Release 1.5 is commit e1feabb, tagged v1.5. In run 32
(`runs/32_release.rst`), a clean clone of that commit with an empty
`HOME` ran `make signoff SIGNOFF_FLAGS=--release`, which gave SIGNOFF PASS
for all eight configurations with the release bars, passed every own
check and bad case, and ended with exit status 0. The figures below come
from release 1.5 and the runs named, as the release notes
(`doc/releases.rst`) keep them. The README and the release notes were
restructured at a later commit, which adds run 33's record, with no
design file changed: `git diff --stat v1.5 -- . ':!README.md' ':!doc'
':!runs'` is empty.

Open items, with their key in `signoff/pending` where they have one:

- At least 588 compare points of the sign-off's RTL check in every configuration rest on random cycles rather than proof (`open:rtl:random-cycles`).
- DRC runs without the kit's density rules, and a release run without its extra rules (`open:drc:density`).
- LVS and DRC take the kit's SRAMs as black boxes (`open:lvs:srams`).
- Glitch power is left out of every power figure, since power comes from a simulation without cell delays (`open:power:glitch`).
- The thinnest hold margins are at the ADC inputs, +0.047 to +0.048 ns at the fast corner in releases 1.0 to 1.3, and into the compact derivative's lower ring SRAM data inputs, +0.045 ns, and the low-power version keeps +0.042 ns in shift and capture.
- The low-power version's mean clock arrival at the slow corner keeps only 6 ps to its bound of 50 ps from release 1.1's.
- The gate rules and the SRAM enable rules run on the RTL at seed 1 only, not on a netlist, and the low-power version's capture mode is not simulated.
- The data path gate mutant (101, 102 in the grade), the compact derivative's mutant 18 and the low-power version's mutant 11 survive the locked testbench and are caught only by the project's own rules.
- The flow's own class reports of the low-power version time both corners in one session, and read the ADC hold as +0.022 ns against the sign-off's +0.045 ns.
- In `puppis_trig_150_eco` the sign-off times the worst ADC path 0.146 ns worse than the flow's own extraction (+0.438 against +0.583 ns).
- The sign-off's power report was split into standard cells and SRAMs for two configurations only, so the configurations table below takes standard-cell power from the project's idle check.
- The duplicate finder lists repeated make rules, the arming legalization step, a report parser and units that repeat release 1.1's by design (release notes, sections 2.1, 3.1 and 4.1).

## Targets

The table lists the targets of the requirements' section 3, and those of
the exit criteria for the ECO, against the base revision (`puppis_trig`)
and the ECO revision (`puppis_trig_eco`), as release 1.0 measured them.
Release 1.5 rebuilt both to the same files as release 1.4, and its
sign-off held their recorded figures within 2% (run 32).

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Throughput | 8 samples per cycle, no stall | 8.000 | 8.000 | 9, a7ba431 |
| Latency, ADC to trigger event | at most 10 cycles | 8 cycles | 8 cycles | 9, a7ba431 |
| Size | about 31,000 cells (estimate) | 24,119 synthesized, 27,287 placed | 27,287 placed, 21 moved | 9, a7ba431 |
| Setup, func, slow corner, 8 ns | slack at least 0 | +0.867 ns | +0.867 ns | 9, a7ba431 |
| Setup, shift and capture, 40 ns | slack at least 0 | +2.883 ns | +2.883 ns | 9, a7ba431 |
| Hold, every mode, fast corner | slack at least 0 | +0.047 ns | +0.047 ns | 9, a7ba431 |
| Uncertainty and OCV | 240/50 ps, 5% | sdc check passes | sdc check passes | 9, a7ba431 |
| ADC input budget | 3.2 ns base, 4.0 ns ECO | met, port check passes | met, +1.798 ns at the worst ADC path (run 6) | 9, a7ba431; ECO slack 6, b417f73 |
| Trigger-event output budget | 3.2 ns base, 4.4 ns ECO | met | met | 9, a7ba431 |
| Capture and APB budgets | 3.6 ns and 9 ns | met | met | 9, a7ba431 |
| Port-register skew | within 300 ps of the mean | 65 ps | 65 ps | 9, a7ba431 |
| Idle power | at most 15% of full load | 7.9% (1.956 of 24.749 mW) | 7.9% (1.956 of 24.749 mW) | 9, a7ba431 |
| Outline | 3:2 at 52%, die area 1,936,000 to 2,010,000 um2 | 1,717.9 x 1,145.3 um, 1,967,602 um2, 52.1% | same, frozen | 9, a7ba431 |
| Pin sides | ADC west, trigger north (ECO east), capture and APB south | floorplan check passes | ECO floorplan check passes | 9, a7ba431 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes | routing check passes | 9, a7ba431 |
| Static IR drop | at most 3% per rail | 1.49% | 1.49% | 9, a7ba431 |
| Scan | 8 chains within 10% | 331 to 332 flops, shift passes | same chains, shift passes | 9, a7ba431 |
| DRC and LVS | no marker, no waiver | 0, LVS clean | 0, LVS clean | 9, a7ba431 |
| Clock tree, gates, scan order | frozen in the ECO |  | 0 of 492 clock-network cells differ | 9, a7ba431 |
| Cells touched | at most 400 in the ECO |  | 21 moved (86 fill cells added, 29 removed) | 9, a7ba431 |
| Equivalence | ECO netlist equal to the frozen netlist |  | proved (sign-off equiv) | 9, a7ba431 |

## Configurations

The table gives one row for each of the eight configurations of release
1.5. Setup is in func at the slow corner and hold the worst of every mode
at the fast corner, both from the sign-off. Power is at full load:
standard cells from the idle check, total from the sign-off. The release
notes give the sources of each column and every figure in full.

| Configuration | Release, commit | Differs from the base revision | Die (um) | Setup (ns) | Hold (ns) | Standard cells (mW) | Total (mW) | Idle ratio | Run |
|---|---|---|---|---|---|---|---|---|---|
| `puppis_trig` | 1.0, a7ba431 | the base revision, trigger events on the north edge | 1,717.92 x 1,145.34 | +0.867 | +0.047 | 24.749 | 48.049 | 7.9% | 9 |
| `puppis_trig_eco` | 1.0, a7ba431 | trigger events on the east edge, ADC budget 4.0 ns, trigger-event budget 4.4 ns, by ECO on the base's routed database | 1,717.92 x 1,145.34 | +0.867 | +0.047 | 24.749 | 48.049 | 7.9% | 9 |
| `puppis_trig_arming` | 1.1, 795611a | pre-trigger arming, added by ECO on the base's routed database | 1,717.92 x 1,145.34 | +0.867 | +0.048 | 24.848 | 48.146 | 8.2% | 12 |
| `puppis_trig_eco_arming` | 1.1, 795611a | the ECO revision with arming | 1,717.92 x 1,145.34 | +0.867 | +0.048 | 24.848 | 48.146 | 8.2% | 12 |
| `puppis_trig_150` | 1.2, d2a4d0d | arming, `clk_core` at 6.666 ns (150 MHz), built through the whole flow in the base's die and pins | 1,717.92 x 1,145.34 | +0.449 | +0.047 | 29.966 | 57.947 | 8.0% | 17 |
| `puppis_trig_150_eco` | 1.3, d6a94f1 | the 150 MHz grade in the ECO revision's pinout, by the pin move on the grade's routed database | 1,717.92 x 1,145.34 | +0.438 | +0.047 | 29.966 | 57.947 | 8.0% | 21 |
| `puppis_trig_compact` | 1.4, ee427d9 | arming, capture ring in two SRAMs instead of eight, die 16% smaller | 1,570.56 x 1,047.06 | +0.949 | +0.045 | 24.093 | 37.189 | 8.4% | 28 |
| `puppis_trig_lp` | 1.5, e1feabb | arming at 22% less standard-cell power, same die, pins and SRAM places | 1,717.92 x 1,145.34 | +1.025 | +0.042 | 19.316 | 42.672 | 7.8% | 31 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
reference model's tests, the sign-off's lock check of every
configuration, its design, bench, coverage and mutant checks on the RTL of
the base revision, release 1.1, the grade and the compact derivative, the
project's gate and SRAM enable rules, and the flow of the base revision,
the grade and the compact derivative through global placement with the
floorplan, scan and equivalence checks and the early sign-off run, each
own check with its bad case.
`.ci/run` passed on a fresh clone of commit 7a29df9, which restructured
the README, with an empty `HOME` in 384 s.

`make signoff` rebuilds all eight configurations from a clean checkout to
GDS and hand-off views, runs the whole sign-off of each and then every own
check and bad case (80 minutes in run 32 on a 15-core machine). `build/`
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
| `tb/` | self-checking testbench, its gate-rule and SRAM-enable wrappers, cell models for the simulators |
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
| `scripts/` | floorplan, clock network and model checks, netlist checks, idle power, power split |
| `signoff/` | sign-off configurations of the eight configurations, the specification's limits, feed points, open items |
| `doc/` | specification, interface, integration notes, design review, release notes, build and test targets |
| `runs/` | run table, run records, sign-off figures and layout pictures |
