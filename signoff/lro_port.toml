include = "signoff/lro_port.limits.toml"
design = "designs/lro_port.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/lro_port/1_synth.v"
odb = "$flow/lro_port/6_final.odb"
gds = "$flow/lro_port/6_final.gds"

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

# scan lockup latches (DLLx1) that the chain stitching puts where a chain
# passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shifted bit for half a cycle where a scan chain crosses to another clock tree; it is transparent while its clock is low, and its output reaches only the next flop's scan input"

# clock-domain crossings of the partition (Starfruit-LRO specification,
# sections "FIFO to the core", "Counters and ring node", "Port clock mux"
# and "Resets"); the five clocks are asynchronous to each other
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_core.first"]
reason = "the core reset pin enters a two-stage synchronizer in the core domain; the logic uses synchronous resets only"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_port_reset_core.first", "u_port_reset_port.first", "u_port_reset_ring.first"]
reason = "the port reset pin enters a two-stage synchronizer in each domain that it clears: the core side of the FIFO, the muxed port clock and the ring node"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_ring.first"]
reason = "the ring reset pin enters a two-stage synchronizer in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_up_pack.visible_gray", "u_up_pack.read_gray", "u_up_pack.read_pointer[4]"]
reason = "the FIFO's Gray write and read pointers cross through two-stage synchronizers; the write pointer is published one step a port cycle so that one bit changes at a time; synthesis merges the read pointer's top bit with the equal top bit of its Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_up_pack.fifo_request", "u_up_pack.port_ack", "u_up_pack.core_toggle"]
reason = "the FIFO reset handshake (request and acknowledge) and the microsecond tick toggle each cross as one level through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack", "u_ring_node.timeout_toggle", "u_ring_node.select"]
reason = "the ring node's four-phase request and acknowledge, the TIMEOUT copy toggle and the CTRL select each cross as one level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_up_pack.entries*"]
to = ["u_up_pack.out_word*"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows as written, and are not written again until the synchronized read pointer returns them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_command", "u_ring_node.request_index", "u_ring_node.request_fields", "u_ring_node.command_seq", "u_ring_node.timeout"]
reason = "the command, counter index, command fields, CMD_SEQ and TIMEOUT are held in the ring domain while the synchronized request or TIMEOUT toggle lets the port clock take them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.acc_rdata"]
reason = "the counter snapshot is held in the port domain until the ring clock has seen the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ctx_pipe.e0_end*", "u_split.hdr_words*", "u_up_pack.entries*", "u_up_pack.queue_has_seg"]
to = ["scan_out"]
modes = ["func_fast", "func_slow"]
reason = "the last flop of each scan chain drives its scan_out port, which only the tester strobes, in scan shift on the scan clock; in the functional modes the port is not read; the stitch ends each chain on the first register by name of the group at its cut, which run P14 gives as u_ctx_pipe.e0_end[0], u_split.hdr_words[0], u_up_pack.entries[2].value[0] and u_up_pack.queue_has_seg"
