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
