# kit views of the macros
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib]

# constraints
set constraints [list $project/constraints/lro_port.sdc $project/constraints/lro_port_scan.sdc]

# floorplan
set utilization_target 0.52
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.66
set max_displacement {500 100}
set report_clocks {port_a port_b core ring scan mac_clk}
