# kit views of the macros
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib]

# constraints
set constraints [list $project/constraints/lro_port.sdc $project/constraints/lro_port_scan.sdc]

# floorplan
set utilization_target 0.52
# 1,120 sites (60.48 um): at the counted content the partition is then
# about 245 um tall, 4.1 times its width (Starfruit-LRO implementation
# specification, Floorplan). Runs P1 to P7 kept 800 sites (43.2 um) and
# stood at 8:1.
set partition_sites 1120
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.66

# The clock select fence holds 21 small cells at 13%, and its overflow
# stalled near 0.17 while the rest of the block spread, so that the
# placer's divergence check stopped it (GPL-0307): run P9 at the default
# step bound, run P10 at a bound of 1.02, which had served P9. Its cells
# are placed ahead in the fence's rows and the fence is left out of the
# global placement (flow/place.tcl, place_fence_ahead).
set place_fences_ahead {clock_select}
set max_displacement {500 100}
set report_clocks {port_a port_b core ring scan mac_clk}

# scan chains, each ending on port registers
set scan_root_order {*u_ring_scan* *u_core_scan* *u_port_scan*}

# clock tree and repair
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_driver BUFx24_ASAP7_75t_L
set hold_margin 10
# Hold is repaired in scan_shift and func_slow too, in scenes of their own
# (flow/modes.tcl): run P6 repaired func_fast alone and missed scan_shift
# hold by 129 ps at sign-off on crossings that the functional modes do not
# time; on P6's tree stage in three modes (probe P6m) scan hold met with
# 4,264 hold buffers against 3,009. First used in run P9.
set repair_modes {scan_shift func_slow}

# port clock path of matched inverting stages (flow/lro_port/clock_select.tcl):
# on run P8's tree database with placement parasitics, port_a's shortest
# pulse went from 440.3 to 443.84 ps at the mux output and from 405.2 to
# 426.5 ps at the registers at SS, and port_a setup at the tree stage from
# 82.1 to 19.1 ps; first used in run P9
set clock_select_matching 1
set clock_select_masters {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_R}
set clock_tree_inverters {1 2 3 4 5 6 8 11 13}
set clock_tree_vt L

# free registers against clock gates
# The tree builder clocked the free registers well ahead of the branches
# behind the clock gates: on run P9's tree (placement parasitics, SS) core's
# 39 free registers at 200.5 ps and its 261 gated ones at 350.0 ps, port_a's
# 3,141 free at 426.0 ps and 7,224 gated at 526.9 ps. Hold repair then put
# 7,109 buffers on 3,697 endpoints (up to nine on the ingress queue's
# inputs), and sign-off's port skew found the ingress registers 57 ps early.
# A delay chain goes ahead of each free tree (flow/cts.tcl, balance_gated).
set balance_gated {core u_clk_sel.u_core_scan.u_out.u_cell_root clk_core_regs port_a u_clk_sel.u_port_scan.u_out.u_cell_root clk_port_regs}

# routing
# At 8:1 (runs P4 to P7) the wiring ran mostly north and south, and global
# route fitted only with M3 and M5 at 95% of their tracks (0.05). At about
# 4:1 the vertical layers keep the stock share of the horizontal ones.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set global_route_repair 1
# Slew is repaired on the global routes to 15% under the limit: on run
# P11's routed database, extracted, 12 logic pins stood over the 0.32 ns
# limit by up to 8% (0.345 ns at FF) that the global routes' estimate had
# left under it (flow/route.tcl).
set global_route_slew_margin 15
# The post-route ECO routes again, besides the nets it changed, the signal
# nets of every cell within this distance (um) of a cell it added or
# resized: on run P11 the router stopped in its third pass on flops 1.6 to
# 3.8 um from new hold buffers, on pins whose nets it had kept
# (DRT-1231; flow/eco.tcl). All three lie within 2 um of one, box to box;
# on P11's ECO that takes in 7,636 cells and 10,102 nets beside the
# changed ones, against 24,913 cells and 26,257 nets within 5 um (a probe
# of the stage's code on P11's repaired database). Run P12 refuted it: its
# ECO routed 16,509 nets more, as large a route as a first one, and still
# stopped in the third pass of two sessions, on flops that lie within 2 um
# of no changed cell and whose nets had kept their wires
# (u_ctx_pipe.e2_end[5]/SE, u_ctx_pipe.u_store.flow[11].pending/SI; a probe
# of P12's repaired database). It is off (0).
set eco_unroute_radius 0

# Every wire between the south and north halves passes the register file
# stack, beside the context pipeline's register file wiring. Global route
# overflowed M3 and M5 there, and detailed routing left 14,182 violations
# after two passes with those layers at full capacity, so placement spreads
# the cells where its own global route sees congestion.
set place_routability 1

# The register file stack stood at mid-height (runs P1 to P5), where every
# north-south wire passes it; run P6 puts it at the north end, beside the
# record queue, so that no wire between the halves runs through its band.
set file_stack north

# post-route ECO
# Port registers that stand early on their clock get buffers ahead of their
# clock pins (flow/port_balance.tcl).
set port_balance_clocks {func_fast {core port_a} func_slow {port_b}}
set port_balance_buffer BUFx4_ASAP7_75t_L
