source $::env(PROJECT)/flow/common.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl

# design
open_built 5_1_grt
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# guides
# The repaired placement is routed globally once more in this session, for
# the detailed router's guides. A level whose global route stage changes
# nothing after routing (DETAIL_GUIDES = database; the top, where repair
# after global route is off) takes the guides stored in that stage's
# database instead, if every net with two pins or more has them: at the top
# the second global route took about 35 minutes.
proc nets_without_guides {} {
    set missing 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} {
            incr missing
        }
    }
    return $missing
}
set guides_from_database 0
if {[info exists ::env(DETAIL_GUIDES)] && $::env(DETAIL_GUIDES) eq "database"} {
    set missing [nets_without_guides]
    puts "guides: $missing nets without a guide in the database"
    set guides_from_database [expr {$missing == 0}]
}
if {$guides_from_database} {
    puts "guides: taken from the global route stage's database"
} else {
    global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion_detail.rpt -verbose
}

# detailed route
# A level's make rule may bound the router's passes (DETAIL_ROUTE_PASSES);
# the violations left after the last pass are then in route_drc.rpt.
set passes {}
if {[info exists ::env(DETAIL_ROUTE_PASSES)] && $::env(DETAIL_ROUTE_PASSES) ne ""} {
    # The router counts its passes from 0 and runs the last one named.
    set passes [list -droute_end_iter [expr {$::env(DETAIL_ROUTE_PASSES) - 1}]]
    puts "detail: at most $::env(DETAIL_ROUTE_PASSES) passes"
}
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -save_guide_updates -verbose 1 {*}$passes
# antennas
# The kit's LEFs carry no antenna rules and no diode cell, so the check
# runs on the routed wires and the repair has nothing to insert.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_stage 5_route
