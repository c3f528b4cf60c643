include = "signoff/lro_port.limits.toml"
design = "designs/lro_port.json"
patience = 3

[files]
synth = "build/flow/lro_port/1_synth.v"
odb = "build/flow/lro_port/6_final.odb"
gds = "build/flow/lro_port/6_final.gds"

[[mode]]
name = "func_fast"
sdc = ["constraints/lro_port.sdc", "constraints/lro_port_scan.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/lro_port.sdc", "constraints/lro_port_scan.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lro_port.sdc", "constraints/lro_port_scan.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and their chains stitched in the layout"

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[timing.clock]]
name = "mac_clk"
modes = ["func_fast"]
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "mac_clk"
modes = ["func_slow"]
uncertainty_ns = [0.008, 0.0466]

[[timing.clock]]
name = "mac_clk"
modes = ["scan_shift"]
uncertainty_ns = [0.008, 0.300]

# partition budgets, derived from the top's in the specification, Budgets
# every port: the drive and load of the specification's integration
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "mac_t*"
modes = ["func_fast"]
input_ns = [0.0, 0.4056]
output_ns = [0.0, 0.3806]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "mac_t*"
modes = ["func_slow"]
input_ns = [0.0, 0.6706]
output_ns = [0.0, 0.6456]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "up_*"
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_*"
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "mac_t*"
modes = ["scan_shift"]
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.525]

[[timing.port]]
name = "ring_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "up_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
