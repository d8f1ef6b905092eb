# houstonia-svr cluster top level: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
# 3% per rail at 1.25 times full-load power, of which the top level takes 2.0%
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Stokes input from the adjacent deskew block; ready returns with the same share
[[timing.port]]
name = "stokes_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Equalized output to the slicer block across a channel
[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# Register port on its own clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: cycles for 512 new samples per polarization
[[goal]]
figure = "bench_cycles_per_512_samples"
max = 1100

# Last sample of a training block to its taps in use in every enabled partition
[[goal]]
figure = "bench_training_latency_cycles"
max = 4400

# Full load: four partitions busy while the error transform, gradient and broadcast run
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
