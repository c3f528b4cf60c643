source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/scan_swap.tcl

# design
source $project/flow/lro_port/settings.tcl
read_kit SS $macro_lefs $macro_libs
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design lro_port
read_constraints func_fast $constraints

# scan flops
# The swap comes before the outline is sized, since the scan flops are wider.
puts "scan: [swap_scan_registers] flops swapped"

# first stitch in netlist order, trees apart
lassign [stitch_by_location $scan_root_order] flops lockups lengths
puts "scan: $flops flops in chains of [join $lengths {, }], $lockups lockup latches"

# outline
# The width is set in sites by the settings, for a partition about four
# times as tall as wide (Starfruit-LRO implementation specification,
# Floorplan); the top's row of partitions takes its pitch from it. The
# height holds the counted cells, scan flops and register files at 52%, in
# whole units of eight rows (2.16 um, the common grid of rows and M4
# tracks), plus one free row height at the top and at the bottom, because
# follow-pin rails on the die edge lose their vias. Each row also carries
# two end taps and about one tap at each 25 um of its length. The units
# are the fewest that hold the content at no more than half a point over
# 52%, the floorplan check's band, since rounding 52% up to a whole unit
# gives up to eight rows (130.6 um2) to the rounding, and the mended RTL's
# 920 rows put the outline over its 15,000 um2 goal (run P15).
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set sites $partition_sites
set width [expr {$sites * $site_width}]
set content_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set content_area [expr {$content_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set tap_area_per_row [expr {(2 + floor($width / 25.0)) * 0.108 * $row_height}]
set row_capacity [expr {($utilization_target + 0.005) * $width * $row_height - $tap_area_per_row}]
set rows [expr {8 * int(ceil($content_area / $row_capacity / 8.0))}]
set height [expr {($rows + 2) * $row_height}]
puts [format "floorplan: content %.1f um2 at up to %.1f%% needs %d rows, outline %.2f x %.2f um, %.2f:1" \
    $content_area [expr {100 * $utilization_target + 0.5}] $rows $width $height [expr {$height / $width}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# register files
# Stacked against the east edge, at mid-height or at the north end, pins
# (all on the west side of the macro) facing the context pipeline. The origin pitch of 28.08 um
# keeps every pin on an M4 track and the stack on the row grid.
set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend files $inst
    }
}
set files [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $files]
if {[llength $files] != 3} {
    error "expected three register files, found [llength $files]"
}
set file_width [ord::dbu_to_microns [[[lindex $files 0] getMaster] getWidth]]
set pitch 28.08
if {$file_stack eq "north"} {
    set stack_base [expr {2.16 * floor(($height - $row_height - 2.0 - 2 * $pitch - 28.0) / 2.16)}]
} else {
    set stack_base [expr {2.16 * round(($height - 3 * $pitch) / 2 / 2.16)}]
}
set index 0
foreach inst $files {
    set x [expr {$width - $file_width}]
    set y [expr {$stack_base + $index * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    incr index
}
set stack_top [expr {$stack_base + 2 * $pitch + 28.0}]
check_macros

# pins
# Data flows north. The MAC stream, the port reset, the port clocks and the
# scan chains' ends are on the south edge, where the top's strip of port
# buffers and its south pins stand below them. The up_ bus, the core, ring
# and scan clocks, their resets and the test controls are on the north
# edge, which faces the top's logic rows, so that the top's trees reach
# every clock pin from its own rows (the partition band has no rows). The
# ring enters on the west and leaves on the east at one height, straight
# across the channel to the next partition.
proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_row {pins edge layer first step} {
    global width height
    set position $first
    foreach pin $pins {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $height] }
            west { set location [list 0 $position] }
            east { set location [list $width $position] }
        }
        set size [expr {$edge in {south north} ? {0.024 0.096} : {0.096 0.024}}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set south [concat [bus scan_in 0 3] [bus mac_tuser 0 46] mac_tlast mac_tvalid mac_tready [bus mac_tkeep 0 15] \
    [bus mac_tdata 0 63] port_rst_n port_a_clk mac_clk port_b_clk [bus mac_tdata 64 127] [bus scan_out 0 3]]
set north [concat [bus up_data 0 127] up_valid up_ready [bus up_kind 0 1] up_last \
    core_clk core_rst_n ring_clk ring_rst_n scan_clk scan_mode scan_en [bus up_data 128 255]]
set west [concat ring_in_valid [bus ring_in_data 0 15]]
set east [concat ring_out_valid [bus ring_out_data 0 15]]

# Steps of four M5 tracks on the south and north edges, and eight M4
# tracks on the sides.
set south_step 0.192
set north_step 0.192
set side_step 0.384
foreach {edge pins step} [list south $south $south_step north $north $north_step] {
    if {[llength $pins] * $step > $width - 2.0} {
        error "[llength $pins] pins at $step um do not fit the $edge edge of $width um"
    }
}
place_row $south south M5 [expr {0.012 + 0.048 * round(($width - [llength $south] * $south_step) / 2 / 0.048)}] $south_step
place_row $north north M5 [expr {0.012 + 0.048 * round(($width - [llength $north] * $north_step) / 2 / 0.048)}] $north_step
if {$file_stack eq "north"} {
    set side_base [expr {0.012 + 0.048 * round($stack_base / 2 / 0.048)}]
} else {
    set side_base [expr {0.012 + 0.048 * round(($stack_top + ($height - $stack_top) / 2) / 0.048)}]
}
place_row $west west M4 $side_base $side_step
place_row $east east M4 $side_base $side_step

# clock select
# The pin inverters, side gates, enable registers, the port mux and the
# port tree's scan mux are held in a small fence beside the port clock pins,
# so that each enable register sits at its gate and the nets ahead of the
# tree stay short. The clock tree
# is later built only from the scan mux outputs, so these nets get no tree
# and take no part in its balancing.
proc select_cone {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {port_a_clk port_b_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set cone {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {$inst in $cone} continue
            lappend cone $inst
            if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match *u_port_mux* [$inst getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $cone
}

set cone [select_cone]
foreach inst [$block getInsts] {
    if {[string match u_clk_sel.u_port_scan.* [$inst getName]] && $inst ni $cone} {
        lappend cone $inst
    }
}
set pin_x [ord::dbu_to_microns [[[lindex [[$block findBTerm mac_clk] getBPins] 0] getBBox] xMin]]
set fence_x [expr {$site_width * round(($pin_x - 4.32) / $site_width)}]
set region [odb::dbRegion_create $block clock_select]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_x] [ord::microns_to_dbu $row_height] \
    [ord::microns_to_dbu [expr {$fence_x + 8.64}]] [ord::microns_to_dbu [expr {15 * $row_height}]]
set group [odb::dbGroup_create $region clock_select]
foreach inst $cone {
    $group addInst $inst
}
puts "floorplan: [llength $cone] clock select cells fenced at x [format %.2f $fence_x] um"

# taps
# No row segment beside the register files is left under 14 um, so every
# row gets end taps within the distance.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# power grid
source $project/flow/lro_port/pdn.tcl
check_supplies

# input buffers
# Sign-off wants a buffer at every port that switches. Repair gave most
# inputs one, but nine met logic directly in run P9 (core_rst_n and
# ring_in_data among them). Clock inputs and inputs under case analysis
# are skipped, and outputs keep their drivers, so that the forwarded clock
# stays on its matched inverters.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

# scan_mode repeaters
# scan_mode enters on the north edge and also selects the port tree's scan
# mux at the south edge, 244 um away. It is held by case analysis in every
# mode, so neither buffer_ports nor repair_design buffers it, and run P10's
# sign-off read 0.507 ns of slew at the mux's two pins at SS against a
# limit of 0.320. A chain of three buffers drives them, at a quarter, a half
# and three quarters of the way from the port clock pins (where the mux
# stands) to the scan_mode pin, each set on a row and held FIRM: in run P11
# the placer, free to move them, put all three at the south end, and the
# first one's input slew was 374 ps after routing.
proc net_driver_inst {pin} {
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            return [get_property [get_cells -of_objects $candidate] full_name]
        }
    }
    error "floorplan: no driver on the net of [get_property $pin full_name]"
}
# the row under a point, and the site there that is free of placed cells
proc place_on_row {block inst x y} {
    set dbu_x [ord::microns_to_dbu $x]
    set dbu_y [ord::microns_to_dbu $y]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$dbu_y < [$box yMin] || $dbu_y >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        set sx [expr {[$box xMin] + (($dbu_x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set free 1
            foreach other [$block getInsts] {
                if {[$other getPlacementStatus] in {NONE UNPLACED} || $other eq $inst} continue
                set obox [$other getBBox]
                if {[$obox xMax] > $sx && [$obox xMin] < $sx + $width &&
                    [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
                    set free 0
                    break
                }
            }
            if {$free && $sx + $width <= [$box xMax]} {
                $inst setOrient [$row getOrient]
                $inst setLocation $sx [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
            set sx [expr {$sx + $site}]
        }
        error "floorplan: no free site for [$inst getName] near $x $y"
    }
    error "floorplan: no row under $x $y for [$inst getName]"
}
set mux_pins [get_pins {u_clk_sel.u_port_scan.u_scan_gate.u_cell/B u_clk_sel.u_port_scan.u_mode_inv.u_cell/A}]
if {[llength $mux_pins] != 2} {
    error "floorplan: the port scan mux's scan_mode pins were not found"
}
set mode_box [[$block findBTerm scan_mode] getBBox]
set pin_x [ord::dbu_to_microns [$mode_box xMin]]
set pin_y [ord::dbu_to_microns [$mode_box yMin]]
# The mux is not placed yet; it stands by the port clock pins.
set clock_box [[$block findBTerm port_a_clk] getBBox]
set mux_x [ord::dbu_to_microns [$clock_box xMin]]
set mux_y [ord::dbu_to_microns [$clock_box yMin]]
set repeaters 3
set loads $mux_pins
for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set x [expr {$mux_x + $fraction * ($pin_x - $mux_x)}]
    set y [expr {$mux_y + $fraction * ($pin_y - $mux_y)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
        -buffer_name scan_mode_repeater -net_name scan_mode_repeated
    set repeater [net_driver_inst [lindex $loads 0]]
    place_on_row $block [$block findInst $repeater] $x $y
    set loads [get_pins $repeater/A]
}
puts "floorplan: $repeaters scan_mode repeaters to the port scan mux"

# utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: %.1f x %.1f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $width $height $cell_area $macro_area $utilization]

write_stage 2_floorplan
