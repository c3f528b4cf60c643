kind = "block"
kit = "asap7"
cells = 52000

[limits]
# the partition's share of the 2.5% static drop per rail; the top has the rest
ir_drop_pct = 1.3

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 4.0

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

# outline at 52% utilization of the cells and register files counted at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 15000.0
