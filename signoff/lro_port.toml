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
