# houstonia-svr partition: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
# 3% per rail at 1.25 times full-load power, of which the partition takes 1.0%
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Full load: four partitions busy while the error transform, gradient and broadcast run
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
