# Puppis-TRIG base revision: the specification's limits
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

# Outline: the 3:2 die that 52% utilization gives to the frozen RTL's routed
# cells and SRAMs (993,437 um2), within one point of utilization either way
[[goal]]
figure = "die_area_um2"
min = 1936000
max = 2010000
