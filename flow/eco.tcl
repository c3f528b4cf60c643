# Post-route repair of a level (ECO stage).
#
# Nothing repairs after detailed routing: the partition's final database of
# run P6 missed hold in scan_shift, which no stage timed, and 807 pins broke
# the 0.32 ns slew limit once extracted. This stage reads a routed database
# (ECO_INPUT: 5_route, or 6_final), extracts it as finish.tcl does, repairs
# design rules (slew, capacitance), setup and hold in every mode
# (flow/modes.tcl) on the extracted parasitics, places the new and resized
# cells with all others locked, and routes again only the nets whose pins
# changed. The result (ECO_OUTPUT, 5_2_eco by default) is a stage database
# like 5_route, which finish.tcl takes.
#
# ECO_ROUTE_PASSES bounds the detailed router's passes, as
# DETAIL_ROUTE_PASSES does in detail.tcl; empty lets it run to its own
# limit. The router reworks every region that holds a violation, so on a
# database that detailed routing left with violations it works on those too.
#
# The stage runs in three sessions, ECO_PART = extract, repair and then
# route. Extraction shortens the wires of the database in its session:
# on run P8's routed partition extract_parasitics took the wires' length
# from 5,891,624 to 2,647,564 database units and their data from 2,673,636
# to 504,493 entries (build probe of this stage), so a database written
# after it has lost most of its routing, and run P8e's route session found
# 898,563 violations 30% into its first pass. The extract session writes
# only ECO_OUTPUT_input.spef; the repair session reads that (or ECO_SPEF)
# and never extracts. Before it writes, the repair session checks that
# every net it did not route again keeps its wire unchanged, and stops
# otherwise (ECO_EXTRACT = session extracts in the repair session, as
# before, to show that check failing). The detailed router does not share
# its session with six scenes of timing data: the repair session took
# 4.4 GB on run P6's partition, and the router reached 7.3 GB in one
# session with it before its first pass. The repair session writes
# ECO_OUTPUT_repaired.odb, with the nets to route again unrouted and their
# global routes as guides; the route session reads it and writes
# ECO_OUTPUT.odb. ECO_PART = report only reads a database, reads its SPEF
# and reports each scene (hold, setup, slew and capacitance) into
# ECO_OUTPUT.rpt.
source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/modes.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl

set input 5_route
if {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne ""} {
    set input $::env(ECO_INPUT)
}
set output 5_2_eco
if {[info exists ::env(ECO_OUTPUT)] && $::env(ECO_OUTPUT) ne ""} {
    set output $::env(ECO_OUTPUT)
}
set part repair
if {[info exists ::env(ECO_PART)] && $::env(ECO_PART) ne ""} {
    set part $::env(ECO_PART)
}
if {$part ni {extract repair route report}} {
    error "eco: unknown ECO_PART $part"
}

# detailed route
# The router can stop with DRT-1231 (a pin without an access point) on nets
# that the repair did not touch. Those nets are then unrouted as well and
# the route starts again in a fresh session from the repaired database:
# the session writes their names to ECO_OUTPUT_access_nets.txt and exits
# with status 3, for a session of its own to run again. On run P10
# the route went on in the session that had stopped; it began again with
# the 341 markers of the stopped pass, and passes 3 to 64 took no time at
# all and left those same 341 in the report, which sign-off's own DRC and
# routing checks of that database did not find.
set access_nets_file $::env(STAGE_DIR)/${output}_access_nets.txt
proc eco_detailed_route {block output} {
    global access_nets_file
    set passes {}
    if {[info exists ::env(ECO_ROUTE_PASSES)] && $::env(ECO_ROUTE_PASSES) ne ""} {
        set passes [list -droute_end_iter [expr {$::env(ECO_ROUTE_PASSES) - 1}]]
        puts "eco: at most $::env(ECO_ROUTE_PASSES) passes"
    }
    set failed [catch {
        detailed_route -output_drc $::env(STAGE_DIR)/${output}_drc.rpt -save_guide_updates -verbose 1 {*}$passes
    } result]
    if {!$failed} return
    if {![string match *DRT-1231* $result$::errorInfo]} {
        error "eco: detailed route: $result"
    }
    # The router names the pin in its log, not in the error it raises.
    set words [regexp -all -inline {[^\s']+} $result]
    set log $::env(STAGE_DIR)/eco_route.log
    if {[file exists $log]} {
        set channel [open $log]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend words $pin [string map {\\ {}} $pin]
            }
        }
        close $channel
    }
    set nets {}
    foreach word $words {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $word -> inst_name term_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
                set net [[$inst findITerm $term_name] getNet]
            }
        }
        if {$net ne "NULL" && $net ne ""} {
            lappend nets [$net getName]
        }
    }
    if {![llength $nets]} {
        error "eco: detailed route stopped with DRT-1231 on no net found in: $result"
    }
    set channel [open $access_nets_file a]
    puts $channel [join $nets "\n"]
    close $channel
    puts "eco: DRT-1231, [llength $nets] more nets to route again in a new session: $nets"
    exit 3
}

