source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/scan_swap.tcl

# The top's synthesized netlist with the scan flops and chains that its
# floorplan puts in, for the early sign-off run. Until the chains are
# stitched the top's own scan outputs are tied low, and no path matches the
# exceptions between core and scan.
source $project/flow/lro_top/settings.tcl
read_kit SS $macro_lefs $macro_libs
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design lro_top

puts "scan: [swap_scan_registers] flops swapped"
lassign [stitch_by_location $scan_root_order] flops lockups lengths
puts "scan: $flops flops in chains of [join $lengths {, }], $lockups lockup latches"

write_verilog $::env(STAGE_DIR)/1_scan.v
