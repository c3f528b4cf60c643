# kit views of the SRAMs and views of the placed partition
set port_views $::env(PORT_VIEWS)
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x128.lef $port_views/lro_port.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram_256x128.lib \
    $port_views/lro_port_func_fast_SS.lib]

# constraints
set constraints [list $project/constraints/lro_top.sdc $project/constraints/lro_top_scan.sdc]

# floorplan
set utilization_target 0.52
set min_routing_layer M2
set max_routing_layer M7

# placement regions (see floorplan.tcl): a fence is sized to hold its cells
# at 45%, under the L's 52%, because the repair, tree and hold buffers on
# its nets are placed outside it. A slice takes the cells that feed its
# registers (the skid muxes) and the four levels ahead of its clock gates'
# enables (the ready input's logic), a unit the whole next-state logic of
# its lane and stage writers. A unit's fence comes no nearer than 4.32 um to
# either SRAM's pin edge, which keeps room for the buffers on the SRAM pins.
# Run T16 made the ten fences, and its global placement stopped at once:
# the placer counted the same 100,308 um2 of fixed cells into every region,
# so that each region's utilization came out negative (-0.080% to -0.856%)
# and its first step was not a number (GPL-0304). The fences stay off until
# they are placed another way; the ready pins' order below stays.
set placement_fences 0
set fence_density 0.45
set slice_data_depth 1
set slice_enable_depth 4
set slice_fence_width 30.0
set unit_fence_depth 32
set sram_pin_margin 4.32

# placement
set place_density 0.62
# Routability-driven, on the global route's layer adjustments below. Run
# T20's global route needed 11 extra iterations to end without overflow,
# and 18,742 of the 31,059 markers after its detailed route's second pass
# stood in the strip from x = 160 to 200 um, between the stage SRAMs' pin
# edge and the header SRAMs', the strip with the most cells and pins of the
# placement (25 to 41% of its area, up to 13,800 pins a 40 um tile, twice
# its neighbours').
set place_routability 1
# Setup repair at placement (see flow/place.tcl).
set place_repair_timing 1
# Repair buffers on the nets that cross the partition band may land in its
# channels, which hold no rows, up to half the band's 1,218 rows away.
set max_displacement {500 1300}
set report_clocks {core ring scan mac0_clk mac3_clk mac7_clk port_a}

# scan chains, each ending on core registers
set scan_root_order {*u_ring_scan* *u_core_scan*}

# clock tree and repair
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_driver BUFx24_ASAP7_75t_L
set hold_margin 10
# Hold is repaired in scan_shift and func_slow too, in scenes of their own
# (flow/modes.tcl), as in the partition. Without them no stage before the
# post-route ECO timed the top's shift paths: the ECO of run T21 found
# scan_shift hold at -339.3 ps on 2,902 endpoints at SS, and its 1,429 hold
# cells, placed among the routed wires, left 2,165 nets to route again.
set repair_modes {scan_shift func_slow}

# routing
# In run T19 M2 held 30,586 and M3 13,200 of the 67,042 violations after
# the detailed router's first pass, but adjustments of 0.5 on M2 and 0.4 on
# M3 (run T20) left the global route in overflow after its first pass, and
# it was stopped in its 51st extra iteration after three hours.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# The incremental global router stopped with GRT-0228 (an edge usage of
# 65535) in the top's setup repair, in run T8 and again in run T12, so the
# top repairs design rules alone on its global routes (run T12r) and keeps
# the timing repair of the tree stage.
set global_route_repair design
# Slew is repaired on the global routes to 15% under the limit, as in the
# partition: the post-route ECO of run T21 found 120 pins over the limit on
# the extracted routes that the global routes' estimate had left under it.
set global_route_slew_margin 15
# The top's ports in the strip under the partitions reach the logic north
# of the partition band through the channels between partitions or over
# the partitions on M7. Run T11 routed the port resets' crossings on M3 for
# 348 um (2 ns slews at the next buffer, setup -672 ps at sign-off), so the
# 5% of nets with the worst slack get resistance-aware layer assignment.
set global_route_args {-resistance_aware -critical_nets_percentage 5}

# The free registers' tree of each clock, named by clock, root buffer and
# register net, is delayed to the mean latency of the gated branches.
set balance_gated {core u_core_scan.u_out.u_cell_root clk_core_regs ring u_ring_scan.u_out.u_cell_root clk_ring_regs}
# The top's register tree of the core clock, by its root buffer, is delayed
# to the partitions' registers, behind their core_clk pins.
set balance_partitions {core u_core_scan.u_out.u_cell_root core_clk}
# The stage and header SRAMs take their clock one level above the nearest
# register's leaf (see cts.tcl, macro clock pins).
set macro_clock_tap parent
# The MAC port buffers fixed in their strip keep their size in repair.
set keep_fixed_cells 1

# The top's timing-driven global placement keeps the resizer's trial
# repairs virtual (-keep_resize_below_overflow 0). The OpenROAD installed
# here keeps them from the first timing-driven iteration on, while the
# cells are still spread (overflow 0.635): in probe run T22p (the top on
# views of the placed partition) the placer kept 9,337 and then 2,282 such
# buffers on long wires, placed 6,599 of the 9,729 port buffers over
# 100 um from their pins (output1859 of hm_wdata[242] at x 477.7 um, y
# 361.7 um, its pin on the west edge at y 785.3 um), and placement read
# core -1,982.0 ps at hm_wdata[242]. Run T21's placement, whose trial
# repairs were not kept, added 242 buffers and read core +14.8 ps.
if {[info commands ::flow_global_placement] eq ""} {
    rename ::global_placement ::flow_global_placement
    proc ::global_placement {args} {
        if {"-timing_driven" in $args} {
            lappend args -keep_resize_below_overflow 0
        }
        ::flow_global_placement {*}$args
    }
}

# The top's detailed routes write their violation markers after every pass
# (NAME-N.rpt beside the -output_drc file), so that a route stopped before
# its end still shows where its last violations lie.
if {[info commands ::flow_detailed_route] eq ""} {
    rename ::detailed_route ::flow_detailed_route
    proc ::detailed_route {args} {
        ::flow_detailed_route -drc_report_iter_step 1 {*}$args
    }
}
