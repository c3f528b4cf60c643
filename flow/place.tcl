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

# A fence's cells, in the order of its group, go into its rows at the
# next free site from the west, one row after the other, clear of the
# cells already placed there (taps). Returns what restore_fence needs.
proc place_fence_ahead {name} {
    set block [ord::get_db_block]
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "place.tcl: no fence $name"
    }
    set group [$block findGroup $name]
    set boxes [$region getBoundaries]
    if {$group eq "NULL" || [llength $boxes] != 1} {
        error "place.tcl: fence $name needs one group and one box"
    }
    set box [lindex $boxes 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] >= $y0 && [$rbox yMax] <= $y1} {
            lappend rows $row
        }
    }
    if {![llength $rows]} {
        error "place.tcl: fence $name covers no row"
    }
    set insts [$group getInsts]
    # obstacles: placed cells that reach into the fence
    set obstacles {}
    foreach inst [$block getInsts] {
        if {$inst in $insts || ![$inst isPlaced]} continue
        set ibox [$inst getBBox]
        if {[$ibox xMax] > $x0 && [$ibox xMin] < $x1 && [$ibox yMax] > $y0 && [$ibox yMin] < $y1} {
            lappend obstacles [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
        }
    }
    set cursor {}
    foreach row $rows {
        lappend cursor $x0
    }
    set index 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set placed 0
        for {set tries 0} {$tries < [llength $rows] && !$placed} {incr tries} {
            set r [expr {$index % [llength $rows]}]
            incr index
            set row [lindex $rows $r]
            set site [[$row getSite] getWidth]
            set ry0 [[$row getBBox] yMin]
            set ry1 [[$row getBBox] yMax]
            set x [lindex $cursor $r]
            set x [expr {$x0 + $site * int(ceil(double($x - $x0) / $site))}]
            while {$x + $width <= $x1} {
                set clash ""
                foreach obstacle $obstacles {
                    lassign $obstacle ox0 oy0 ox1 oy1
                    if {$ox1 > $x && $ox0 < $x + $width && $oy1 > $ry0 && $oy0 < $ry1} {
                        set clash $ox1
                        break
                    }
                }
                if {$clash eq ""} break
                set x [expr {$x0 + $site * int(ceil(double($clash - $x0) / $site))}]
            }
            if {$x + $width > $x1} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x $ry0
            $inst setPlacementStatus FIRM
            lset cursor $r [expr {$x + $width + $site}]
            set placed 1
        }
        if {!$placed} {
            error "place.tcl: no room for [$inst getName] in fence $name"
        }
    }
    set type [$region getRegionType]
    set members [lmap inst $insts {$inst getName}]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    puts "placement: [llength $members] cells of fence $name placed ahead"
    return [list $name $type $x0 $y0 $x1 $y1 $members]
}

# The fence again, with its cells movable.
proc restore_fence {fence} {
    lassign $fence name type x0 y0 x1 y1 members
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        set inst [$block findInst $member]
        if {$inst eq "NULL"} {
            error "place.tcl: fence $name lost $member"
        }
        $group addInst $inst
        $inst setPlacementStatus PLACED
    }
}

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
    # Fences placed ahead: where the settings name fences in
    # place_fences_ahead, their cells are set in the fence's rows by hand
    # and held fixed, and the fence is taken away while the placer runs and
    # made again afterwards, with its cells movable, for legalization. The
    # placer's divergence check stopped run P9 twice and run P10 once
    # (GPL-0307) on the 21-cell clock select fence, whose overflow stood
    # near 0.17 while the rest of the block spread; a smaller step bound
    # (1.02) served P9 and not P10.
    set fences {}
    if {[info exists place_fences_ahead]} {
        foreach name $place_fences_ahead {
            lappend fences [place_fence_ahead $name]
        }
    }
    global_placement {*}$place_args
    foreach fence $fences {
        restore_fence $fence
    }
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