# extraction, in a session of its own that writes no database
if {$part eq "extract"} {
    read_kit SS $macro_lefs $macro_libs
    read_db $::env(STAGE_DIR)/$input.odb
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    set start [clock seconds]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/${output}_input.spef
    puts "eco: extracted $input into ${output}_input.spef in [expr {[clock seconds] - $start}] s"
    exit
}

if {$part eq "route"} {
    read_db $::env(STAGE_DIR)/${output}_repaired.odb
    set block [ord::get_db_block]
    # nets that an earlier session's router found without an access point
    if {[file exists $access_nets_file]} {
        set channel [open $access_nets_file]
        set names [lsort -unique [split [string trim [read $channel]] "\n"]]
        close $channel
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of $access_nets_file is not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: [llength $names] nets unrouted after DRT-1231 in an earlier session"
    }
    # eco.mk's session routes every signal net again from its global route,
    # clock nets too, as the detailed route stage does.
    if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"} {
        set all 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr all
            }
        }
        puts "eco: every signal net's wire removed ($all), to be routed again from its global route"
    }
    set unrouted 0
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {![llength [$net getGuides]]} {
                incr unguided
            }
        }
    }
    puts "eco: $unrouted nets to route, $unguided of them without a guide"
    if {$unguided} {
        error "eco: $unguided nets to route have no global route"
    }
    set start [clock seconds]
    eco_detailed_route $block $output
    puts "eco: detailed route in [expr {[clock seconds] - $start}] s"
    # The router ends at its last pass with whatever it could not mend (run
    # P10: 341 markers, and the final stage ran on them), so the stage
    # stops on any marker left in its report.
    set channel [open $::env(STAGE_DIR)/${output}_drc.rpt]
    set left [regexp -all {violation type:} [read $channel]]
    close $channel
    if {$left} {
        error "eco: detailed route left $left violations (${output}_drc.rpt)"
    }
    # antennas, as in detail.tcl
    check_antennas -report_file $::env(STAGE_DIR)/antenna_eco.rpt
    write_stage $output
    exit
}

set report $::env(STAGE_DIR)/$output.rpt
file delete $report

# design, in every mode
open_built_modes $input {func_fast scan_shift func_slow}
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# fill
# A final database holds fill, which would keep the new cells out; finish
# places it again.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
        incr fill
    }
}
if {$fill} {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[string match DECAP* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    puts "eco: $fill fill and decap cells removed"
}

# parasitics
# Extracted as finish.tcl does, and read into every scene; ECO_SPEF names a
# SPEF of the same database to read instead (finish.tcl's 6_final.spef for
# ECO_INPUT = 6_final).
proc extract_to_scenes {spef} {
    global platform
    set start [clock seconds]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_to_scenes $spef
    puts "eco: extracted and read in [expr {[clock seconds] - $start}] s"
}
proc read_to_scenes {spef} {
    foreach scene [get_scenes] {
        read_spef -corner $scene $spef
    }
}
proc wire_states {block} {
    set states [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set states [$net getName] [list [$wire length] [$wire count]]
        }
    }
    return $states
}
set wires_before [wire_states $block]
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT) eq "session"} {
    extract_to_scenes $::env(STAGE_DIR)/${output}_input.spef
} else {
    set spef $::env(STAGE_DIR)/${output}_input.spef
    if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
        set spef $::env(ECO_SPEF)
    }
    if {![file exists $spef]} {
        error "eco: no parasitics: $spef is missing (run ECO_PART=extract first)"
    }
    read_to_scenes $spef
    puts "eco: parasitics from $spef"
}
report_scenes input $report

if {$part eq "report"} {
    exit
}

