source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/scan_swap.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl

# The stage runs in two sessions: global placement, saved as 3_1_gpl, and
# then the scan stitch, repair and legalization from that database. In one
# session, repair_design after the stitch stopped with signal 11 in
# dbNetwork::findFlatDbNet (run P8), on the network that timing-driven
# placement's trial repairs had left; read back from the database it runs.
set part $::env(PLACE_PART)

# design
read_kit SS $macro_lefs $macro_libs
if {$part eq "global"} {
    read_db $::env(STAGE_DIR)/2_floorplan.odb
} else {
    read_db $::env(STAGE_DIR)/3_1_gpl.odb
}
read_constraints func_fast $constraints
source $platform/setRC.tcl
if {$part eq "global"} {
    check_constraints $::env(STAGE_DIR)/check_setup.rpt
}
check_macros

# global placement
# Timing-driven, at the density that the floorplan's utilization leaves
# room for. A level that asks for it is placed routability-driven too, on
# the layer adjustments of its global route.
set_dont_use $dont_use
if {$part eq "global"} {
    if {[info exists place_routability] && $place_routability} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set place_args [list -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1]
    } else {
        set place_args [list -timing_driven -density $place_density -pad_left 1 -pad_right 1]
    }

    if {[info exists place_max_phi_coef]} {
        lappend place_args -max_phi_coef $place_max_phi_coef
    }
    global_placement {*}$place_args
    write_stage 3_1_gpl
    exit
}

# scan chains by location
lassign [stitch_by_location $scan_root_order] flops lockups lengths
puts "scan: $flops flops in chains of [join $lengths {, }], $lockups lockup latches"
estimate_parasitics -placement

# electrical repair
# Slew, capacitance and fanout, with buffers on long wires.
repair_design

# timing repair
# Setup at SS on the placement's estimated wires, where a level's settings
# ask for it. Run T10's top missed core by 2.9 ps at this stage through an
# INVx1 that repair_design left as it was (it mends slew and load, not
# delay): a scan flop's inverted output into a payload select that fans out
# to 300 loads. Cells fixed by the floorplan keep their size, as in the
# tree's stage.
if {[info exists place_repair_timing] && $place_repair_timing} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend fixed [$inst getName]
        }
    }
    if {[llength $fixed]} {
        set_dont_touch [get_cells $fixed]
    }
    estimate_parasitics -placement
    repair_timing -setup -verbose
    if {[llength $fixed]} {
        unset_dont_touch [get_cells $fixed]
    }
}
global_connect

# legal placement
detailed_placement -max_displacement $max_displacement
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement
write_stage 3_place
write_scan_chains $::env(STAGE_DIR)/scan_chains.txt

# timing
source $project/flow/report_timing.tcl
report_clocks_slack $::env(STAGE_DIR)/timing_place.rpt $report_clocks
