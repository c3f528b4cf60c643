include = "signoff/lro_top.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/lro_top/1_synth.v"
odb = "$flow/lro_top/6_final.odb"
gds = "$flow/lro_top/6_final.gds"

[[mode]]
name = "func_fast"
sdc = ["constraints/lro_top.sdc", "constraints/lro_top_scan.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/lro_top.sdc", "constraints/lro_top_scan.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lro_top.sdc", "constraints/lro_top_scan.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "lro_port"
lef = "$flow/lro_port/lro_port.lef"
gds = "$flow/lro_port/6_final.gds"
lib = { slow = "$flow/lro_port/lro_port_func_fast_SS.lib", typical = "$flow/lro_port/lro_port_func_fast_TT.lib", fast = "$flow/lro_port/lro_port_func_fast_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and their chains stitched in the layout"

[[timing.clock]]
name = "mac*_clk"
modes = ["func_fast"]
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "mac*_clk"
modes = ["func_slow"]
uncertainty_ns = [0.008, 0.0466]

[[timing.clock]]
name = "mac*_clk"
modes = ["scan_shift"]
uncertainty_ns = [0.008, 0.300]

# every port: the drive and load of the integration; in scan shift every
# interface is held to the scan clock at 45% of its period
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
optional = true

# scan lockup latches (DLLx1) that the chain stitching puts where a chain
# passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shifted bit for half a cycle where a scan chain crosses to another clock tree; it is transparent while its clock is low, and its output reaches only the next flop's scan input"