# the database before repair
# Each cell's master and place, and each net's pins.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}
set cells_before [cell_states $block]
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# repair
# On a routed database the resizer takes the extracted parasitics, and for
# each net that it changes the net's global route. The session routes
# globally first: -start_incremental alone leaves the router without
# routes, and the first net that repair changed stopped it (RSZ-0074).
set route_args {}
if {[info exists global_route_args]} {
    set route_args $global_route_args
}
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion_eco_input.rpt {*}$route_args
puts "eco: global route in [expr {[clock seconds] - $start}] s"
global_route -start_incremental
if {[info exists keep_fixed_cells] && $keep_fixed_cells} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend fixed [$inst getName]
        }
    }
    set_dont_touch [get_cells $fixed]
    puts "eco: [llength $fixed] fixed cells kept as placed"
}
# port registers
# A level's settings can name, for each mode, the clocks whose early port
# registers get buffers ahead of their clock pins (flow/port_balance.tcl).
if {[info exists port_balance_clocks] && [llength $port_balance_clocks]} {
    source $project/flow/port_balance.tcl
    set balance_buffers 0
    dict for {mode clocks} $port_balance_clocks {
        use_mode $mode
        incr balance_buffers [balance_port_registers $clocks ${mode}_SS $port_balance_buffer]
    }
    use_mode func_fast
    puts "eco: $balance_buffers buffers ahead of early port registers"
    report_scenes balance $report
}

set start [clock seconds]
# repair_design warns that no parasitics were estimated (EST-0027) and
# works on the extracted ones; repair_timing estimates the changed nets on
# their global routes.
repair_design
report_scenes design $report
repair_timing -setup -repair_tns 100 -setup_margin 0
report_scenes setup $report
repair_hold_all_modes $hold_margin $report
puts "eco: repair in [expr {[clock seconds] - $start}] s"

# placement of the new and resized cells
# Every cell that kept its master and place is locked while the legalizer
# runs, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$state ne [dict get $cells_before $name]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets to route again
# A net is routed again if its pins changed, or if a cell on it is new,
# resized or moved. Its old wires go.
set changed_cells [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
    } elseif {$state ne [dict get $cells_before $name]} {
        incr moved
    } else {
        continue
    }
    dict set changed_cells $name 1
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: cells $added added, $resized resized, $moved moved, $removed removed"
proc reroute_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach term [$net getITerms] {
            if {[dict exists $changed_cells [[$term getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        reroute_net $net
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"

# neighbours of the changed cells
# On run P11 the router stopped in its third pass with DRT-1231 on flops
# 1.6 to 3.8 um from new hold buffers, on pins of nets that it had kept,
# twice in two sessions. The signal nets of every cell within
# eco_unroute_radius (a level's settings, um) of a changed cell are routed
# again as well, from their global routes; clock nets keep their wires.
if {[info exists eco_unroute_radius] && $eco_unroute_radius > 0 && [dict size $changed_cells]} {
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {int($eco_unroute_radius * $dbu)}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set key [expr {[$box xMin] / $radius}],[expr {[$box yMin] / $radius}]
        dict lappend bins $key $inst
    }
    set near [dict create]
    foreach name [dict keys $changed_cells] {
        set box [[$block findInst $name] getBBox]
        set bx [expr {[$box xMin] / $radius}]
        set by [expr {[$box yMin] / $radius}]
        for {set i [expr {$bx - 2}]} {$i <= $bx + 2} {incr i} {
            for {set j [expr {$by - 2}]} {$j <= $by + 2} {incr j} {
                if {![dict exists $bins $i,$j]} continue
                foreach inst [dict get $bins $i,$j] {
                    set other [$inst getBBox]
                    set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
                    set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
                    if {$dx <= $radius && $dy <= $radius} {
                        dict set near [$inst getName] 1
                    }
                }
            }
        }
    }
    set neighbour_nets 0
    foreach name [dict keys $near] {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getWire] eq "NULL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            reroute_net $net
            incr neighbour_nets
        }
    }
    puts "eco: $neighbour_nets more nets of [dict size $near] cells within $eco_unroute_radius um of a changed cell to route again"
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_eco.rpt

# wires kept
# Every net that still has a wire must have the one it came with.
set wires_after [wire_states $block]
set changed_wires 0
dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
        incr changed_wires
    }
}
if {$changed_wires} {
    error "eco: $changed_wires nets that are not routed again lost or changed their wires"
}
puts "eco: [dict size $wires_after] wires kept unchanged"
write_db $::env(STAGE_DIR)/${output}_repaired.odb
