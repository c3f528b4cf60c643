source $::env(PROJECT)/flow/common.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl
source $project/flow/modes.tcl

# design
if {[info exists repair_modes]} {
    open_built_modes 4_cts [concat func_fast $repair_modes]
} else {
    open_built 4_cts
}
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# global_route_args: the settings' further arguments (resistance-aware
# layer assignment at the top, see its settings).
set route_args {}
if {[info exists global_route_args]} {
    set route_args $global_route_args
}
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose {*}$route_args
estimate_parasitics -global_routing

# repair on global routes
# global_route_repair: 0 none, 1 design rules, setup and hold, design the
# design rules alone (slew and capacitance on the routes' parasitics).
if {$global_route_repair ne "0"} {
    global_route -start_incremental
    # global_route_slew_margin: percent under the slew limit to repair to,
    # for the difference between these estimates and extraction
    if {[info exists global_route_slew_margin]} {
        repair_design -slew_margin $global_route_slew_margin
    } else {
        repair_design
    }
    if {$global_route_repair ne "design"} {
        repair_timing -setup -repair_tns 100 -setup_margin 0
        if {[info exists repair_modes]} {
            repair_hold_all_modes $hold_margin $::env(STAGE_DIR)/modes_grt.rpt
        } else {
            repair_timing -hold -hold_margin $hold_margin
        }
    }
    detailed_placement -max_displacement $max_displacement
    global_connect
    global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
    estimate_parasitics -global_routing
}

check_placement -verbose
write_stage 5_1_grt

# timing at global route
source $project/flow/report_timing.tcl
report_clocks_slack $::env(STAGE_DIR)/timing_grt.rpt $report_clocks
report_hold_slack $::env(STAGE_DIR)/hold_grt.rpt $report_clocks

