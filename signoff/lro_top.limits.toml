kind = "block"
kit = "asap7"
# twice the cells counted at RTL freeze (84,125), the corrected estimate
cells = 168000

[limits]
# the top's share of the 2.5% static drop per rail; the partition has the rest
ir_drop_pct = 1.2

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeram_256x128 = 8.0

[[timing.clock]]
name = "port_a"
modes = ["func_fast", "func_slow"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "port_b"
modes = ["func_fast", "func_slow"]
period_ns = 1.5515
uncertainty_ns = [0.008, 0.0466]

[[timing.clock]]
name = "core"
modes = ["func_fast", "func_slow"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring"
modes = ["func_fast", "func_slow"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "mac*_t*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pm0_*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "pm1_*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "hm_*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_in_*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 45]

[[timing.port]]
name = "ring_out_*"
modes = ["func_fast", "func_slow"]
output_pct = [0, 45]

[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_line_rate_slow_pct"
min = 100.0

# bounding box of the L at 52% utilization, partitions, SRAMs and cells counted at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 412000.0
