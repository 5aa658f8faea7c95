# Puppis-TRIG

Puppis-TRIG is the trigger equalizer and baseline-restore block of one
channel of an oscilloscope acquisition ASIC. It takes the trigger ADC's
1 GS/s stream as eight 8-bit lanes on each 125 MHz clock, equalizes it
with a six-tap block-parallel FIR, removes a tracked baseline, compares
every sample with two levels with hysteresis and reports the first
crossing of each block on a 21-bit trigger-event bus. Restored samples
fill a 4,096-sample capture ring that the acquisition controller reads
through a valid/ready port. Coefficients and levels are kept in SRAM and
written over APB3. The block is one flat level in IHP SG13G2 with ten kit
SRAMs, delivered in two revisions: the base revision with the trigger
events on the north edge, and the ECO revision with them on the east edge.
Release 1.1 adds pre-trigger arming to both revisions by an ECO on their
routed databases, as `puppis_trig_arming` and `puppis_trig_eco_arming`.
Release 1.2 adds a 150 MHz speed grade, `puppis_trig_150`, built from its
RTL through the whole flow in the base revision's die and pins. Release
1.3 adds the grade in the ECO revision's pinout, `puppis_trig_150_eco`,
by the ECO revision's pin move on the grade's routed database. Release
1.4 adds the compact derivative `puppis_trig_compact`, which keeps the
capture ring in two SRAMs instead of eight on a die 16% smaller. Release
1.5 adds `puppis_trig_lp`, the base revision with release 1.1's function
at 22% less standard-cell power, as a drop-in for its slot.

<img src="runs/31_lp_signoff.png" alt="Routed low-power version, run 31" width="420">
<img src="runs/26_compact_route.png" alt="Routed compact derivative, run 26" width="420">
<img src="runs/21_grade_eco_route.png" alt="Routed 150 MHz grade in the ECO pinout, run 21" width="420">
<img src="runs/11_arming_cells.png" alt="Cells added by the arming ECO, run 11" width="340">

## Status

Release 1.5 is commit e1feabb, tagged v1.5 (run 32, in
`runs/32_release.rst`). From a clean clone of that commit with an empty
`HOME`, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for all
eight configurations, `puppis_trig`, `puppis_trig_eco`,
`puppis_trig_arming`, `puppis_trig_eco_arming`, `puppis_trig_150`,
`puppis_trig_150_eco`, `puppis_trig_compact` and `puppis_trig_lp`, every
record check, own check and bad case passed, and the run ended with exit
status 0 after 80 minutes. The seven released configurations rebuilt to
the same 186 files as a build of release 1.4 (commit ee427d9) on the same
machine (`scripts/compare_builds.py`, run 32). The low-power version's
figures in that run equal those of run 31. `.ci/run` passed on a fresh
clone of commit 6f99d1f, which adds run 32's record, with an empty `HOME`
in 379 s.

