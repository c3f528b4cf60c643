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
# one view per corner for every mode (mode all_modes of the partition's
# constraints): the arcs of both port clocks and of the scan clock, each
# scan or functional arc conditioned on scan_mode; the top's mode holds the
# port clock that it does not run at 0
lib = { slow = "$flow/lro_port/lro_port_all_modes_SS.lib", typical = "$flow/lro_port/lro_port_all_modes_TT.lib", fast = "$flow/lro_port/lro_port_all_modes_FF.lib" }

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

# AXI4 fields that the interface fixes (Starfruit-LRO interface, AXI4
# masters): INCR bursts of full beats from aligned addresses, IDs that are
# port numbers 0 to 7
[[allow]]
what = "constant_output"
names = ["pm0_awburst", "pm1_awburst", "hm_awburst", "pm0_awsize", "pm1_awsize", "hm_awsize"]
reason = "every burst is INCR (awburst 1) of full data beats (awsize 6 on the payload masters, 5 on hm); only the bits that the value leaves constant are tied"

[[allow]]
what = "constant_output"
names = ["pm0_awaddr[0]", "pm0_awaddr[1]", "pm0_awaddr[2]", "pm0_awaddr[3]", "pm0_awaddr[4]", "pm0_awaddr[5]", "pm1_awaddr[0]", "pm1_awaddr[1]", "pm1_awaddr[2]", "pm1_awaddr[3]", "pm1_awaddr[4]", "pm1_awaddr[5]", "hm_awaddr[0]", "hm_awaddr[1]", "hm_awaddr[2]", "hm_awaddr[3]", "hm_awaddr[4]"]
reason = "payload bursts start on 64-byte and header-ring bursts on 32-byte host addresses, so the address bits below the beat are zero"

[[allow]]
what = "constant_output"
names = ["pm0_awlen[1]", "pm0_awlen[2]", "pm0_awlen[3]", "pm0_awlen[4]", "pm0_awlen[5]", "pm0_awlen[6]", "pm0_awlen[7]", "pm1_awlen[1]", "pm1_awlen[2]", "pm1_awlen[3]", "pm1_awlen[4]", "pm1_awlen[5]", "pm1_awlen[6]", "pm1_awlen[7]", "hm_awlen[4]", "hm_awlen[5]", "hm_awlen[6]", "hm_awlen[7]"]
reason = "payload bursts have one or two 64-byte beats and hm bursts at most 16 beats, so the upper length bits are zero"

[[allow]]
what = "constant_output"
names = ["pm0_awid[1]", "pm0_awid[3]", "pm1_awid[1]", "pm1_awid[3]", "hm_awid[3]"]
reason = "awid is the port number, 0 to 7: bit 3 is always zero, and pm0 carries ports 0, 1, 4 and 5 (bit 1 zero) and pm1 ports 2, 3, 6 and 7 (bit 1 one)"

[[allow]]
what = "unread_input"
names = ["pm0_bid[3]", "pm1_bid[3]", "hm_bid[3]"]
reason = "responses carry the write's ID, a port number 0 to 7, so bid bit 3 is never one and is not read"

# clock-domain crossings of the top (Starfruit-LRO specification, sections
# "Registers" and "Resets"); the partitions' own crossings are in their
# configuration, and a partition's pins are seen here through its view
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first"]
reason = "the core reset pin enters a two-stage synchronizer on the core clock; a register after it gives each unit its copy"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first"]
reason = "the ring reset pin enters a two-stage synchronizer on the ring clock"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["port_reset[*].u_port_reset.first"]
reason = "each port reset pin enters a two-stage synchronizer on the core clock, which flushes that port's staging and lane state"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n", "ring_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n", "u_port*.ring_rst_n"]
reason = "the raw reset pins go on to the partitions, which take each into their own two-stage synchronizers (listed in the partition's configuration)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n"]
to = ["u_port*.up_ready"]
reason = "up_ready is gated by the raw core and port reset pins, so that no word is taken while the logic behind it is in reset; on assertion it falls at once and the partition's FIFO side is reset two cycles later, and on release the gate opens while the registered ready behind it is still low, so the pin's rise never reaches the partition"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "the register block's four-phase request (ring to core) and acknowledge (core to ring) each cross as one level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_address", "u_regs.hold_data", "u_regs.hold_write"]
reason = "the ring access's address, data and write flag are held in the ring domain until the synchronized acknowledge; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.read_error"]
to = ["u_regs.u_stop.response_data", "u_regs.u_stop.response_error"]
reason = "the read response is held in the core domain until the ring clock has seen the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_port*.scan_out", "u_pm1.address_entry*", "u_ring.u_first*", "unit*"]
to = ["scan_out"]
modes = ["func_fast", "func_slow"]
reason = "the last flop of each scan chain, or a partition's scan_out, drives a scan_out port, which only the tester strobes, in scan shift on the scan clock; in the functional modes the port is not read"
