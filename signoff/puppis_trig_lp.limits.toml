# Puppis-TRIG low-power version of the base revision with pre-trigger
# arming: the specification's limits of the base revision in its die,
# and its goal on full-load power.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # ceiling, twice the planned 31,000 cells

[limits]
ir_drop_pct = 1.0                 # static drop on each rail, the block's share of the 3% (the chip takes 2.0%)

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

[timing]
max_delay_ns = 8.0                # crossings and asynchronous inputs, one core period

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Port budgets, functional mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput and latency, from FIGURE lines of the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline: the base revision's die, which the low-power version keeps as a
# drop-in (3:2, 52% utilization of the base revision's routed cells and SRAMs)
[[goal]]
figure = "die_area_um2"
min = 1936000
max = 2010000

# Full-load standard-cell power (workload, typical corner, extracted
# parasitics): the total less the SRAMs, at least 20% below release 1.1's
# 24.64 mW, which leaves 0.6 mW over the routed version's 19.11 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.7