The figures of `puppis_trig_lp` come from commit 3c135d7 (run 31, in
`runs/31_lp_signoff.rst`), and those of its trials from commit c393d0c
(run 30, in `runs/30_power_recovery.rst`). `signoff run
signoff/puppis_trig_lp.toml --release` gave SIGNOFF PASS on the routed
version, with the lock's goal on standard-cell power, and every own check
of `make lp-signoff` passed and every bad case was refused. The version
takes 19.16 mW of standard-cell power at full load against release 1.1's
24.64 mW (goal at most 19.7 mW), and 42.67 mW in all against 48.15 mW.
Its ports, pins, pin order and outline are release 1.1's (sign-off
`frozen`), as are the supply straps, the feed points and the SRAM places
(`make lp-final-floorplan`). The mean clock arrival of both clocks lies
within 44 ps of release 1.1's at the slow, typical and fast corners (`make
lp-arrival`), and every path class keeps its floor on the sign-off's
parasitics (`make lp-floors`).

Closed in run 31: the worst setup path of run 30, which the flow timed
0.59 ns better than the sign-off, is mended at its cause. The version's
stages now time each corner with the sign-off's capacitance factors and
the technology LEF's cut resistances, and design repair keeps slews under
1 ns, so that every class's worst slack lies within 0.09 ns of the
sign-off's. The register-file gate rules judge the edge of each opening,
the scan shift runs through all eight chains of the final netlist, and
both have new bad cases. The first whole run found the mode register
missing its reset value in the sign-off's two-state bench, which the mode,
now kept with bit 0 inverted, passes. The clock tree's chain from the
`clk_core` pin is built of fixed inverter sizes, because the tree builder
moved the insertion delay by up to 0.41 ns between placements.

Open: `signoff/pending` lists, under keys of the project's own,
what no sign-off check fails but stays open: the RTL check's compare
points that rest on random cycles, DRC without density rules, the SRAMs
as black boxes in LVS and DRC, and glitch power, which every power figure
leaves out. The arrivals keep 6 ps to the 50 ps bound at the slow corner.
The gate rules and the SRAM enable rules run at seed 1 on the RTL only,
and the version's capture mode is not simulated.
The flow's own class reports time both corners in one session, and their
hold on the ADC inputs reads +0.022 ns against the sign-off's +0.045 ns.
The duplicate finder lists the version's netlist-check loop in
`lp/lp.mk`, which has the shape of the grade's and the compact
derivative's, the report parser of `lp/check_floors.py`, which has the
shape of `grade/check_sources.py`'s, and bad-case rules that it marks as
boilerplate.

| Low-power version (run 31, 3c135d7) | Release 1.1 | `puppis_trig_lp` |
|---|---|---|
| Standard-cell power at full load (sign-off) | 24.638 mW | 19.164 mW (-22.2%, goal 19.7 mW) |
| Total power at full load (sign-off) | 48.146 mW | 42.672 mW (-11.4%) |
| Worst setup, func, slow (sign-off) | +0.867 ns | +1.025 ns |
| Worst hold, fast (sign-off) | +0.048 ns | +0.042 ns |
| `clk_core` arrival, slow, typical, fast | 1.671, 1.091, 0.757 ns | 1.714, 1.124, 0.789 ns |
| `clk_apb` arrival, slow, typical, fast | 0.872, 0.550, 0.371 ns | 0.915, 0.577, 0.392 ns |

Release 1.0 is commit a7ba431, tagged v1.0. From a clean checkout of that
commit, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for
`puppis_trig` and `puppis_trig_eco`, and every own check and bad case
passed (run 9). At that commit nothing stood in `signoff/pending` or `tb/pending`.

The ECO revision is built by `make eco` from the base's routed database.
It moves the 21 trigger-event pins to the east edge and their 21 port
buffers beside them, and touches nothing else. The change of release 1.1
is `eco/arming/rtl.patch`, applied by make to a copy of the RTL, and
`make arming` builds it on the routed database of each revision by adding
89 cells and moving none (specification, section 8). The grade's source
is release 1.1's patched copy with its own loader, `grade/rtl/pt_loader.v`,
laid over it, and `make grade-final` builds it on the base revision's
stage scripts with the grade's settings, `grade/settings.tcl`.

Still open, and listed in the run records: 588 compare points of the
sign-off's RTL check (of 9,220 in release 1.0, 9,256 in release 1.1 and
9,259 in the grade and its ECO revision) rest on random cycles rather than proof, DRC ran
without density rules and, in the release runs, without the kit's extra
rules, LVS treats the kit's SRAMs as black boxes, and the
ADC inputs keep the thinnest hold (+0.047 to +0.048 ns in every configuration). The
sign-off's mutant count cannot include the data path gate mutant (101 in
release 1.1, 102 in the grade), which only `make gate-rules`, `make
arming-gate-rules` and `make grade-gate-rules` catch, as `make
grade-gate-rules-bad` shows for the grade in every CI run. The sign-off's
mutant draw on the patched RTL holds one mutant of the change, which is
caught. The duplicate finder lists the legalization step of
`eco/arming/arming.tcl`, which repeats that of `eco/eco.tcl` and
`flow/puppis_trig/eco.tcl`, whose content release 1.1 keeps unchanged,
and the grade's loader, which repeats release 1.1's unit by design, and
three make rules of `grade/eco/eco.mk` (the GDS and the bad cases of the
clock report and the clock network) that have the shape of the grade's and
the ECO revision's rules. In
`puppis_trig_150_eco` the sign-off times the worst ADC path 0.146 ns
worse than the flow's own extraction (+0.438 against +0.583 ns at the
slow corner); both lie above the repair rule's 0.1 ns (run 21).

For the compact derivative, 588 of its 8,752 compare points rest on
random cycles, and two mutants of the sign-off's draw survive the locked
testbench (run 23): 101, the data path gate mutant, which `make
compact-gate-rules` catches, and 18, the lower ring SRAM's read enable
held high during writes, which no port can show and `make
compact-sram-enables` catches (run 27). The SRAM enable rules' bad case
changes the wrapper file, so it also reaches the coefficient SRAM, while
the sign-off's mutant changes the lower ring SRAM alone, and the rules
ran at seed 1 on the RTL only, not on a netlist. The
thinnest hold is into the lower ring SRAM's data inputs, +0.045 ns at the
fast corner in the sign-off. The
duplicate finder lists the derivative's ring unit, which repeats
`rtl/pt_ring.v` outside the SRAMs by design, and six make rules of
`compact/compact.mk` (synthesis, GDS, netlist checks and the clock
report's bad case) that have the shape of the grade's, which it marks as
boilerplate.

## Targets of release 1.5

The table lists the targets of the requirements' section 3 and the
version's own for the low-power version, `puppis_trig_lp`, beside release
1.1's base revision. Every figure of the version comes from run 31 at
commit 3c135d7: the sign-off's release run, or the own check named. Run
32 at commit e1feabb (release 1.5) gave the same figures, and the port
skew row is read from its report. Release 1.1's come from its whole
sign-off run and own checks of run 29.

| Target | Specification | Base revision, release 1.1 | Low-power version |
|---|---|---|---|
| Die | the base revision's, 3:2 | 1,717.92 x 1,145.34 um, 1,967,602 um2 | the same (sign-off `frozen`, `make lp-final-floorplan`) |
| Utilization, routed cells and SRAMs | 52% within one point | 52.2% | 52.41% (`make lp-routed-check`) |
| Cells and registers | about 31,000 cells (estimate) | 24,300 synthesized, 27,376 placed, 2,663 registers | 24,341 synthesized, 27,919 placed, 2,663 registers |
| Throughput, latency | 8 samples per cycle, at most 10 cycles | 8.000, 8 cycles | 8.000, 8 cycles |
| Setup, func, 8 ns | at least 0, slow, typical, fast | +0.867 ns at slow | +1.025, +2.519, +3.099 ns |
| Setup, shift and capture, 40 ns | at least 0 | +2.712 ns at slow | +2.483, +4.595, +5.814 ns |
| Hold, func | at least 0 at every corner | +0.048 ns at fast | +0.262, +0.125, +0.045 ns |
| Hold, shift and capture | at least 0 at every corner | -- | +0.259, +0.122, +0.042 ns |
| Trigger-event class, slow | at least 1.5 ns | +3.517 ns | +3.519 ns (`make lp-floors`) |
| ADC class, slow | at least 1.0 ns | +2.444 ns | +2.864 ns |
| Every other class, slow | at least min(release 1.1, 0.4 ns) | lowest offset read +0.864, coefficient read +0.969 ns | lowest FIR edge 2 +1.024, coefficient read +1.106 ns |
| `clk_core` arrival, slow, typical, fast | within 50 ps of release 1.1's | 1.671, 1.091, 0.757 ns | 1.714, 1.124, 0.789 ns (`make lp-arrival`) |
| `clk_apb` arrival, slow, typical, fast | within 50 ps of release 1.1's | 0.872, 0.550, 0.371 ns | 0.915, 0.577, 0.392 ns |
| Port-register skew | within 300 ps of the mean | 61 ps worst (shift), 31 ps in func | 87 ps worst (shift, slow), 71 ps in func (sign-off `clocks`) |
| Standard-cell power, full load | at most 19.7 mW (goal) | 24.638 mW | 19.164 mW (-22.2%) |
| Clock, sequential, combinational | | 5.494, 13.878, 5.266 mW | 4.472, 9.390, 5.302 mW |
| Total power, full load | | 48.146 mW, 23.508 mW in the SRAMs | 42.672 mW, 23.508 mW in the SRAMs |
| Idle power | at most 15% of full load | 8.2% | 7.8% (1.500 of 19.316 mW, `make lp-netlist-checks`) |
| Static IR drop | at most 3% per rail | 1.49% | 1.53% VDD, 1.27% VSS |
| Scan | 8 chains within 10% | 331 to 337 flops | 332 and 333 flops, shift passes, also through the added gates |
| DRC and LVS | no marker, no waiver | 0, LVS clean | 0, LVS clean |
| Coverage | 90% lines and branches | 99.3% and 97.7% | 99.3% and 97.7% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 29 of 30, 19 of 20; survivors 11 (`make lp-gates-mutant-11-bad`) and 101 (`make lp-gate-rules-bad`) |
| Timing models | within 0.01 ns of the block at its pins | met | met, derate 4.92 to 5.01% (`make views-check-lp`) |

The table below gives the worst setup slack of each class in func at the
slow corner against its floor (`make lp-floors` in run 32 at commit
e1feabb, equal to run 31): the version on the sign-off's parasitics and on
the flow's extraction, and release 1.1's routed base revision on its own
sign-off parasitics. The floor is the smaller of release 1.1's figure and
0.4 ns, 1.5 ns for the trigger events and 1.0 ns for the ADC port.

| Class | Release 1.1 | Floor | Version, sign-off | Version, flow |
|---|---|---|---|---|
| Crossings | +1.710 | 0.400 | +2.326 | +2.315 |
| Reset release | +6.773 | 0.400 | +6.759 | +6.759 |
| ADC port | +2.444 | 1.000 | +2.864 | +2.847 |
| Capture port in | +1.547 | 0.400 | +1.502 | +1.475 |
| APB port in | +10.014 | 0.400 | +9.951 | +9.949 |
| Test ports | +2.849 | 0.400 | +2.392 | +2.442 |
| Trigger-event port | +3.517 | 1.500 | +3.519 | +3.518 |
| Capture port out | +2.716 | 0.400 | +3.221 | +3.223 |
| APB port out | +9.783 | 0.400 | +9.306 | +9.312 |
| Coefficient SRAM read | +0.969 | 0.400 | +1.106 | +1.105 |
| Offset SRAM read | +0.864 | 0.400 | +1.228 | +1.227 |
| Ring read | +1.069 | 0.400 | +1.295 | +1.302 |
| Into the SRAMs | +2.104 | 0.400 | +2.083 | +2.055 |
| FIR edge 1 | +1.220 | 0.400 | +1.406 | +1.354 |
| FIR edge 2 | +1.048 | 0.400 | +1.024 | +0.948 |
| FIR edge 3 | +1.813 | 0.400 | +2.826 | +2.750 |
| Lane sum | +2.208 | 0.400 | +1.840 | +1.772 |
| Baseline loop | +1.217 | 0.400 | +1.187 | +1.105 |
| Baseline broadcast | +3.615 | 0.400 | +3.649 | +3.610 |
| Comparators | +2.555 | 0.400 | +1.823 | +1.772 |
| Qualifier | +3.355 | 0.400 | +4.455 | +4.415 |
| Control and settings | +1.348 | 0.400 | +2.370 | +2.303 |

## Targets of release 1.4

The table lists every target of the requirements' section 3 for the
compact derivative, `puppis_trig_compact`, and its own targets, beside the
base revision of release 1.1 (`puppis_trig_arming`, run 12 at commit
32ddb21) for comparison. The derivative's
figures come from the sign-off command's run 28 with `--release` at
commit 31fc64a, on the layout of run 26 at commit b97e8d0, or from the own
check or run named. Run 29 at commit ee427d9 (release 1.4) gave the same
figures. Setup includes recovery.

| Target | Specification | Base revision, release 1.1 | Compact derivative |
|---|---|---|---|
| Die | 3:2 at 52% of its own cells and SRAMs | 1,717.92 x 1,145.34 um, 1,967,602 um2 | 1,570.56 x 1,047.06 um, 1,644,471 um2 (16.4% less) |
| Die-area goal | 1,600,000 to 1,663,000 um2 | -- | met (sign-off `goals`, run 28) |
| Core | | 1,697.76 x 1,122.66 um, 1,906,007 um2 | 1,550.40 x 1,024.38 um, 1,588,199 um2 |
| Utilization, routed cells and SRAMs | 52% within one point | 52.2% (994,948 um2) | 51.70% (821,027 um2), `make compact-final-floorplan` (run 26) |
| Standard-cell area | | 402,652 um2 | 395,793 um2 |
| SRAMs | | ten, 592,297 um2 | four, 425,234 um2 |
| Size | about 31,000 cells (estimate) | 24,300 synthesized, 27,376 placed | 24,215 synthesized, 27,117 placed |
| Throughput | 8 samples per cycle, no stall | 8.000 | 8.000 |
| Latency, ADC to trigger event | at most 10 cycles | 8 cycles | 8 cycles |
| Setup, func, 8 ns | slack at least 0, slow, typical and fast | +0.867 ns at slow | +0.949, +2.740, +3.236 ns |
| Setup, shift and capture, 40 ns | slack at least 0 | +2.712 ns at slow | +3.078, +4.982, +6.058 ns |
| Hold, func, shift and capture | slack at least 0 at every corner | +0.048 ns at fast | +0.232, +0.106, +0.045 ns in each mode |
| Port budgets | ADC 3.2, trigger 3.2, capture 3.6, APB 9 ns | met, port check passes | met, port check passes |
| Uncertainty and OCV | 240/50 ps, 5% | sdc check passes | sdc check passes |
| Crossings and reset release | within 8 ns | met | met |
| Port-register skew | within 300 ps of the mean | 61 ps | 54 ps |
| Idle power | at most 15% of full load | 8.2% (2.028 of 24.848 mW) | 8.4% (2.016 of 24.093 mW), `make compact-netlist-checks` |
| Power at full load | | 48.1 mW | 37.2 mW, 13.3 mW of it in the SRAMs (typical corner) |
| Static IR drop | at most 3% per rail | 1.49%, 247 feed points | 1.42% (17.1 mV), 205 feed points of its own grid |
| Pins and macros | base revision's edges and orders, east edge free | frozen (sign-off `frozen`) | `make compact-final-floorplan` passes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes | routing check passes |
| Scan | 8 chains within 10% | 331 to 337 flops, shift passes | 326 and 327 flops, shift passes |
| DRC and LVS | no marker, no waiver | 0, LVS clean | 0, LVS clean |
| Ring read after the tree | at least 0.4 ns, slow corner | -- | +0.952 ns (`make compact-clock-report`, run 26) |
| Sources | units not owned equal to release 1.1's | -- | 20 of 20 equal, `make compact-sources-check` |
| SRAM enables | no read with write, ring enabled only by a write or a taken request | -- | twelve runs pass, mutant 18 refused (`make compact-sram-enables`, run 27) |
| Timing models | within 0.01 ns of the block at its pins | met (`make arming-views-check`) | met, derate 4.94 to 5.01% (`make views-check-compact`, run 28) |
| Coverage | 90% lines and branches | -- | 99.3% and 97.7% |
| Mutants | 26 of 30, 14 of 20 | -- | 29 of 30, 19 of 20; survivors 18 (caught by the SRAM enable rules) and 101 (caught by the gate rules) |

The table below gives the worst path of each class in func after
routing, from `grade/classes.tcl` on the routed database with the flow's
own extraction (run 26 at commit b97e8d0), setup at the slow corner and
hold at the fast one.

| Class | Setup (ns) | Hold (ns) | Class | Setup (ns) | Hold (ns) |
|---|---|---|---|---|---|
| Ring read | +0.952 | +1.917 | ADC port | +3.290 | +0.056 |
| Coefficient SRAM read | +0.955 | +2.023 | Trigger-event port | +3.586 | +0.222 |
| Offset SRAM read | +1.071 | +1.976 | Capture port in | +1.879 | +0.071 |
| Paths into the SRAMs | +3.621 | +0.051 | Capture port out | +2.930 | +0.140 |
| Baseline loop | +1.284 | +0.145 | APB port in | +9.926 | +0.110 |
| FIR edge 1 | +1.270 | +0.153 | APB port out | +9.863 | +0.208 |
| FIR edge 2 | +1.072 | +0.164 | Test ports | +2.863 | +0.137 |
| FIR edge 3 | +3.300 | +0.169 | Crossings | +2.112 | -- |
| Lane sum | +2.171 | +0.116 | Reset release | +6.598 | -- |
| Baseline broadcast | +3.893 | +0.174 | Control and settings | +1.762 | +0.099 |
| Comparators | +1.833 | +0.123 | Qualifier | +4.270 | +0.149 |

## Targets of release 1.3

The table lists every target of the requirements' section 3 for the 150
MHz grade in the ECO revision's pinout, `puppis_trig_150_eco`, and the
revision's own targets. All figures come from run 21 at commit 7ee9256:
the sign-off command's, or the own check named. Run 22 at commit d6a94f1
(release 1.3) gave the same figures. Setup includes recovery.

| Target | Specification | Grade's ECO revision |
|---|---|---|
| Throughput | 8 samples per cycle, no stall | 8.000 |
| Latency, ADC to trigger event | at most 10 cycles | 8 cycles |
| Size | about 31,000 cells (estimate) | 28,049 placed, the grade's, 21 moved |
| Setup, func, 6.666 ns | slack at least 0, slow, typical and fast | +0.438, +1.271, +1.708 ns |
| Setup, shift and capture, 40 ns | slack at least 0 | +3.099, +4.436, +5.180 ns |
| Hold, func | slack at least 0 at every corner | +0.257, +0.121, +0.048 ns |
| Hold, shift and capture | slack at least 0 at every corner | +0.190, +0.114, +0.047 ns |
| ADC input budget | 4.0 ns in func, shift and capture | met; ADC class +0.438, +1.271, +1.723 ns in func |
| Trigger-event output budget | 4.4 ns in func, shift and capture | met; trigger class +1.185, +1.520, +1.708 ns in func |
| Repair rule | trigger and ADC setup at least 0.1 ns after the build | met in every mode and corner, no fix (run 20) |
| Other port budgets | capture 3.6, APB 9 ns | met, port check passes |
| Uncertainty and OCV | 240/50 ps, 5% | sdc check passes |
| Crossings and reset release | within 6.666 ns | met |
| Port-register skew | within 300 ps of the mean | 43 ps |
| Idle power | at most 15% of full load, at 6.666 ns | 8.0% (2.393 of 29.966 mW), `make grade-eco-netlist-checks` |
| Pins | `puppis_trig_eco`'s, every other pin the grade's | `make grade-eco-floorplan`: every section equal to `puppis_trig_eco`'s |
| Frozen against the grade | ports, clock tree, logic, outline, pins but the trigger events | 0 changes (sign-off `frozen`), `make grade-eco-clock-network`: 0 of 545 cells differ |
| Cells touched | at most 400 | 21 moved, 0 added, removed or resized |
| Equivalence | final netlist equal to the grade's routed netlist | proved (sign-off `equiv`) |
| Standard-cell area | at most 417,900 um2 | 408,550 um2, `make grade-eco-area` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes |
| Static IR drop | at most 3% per rail | 2.03% |
| Scan | 8 chains within 10% | 8 chains of 333, shift passes |
| DRC and LVS | no marker, no waiver | 0, LVS clean |
| Ring read after the tree | at least 0.333 ns, slow corner | +0.425 ns (`make grade-eco-clock-report`) |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.3% and 97.6%; 30 of 30, 19 of 20 |

## Targets of release 1.2

The table lists every target of the requirements' section 3 for the 150
MHz grade, `puppis_trig_150`, and the grade's own targets. All figures
come from run 17 at commit 804c64f: the sign-off command's, or the own
check named. Run 18 at commit d2a4d0d (release 1.2) gave the same
figures.

| Target | Specification | 150 MHz grade |
|---|---|---|
| Throughput | 8 samples per cycle, no stall | 8.000 |
| Latency, ADC to trigger event | at most 10 cycles | 8 cycles |
| Size | about 31,000 cells (estimate) | 24,762 synthesized, 28,049 placed |
| Setup, func, 6.666 ns | slack at least 0, slow, typical and fast | +0.449, +1.525, +2.011 ns |
| Setup, shift and capture, 40 ns | slack at least 0 | +3.100, +4.436, +5.180 ns |
| Hold, func | slack at least 0 at every corner | +0.257, +0.121, +0.048 ns |
| Hold, shift and capture | slack at least 0 at every corner | +0.190, +0.114, +0.047 ns |
| Uncertainty and OCV | 240/50 ps, 5% | sdc check passes |
| Port budgets | ADC 3.2, trigger 3.2, capture 3.6, APB 9 ns | met, port check passes |
| Crossings and reset release | within 6.666 ns | met |
| Port-register skew | within 300 ps of the mean | 43 ps |
| Idle power | at most 15% of full load, at 6.666 ns | 8.0% (2.393 of 29.966 mW), `make grade-netlist-checks` |
| Outline, pins, pin order | the base revision's | frozen against the base's routed DEF (sign-off `frozen`), `make grade-final-floorplan` |
| Standard-cell area | at most 417,900 um2 (53% of the core with the SRAMs) | 408,550 um2, `make grade-area` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes |
| Static IR drop | at most 3% per rail | 2.03% |
| Scan | 8 chains within 10% | 8 chains of 333, shift passes |
| DRC and LVS | no marker, no waiver | 0, LVS clean |
| Ring read after the tree | at least 5% of the period (0.333 ns), slow corner | +0.449 ns (sign-off), +0.425 ns (`make grade-clock-report`) |
| SRAM leads built | about 1.0 ns ring, 0.6 ns coefficient and offset | 0.989 to 1.012 ns ring, 0.626 and 0.610 ns (slow); 0.421 to 0.428, 0.262 and 0.258 ns (fast) |
| Sources | units not owned equal to release 1.1's | 20 of 20 equal, `make grade-sources-check` |
| Two-cycle read | multicycle 2 with its assertion | assertion passes in every run, early load refused |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.3% and 97.6%; 30 of 30, 19 of 20 |

## Targets of release 1.1

The table lists every target of the requirements' section 3 for the two
revisions with arming, and the change's own targets. All figures come
from run 12 at commit 32ddb21, which run 13 at commit 795611a (v1.1)
repeated within the sign-off's record check. The runs are described in
`runs/README.rst`.

| Target | Specification | Base revision with arming | ECO revision with arming |
|---|---|---|---|
| Throughput | 8 samples per cycle, no stall | 8.000 | 8.000 |
| Latency, ADC to trigger event | at most 10 cycles | 8 cycles | 8 cycles |
| Size | about 31,000 cells (estimate) | 24,300 synthesized, 27,376 placed | 27,376 placed |
| Setup, func, slow corner, 8 ns | slack at least 0 | +0.867 ns | +0.867 ns |
| Setup, shift and capture, 40 ns | slack at least 0 | +2.712 ns | +2.712 ns |
| Hold, every mode, fast corner | slack at least 0 | +0.048 ns | +0.048 ns |
| Uncertainty and OCV | 240/50 ps, 5% | sdc check passes | sdc check passes |
| ADC input budget | 3.2 ns base, 4.0 ns ECO | met, port check passes | met, port check passes |
| Trigger-event output budget | 3.2 ns base, 4.4 ns ECO | met | met |
| Capture and APB budgets | 3.6 ns and 9 ns | met | met |
| Port-register skew | within 300 ps of the mean | 61 ps | 61 ps |
| Idle power | at most 15% of full load | 8.2% (2.028 of 24.848 mW) | 8.2% (2.028 of 24.848 mW) |
| Outline | 3:2 at 52%, die area 1,936,000 to 2,010,000 um2 | frozen, 1,967,602 um2, 52.2% | frozen, 1,967,602 um2 |
| Pin sides | ADC west, trigger north (ECO east), capture and APB south | frozen (sign-off `frozen`) | frozen (sign-off `frozen`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes | routing check passes |
| Static IR drop | at most 3% per rail | 1.49% | 1.49% |
| Scan | 8 chains within 10% | 331 to 337 flops, shift passes | 331 to 337 flops, shift passes |
| DRC and LVS | no marker, no waiver | 0, LVS clean | 0, LVS clean |
| Cells touched by the change | at most 400 | 89 added, 0 removed, resized or moved | 89 added, 0 removed, resized or moved |
| Clock network | no clock cell changed, new sinks named | 0 of 492 cells differ, 12 named new sinks | 0 of 492 cells differ, 12 named new sinks |
| Scan order | existing flops in order, chains within 10% | 12 registers inserted, shift through 8 chains passes | same |
| Equivalence | final netlist equal to the patched RTL resynthesized | proved (sign-off `equiv`, `make arming-equivalence`) | proved |

## Targets of release 1.0

The table lists every target of the specification, for each revision,
with the measured figure. All figures come from run 9 at commit a7ba431,
which repeated those of runs 5 (base) and 8 (ECO) within the sign-off's
record check; the ADC path slack of the ECO revision comes from run 6.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Throughput | 8 samples per cycle, no stall | 8.000 | 8.000 |
| Latency, ADC to trigger event | at most 10 cycles | 8 cycles | 8 cycles |
| Size | about 31,000 cells (estimate) | 24,119 synthesized, 27,287 placed | 27,287 placed, 21 moved |
| Setup, func, slow corner, 8 ns | slack at least 0 | +0.867 ns | +0.867 ns |
| Setup, shift and capture, 40 ns | slack at least 0 | +2.883 ns | +2.883 ns |
| Hold, every mode, fast corner | slack at least 0 | +0.047 ns | +0.047 ns |
| Uncertainty and OCV | 240/50 ps, 5% | sdc check passes | sdc check passes |
| ADC input budget | 3.2 ns base, 4.0 ns ECO | met, port check passes | met, +1.798 ns at the worst ADC path (run 6) |
| Trigger-event output budget | 3.2 ns base, 4.4 ns ECO | met | met |
| Capture and APB budgets | 3.6 ns and 9 ns | met | met |
| Port-register skew | within 300 ps of the mean | 65 ps | 65 ps |
| Idle power | at most 15% of full load | 7.9% (1.956 of 24.749 mW) | 7.9% (1.956 of 24.749 mW) |
| Outline | 3:2 at 52%, die area 1,936,000 to 2,010,000 um2 | 1,717.9 x 1,145.3 um, 1,967,602 um2, 52.1% | same, frozen |
| Pin sides | ADC west, trigger north (ECO east), capture and APB south | floorplan check passes | ECO floorplan check passes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes | routing check passes |
| Static IR drop | at most 3% per rail | 1.49% | 1.49% |
| Scan | 8 chains within 10% | 331 to 332 flops, shift passes | same chains, shift passes |
| DRC and LVS | no marker, no waiver | 0, LVS clean | 0, LVS clean |
| Clock tree, gates, scan order | frozen in the ECO | | 0 of 492 clock-network cells differ |
| Cells touched | at most 400 in the ECO | | 21 moved (86 fill cells added, 29 removed) |
| Equivalence | ECO netlist equal to the frozen netlist | | proved (sign-off equiv) |

The size estimate of the requirements was high: at six taps, the top of
the accepted range, a product costs about 350 cells against the
estimate's 580, as the specification (section 1.2) derives from run 1.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
own tests; `signoff run signoff/puppis_trig.toml --only
lock,design,bench,coverage,mutants`; the gate rules of the testbench
wrapper; the flow through global placement with the floorplan and scan
check, its bad case and the equivalence check; the early sign-off run on
the placed DEF; `signoff run signoff/puppis_trig_eco.toml --only lock`;
and for release 1.1 `signoff run signoff/puppis_trig_arming.toml --only
lock,design,bench,coverage,mutants` on the patched RTL and testbench, the
gate rules of the patched testbench, `signoff run
signoff/puppis_trig_eco_arming.toml --only lock` and the twelve runs of the
patched testbench at a `clk_core` period of 6.666 ns (`make periods-ci`).
For the 150 MHz grade it runs `signoff run signoff/puppis_trig_150.toml
--only lock,design,bench,coverage,mutants` on the grade's sources, the gate
rules of the twelve tests on the grade's RTL at 6.666 ns and their bad case
(mutant 102), the source check against release 1.1 with its bad case, the
grade's flow through global placement with the floorplan comparison
against the base revision and its bad case, the floorplan and scan check,
the equivalence check, the early sign-off run on the placed DEF, and the
bad case of the two-cycle read assertion (`make grade-ci`). For the
grade's ECO revision it runs `signoff run signoff/puppis_trig_150_eco.toml
--only lock` and reads the revision's three SDC files on the grade's
placed database, where a warning such as a name that matches nothing
fails, with its bad case, a misspelt port (`make grade-eco-ci`).
For the compact derivative it runs `signoff run
signoff/puppis_trig_compact.toml --only lock` and `--only
lock,design,bench,coverage,mutants` on its sources, the gate rules of the
twelve tests on its RTL at 8 ns with their bad case (mutant 101), the
source check against release 1.1 with its bad case, the ring case check of
the twelve runs with its two bad cases, its flow through global placement
with its floorplan and scan check and its bad case, the equivalence check
and the early sign-off run on the placed DEF (`make compact-ci`), and the
SRAM enable rules on its twelve runs with their bad case, mutant 18
(`make compact-sram-enables`, `make compact-sram-enables-bad`).
For the low-power version it runs the source check against release 1.1,
the check that the trial patches give the version's own units, each with
its bad case, the lock of its limits, the root gate rules on its twelve
runs with their bad case (mutant 101) and the SRAM enable rules on them
(`make lp-ci`), and the rules of its 66 new clock gates and the copy
comparison on the twelve runs of its RTL with seven bad cases (`make
lp-gates-ci`).

`make signoff` builds all eight configurations from a clean checkout to GDS
and to the hand-off views, runs the whole sign-off of each, and then the scan
shift simulation, the four-state check and the idle-power check on the
netlist and parasitics that sign-off extracted for each, the clock network
comparison, the ECO floorplan check, the model checks, the gate rules and
the bad case of every own check, then the same for both revisions of
release 1.1 (`make arming-signoff`), and last the grade's (`make
grade-signoff`): its sign-off, the netlist checks with the workload at
6.666 ns, the source check, the standard-cell area, the routed floorplan
against the base revision, the clock-network report, the model check, the
gate rules and their bad cases, and then the grade's ECO revision's
(`make grade-eco-signoff`): its sign-off, the netlist checks with the
workload at 6.666 ns, the constraint check, the moved pins of the what-if
and the routed floorplan against `puppis_trig_eco`, the clock network
against the grade, the standard-cell area, the grade's clock report, the
model check and the bad cases, and last the compact derivative's (`make
compact-signoff`): its views, its sign-off, the netlist checks, the source
check, the routed floorplan and utilization, the clock report, the ring
cases, the gate rules, the model check and the bad cases, and then the
low-power version's (`make lp-signoff`): its views, its sign-off, the
netlist checks, the source and trial checks, the routed floorplan against
release 1.1's base revision with the feed points, utilization and chains,
the clock report, the clock arrival against release 1.1's, the class
floors, the model check, all gate rules and the SRAM enable rules, and the
bad case of each. Last come the SRAM enable rules on the RTL of every
configuration (`make sram-enables-all`). `make eco` builds the ECO revision
alone, `make arming` both revisions with arming, `make grade-final` the
grade, `make grade-eco` the grade's ECO revision with its repair rule
(`make grade-eco-whatif` times the grade with the moved pins first), and
`make views`, `make arming-views`, `make grade-views`, `make
grade-eco-views` and `make compact-views` the hand-off views (`doc/integration.rst`). `make grade-classes` times the
placed grade by path class. `make compact-final` builds the compact
derivative to GDS, `make compact-classes` times it by class with its
global-route trial and congestion map, and `make compact-signoff` runs its
sign-off and then its own checks and bad cases, which `make signoff`
runs last. `make sim` runs the testbench in the
simulator. `make periods` runs both testbenches at nineteen `clk_core`
periods from 5 to 10 ns and writes the table `runs/period_table.rst`, and
runs release 1.1's testbench on the grade's RTL at 8.0 and 6.666 ns for
`runs/period_table_grade.rst`. `make periods-sweep` runs both testbenches
at seeds 1 and 2 at every period from 5 to 10 ns in steps of 0.05 ns and
eight more and writes the summary `runs/period_sweep.rst` (`tb/README.rst`,
section 9).
`make lp-split` splits release 1.1's power report after `make signoff`,
`make lp-table` builds the reference and the trials of the low-power
version to the clock-tree stage and tables them, `make lp-route` routes the
version and runs the sign-off's power and timing checks on it, and `make
lp-recover` tries sizing recovery on it (run 30). `make lp-final` and `make
lp-views` build the version to GDS and its hand-off views (run 31).
`build/` must be a link
to a folder outside the checkout, for example
`ln -s /var/cache/puppis/build build`.

The project needs the sign-off command `signoff` (1.6d), the four tools
of the flow listed with their versions and steps in `tools/README.rst`,
and OpenROAD, KLayout and Verilator as installed on the machine image.
The block is one level, so there is no flat timing across a hierarchy
beyond the sign-off's own timing of the whole layout.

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
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |
