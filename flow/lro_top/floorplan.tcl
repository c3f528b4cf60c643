source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/scan_swap.tcl

# design
source $project/flow/lro_top/settings.tcl
read_kit SS $macro_lefs $macro_libs
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design lro_top
read_constraints func_fast $constraints
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops of the top
puts "scan: [swap_scan_registers] flops swapped"

# first stitch in netlist order, trees apart
lassign [stitch_by_location $scan_root_order] flops lockups lengths
puts "scan: $flops flops in chains of [join $lengths {, }], $lockups lockup latches"

# macros by kind, found by master
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc index_in_name {inst pattern} {
    if {![regexp $pattern [$inst getName] -> index]} {
        error "no index in [$inst getName]"
    }
    return $index
}

set partitions [lsort -command {apply {{a b} {expr {[index_in_name $a {u_port(\d)}] - [index_in_name $b {u_port(\d)}]}}}} \
    [instances_of lro_port]]
set payload [lsort -command {apply {{a b} {expr {[index_in_name $a {port_stage\\?\[(\d)\\?\]}] - [index_in_name $b {port_stage\\?\[(\d)\\?\]}]}}}} \
    [instances_of fakeram7_256x256]]
set headers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_256x128]]
if {[llength $partitions] != 8 || [llength $payload] != 8 || [llength $headers] != 2} {
    error "expected 8 partitions, 8 payload and 2 header SRAMs"
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
lassign [size_of [lindex $payload 0]] sram_width sram_height
lassign [size_of [lindex $headers 0]] header_width header_height

# outline
# The partitions stand in a row at the partition's width plus one channel
# of 4.32 um, and the SRAM row's four units each stand over a pair of them,
# so the width is eight partition pitches. The digest engine takes the northeast 55% of the
# width over the upper 45% of the height, so the L holds 75.25% of the
# bounding box. The height gives the counted cells, scan flops, SRAMs and
# partitions 52% of the L, and at least holds the lower band: the strip of
# MAC port buffers, the partitions, a 10.8 um channel, the SRAM row and a
# 2.16 um channel under the digest engine. Sizes are kept on the 2.16 um
# grid of rows and M4 tracks, and x offsets on the 0.048 um M5 track pitch.
#
# The SRAM row stands one channel above the partitions, and the height
# that the content adds over the lower band becomes a logic region between
# the SRAM row and the digest engine, open to the arm. Run T11 had the row
# under the digest engine and an 84.7 um region between it and the
# partitions, which its placement left almost empty (1 to 6% of cell area
# in 24 um bins), while the arm's logic stood at 40 to 60% and held 88% of
# the first detailed route pass's violations.
set grid 2.16
set site_width 0.054
set partition_channel 4.32
set pitch [expr {$partition_width + $partition_channel}]
set unit [expr {2 * $pitch}]
set width [expr {4 * $unit}]
set strip 5.376
set channel 10.8
set digest_channel 2.16
set content_area 0
foreach inst [$block getInsts] {
    lassign [size_of $inst] x y
    set content_area [expr {$content_area + $x * $y}]
}
set l_fraction [expr {1 - 0.55 * 0.45}]
set height_area [expr {$content_area / $utilization_target / $l_fraction / $width}]
set band_minimum [expr {$strip + $partition_height + $channel + $sram_height + $digest_channel}]
set height_band [expr {$band_minimum / 0.55}]
set height [expr {$grid * ceil(max($height_area, $height_band) / $grid)}]
set digest_x [expr {$grid * round(0.45 * $width / $grid)}]
set digest_y [expr {$grid * ceil(0.55 * $height / $grid)}]
set sram_y [expr {$grid * ceil(($strip + $partition_height + $channel) / $grid)}]
set logic_band [expr {$digest_y - $sram_y - $sram_height}]
set l_area [expr {$width * $height - ($width - $digest_x) * ($height - $digest_y)}]
puts [format "floorplan: content %.0f um2, outline %.1f x %.1f um, digest engine above x %.1f and y %.1f, L %.0f um2" \
    $content_area $width $height $digest_x $digest_y $l_area]
puts [format "floorplan: SRAM row at y %.2f um, band between the SRAM row and the digest engine %.2f um%s" $sram_y $logic_band \
    [expr {$logic_band > 12.0 ? ", a logic region" : ", a channel"}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list 0 0.27 $width [expr {$height - 0.27}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# digest engine
# A hard obstruction on every layer, and no rows under it. The row that
# touches its south edge is cut too, since its rail would lose its vias.
set tech [ord::get_db_tech]
set x0 [ord::microns_to_dbu $digest_x]
set y0 [ord::microns_to_dbu $digest_y]
set x1 [ord::microns_to_dbu $width]
set y1 [ord::microns_to_dbu $height]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
}
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 - [[$row getSite] getHeight] || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set sites [expr {($x0 - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# partitions
# Eight at the partition pitch over the strip of MAC port buffers, port p
# from the west, half a channel from the die edges.
set partition_x0 [expr {$partition_channel / 2}]
set index 0
foreach inst $partitions {
    set x [expr {$partition_x0 + $index * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0
    incr index
}

# payload SRAM row
# Unit k holds SRAM 2k mirrored with pins east and SRAM 2k+1 with pins west,
# both facing the logic region over the channel between partitions 2k and
# 2k+1. SRAMs of neighbouring units stand back to back and the outer ones
# are flush with the die edge.
for {set k 0} {$k < 4} {incr k} {
    place_macro -macro_name [[lindex $payload [expr {2 * $k}]] getName] \
        -location [list [expr {$k * $unit}] $sram_y] -orientation MY
    place_macro -macro_name [[lindex $payload [expr {2 * $k + 1}]] getName] \
        -location [list [expr {($k + 1) * $unit - $sram_width}] $sram_y] -orientation R0
}

# header SRAMs
# Stacked in the arm against the digest engine, pins west toward ring_wr,
# from one grid step above the digest engine's south edge.
set header_x [expr {$digest_x - $header_width}]
set header_y [expr {$digest_y + $grid}]
foreach inst $headers {
    place_macro -macro_name [$inst getName] -location [list $header_x $header_y] -orientation R0
    set header_y [expr {$header_y + $grid * ceil($header_height / $grid)}]
}
check_macros

# pins
proc place_pin_at {pin edge layer position} {
    global width height
    switch $edge {
        south { set location [list $position 0] }
        west { set location [list 0 $position] }
    }
    set size [dict get {M4 {0.096 0.024} M5 {0.024 0.096} M6 {0.128 0.032}} $layer]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# MAC pins of port p under partition p, each straight below the partition
# pin that it feeds, and so are the ends of the partition's four scan
# chains (scan_in and scan_out bits 4p+4 to 4p+7 of the top).
set index 0
foreach inst $partitions {
    set x_origin [expr {$partition_x0 + $index * $pitch}]
    foreach term [[$inst getMaster] getMTerms] {
        set name [$term getName]
        if {![regexp {^(mac_\w+|port_rst_n|scan_in|scan_out)(\[(\d+)\])?$} $name -> base bit number]} continue
        set box [[lindex [$term getMPins] 0] getBBox]
        set x [expr {$x_origin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        if {$base eq "port_rst_n"} {
            set top_name "port_rst_n\[$index\]"
        } elseif {$base in {scan_in scan_out}} {
            set top_name "$base\[[expr {4 * $index + 4 + $number}]\]"
        } else {
            set top_name "mac${index}[string range $base 3 end]$bit"
        }
        place_pin_at $top_name south M5 $x
    }
    incr index
}

# port clocks in the channel between partitions 3 and 4
set clock_x [expr {$partition_x0 + 4 * $pitch - $partition_channel / 2}]
place_pin_at port_a_clk south M5 [expr {$clock_x - 0.576}]
place_pin_at port_b_clk south M5 [expr {$clock_x + 0.576}]

# core clock, ring, resets, test and masters on the arm's west edge, in
# this order from the south, with the top's own four scan chains' ends. The
# clocks come first, at the arm's south end by the inner corner: from there
# the partitions' clock pins on the band's north edge and the farthest
# registers of the arm are about equally far. At the arm's north end, after
# the masters, the partitions' core clock came 838 ps after the pin against
# 487 ps for the top's registers at FF (run T7's tree with run P6's early
# views), and hold repair at the tree added 9,011 buffers.
#
# Each of M4 and M6 takes its own step, the widest in whole tracks of the
# layer whose places on the arm hold all the pins, and the pins are spread
# evenly over the places of both layers in y, so every bus stays in bit
# order. Run T11 put 1,835 pins on a 425 um arm at 0.192 um, M4 and M6 by
# turns, and most of its detailed route's violations lay among them and
# the masters' cells beside them. The partitions' scan chain ends now leave
# on the south edge, under their partitions.
proc bus_of {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# Each master's ready inputs stand in the middle of their channel's pins.
# In run T14 the ready pins came near the end of their channel in name
# order (hm_wready at y 777.2 um, 146 um from its slice's clock gates), and
# the input took 260 ps at SS to reach a gate's enable, 99 ps of it in the
# port's own wire (T14's global route database, placement parasitics). Each slice is fenced beside its channel's pins
# (placement regions, below), so from the middle no register of the slice
# is more than half the channel away.
proc ready_in_middle {pins ready} {
    set others [lsearch -all -inline -exact -not $pins $ready]
    set middle [expr {[llength $others] / 2}]
    return [linsert $others $middle $ready]
}
set west {}
lappend west core_clk core_rst_n ring_clk ring_rst_n {*}[bus_of ring_in_*] {*}[bus_of ring_out_*] \
    scan_clk scan_mode scan_en {*}[bus_of {scan_in\[[0-3]\]}] {*}[bus_of {scan_out\[[0-3]\]}]
foreach master {pm0 pm1 hm} {
    lappend west {*}[ready_in_middle [bus_of ${master}_aw*] ${master}_awready] {*}[bus_of ${master}_b*] \
        {*}[ready_in_middle [bus_of ${master}_w*] ${master}_wready]
    if {[llength [bus_of ${master}_*]] != [llength [bus_of ${master}_aw*]] + [llength [bus_of ${master}_b*]] + [llength [bus_of ${master}_w*]]} {
        error "floorplan: ${master}_ pins outside its aw, b and w channels"
    }
}
set arm_low [expr {$digest_y + $grid}]
set arm_high [expr {$height - $grid}]
set tracks [dict create M4 0.048 M6 0.064]
set offsets [dict create M4 0.024 M6 0.032]
proc west_places {steps} {
    global arm_low arm_high offsets
    set places {}
    dict for {layer step} $steps {
        set offset [dict get $offsets $layer]
        set position [expr {$offset + $step * ceil(($arm_low - $offset) / $step)}]
        while {$position <= $arm_high} {
            lappend places [list $position $layer]
            set position [expr {$position + $step}]
        }
    }
    return [lsort -real -index 0 $places]
}
set even_step [expr {2 * ($arm_high - $arm_low) / [llength $west]}]
set steps [dict create]
dict for {layer track} $tracks {
    dict set steps $layer [expr {$track * floor($even_step / $track)}]
}
set places [west_places $steps]
while {[llength $places] < [llength $west]} {
    set wider [expr {[dict get $steps M4] >= [dict get $steps M6] ? "M4" : "M6"}]
    dict set steps $wider [expr {[dict get $steps $wider] - [dict get $tracks $wider]}]
    set places [west_places $steps]
}
set ratio [expr {double([llength $places]) / [llength $west]}]
set index 0
foreach pin $west {
    lassign [lindex $places [expr {int(floor($index * $ratio))}]] position layer
    place_pin_at $pin west $layer $position
    incr index
}
puts [format "floorplan: %d pins on the arm's west edge over %.1f um, M4 at %.3f um and M6 at %.3f um, %d places" \
    [llength $west] [expr {$arm_high - $arm_low}] [dict get $steps M4] [dict get $steps M6] [llength $places]]

# MAC port buffers
# One buffer at each south port (MAC ports, port resets and the
# partitions' scan chain ends, not the port clocks), in the strip under the
# partitions: each stands straight below its pin, in one of the four rows
# under the partitions' 2 um keep-out, by the pin's order. They are placed
# after the taps and step east past any tap. The other port buffers are
# left to global placement.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set strip_buffers {}
foreach port [$block getBTerms] {
    if {[$port getNet] eq "NULL"} continue
    foreach term [[$port getNet] getITerms] {
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus NONE
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        if {[$pin_box yMin] == 0 && ![string match *_clk [$port getName]]} {
            lappend strip_buffers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
        }
    }
}

# rows
# The partition band holds only partitions and their channels, so it has
# no rows; rows between partitions would be shorter than the tap distance
# allows.
set band_low [ord::microns_to_dbu $strip]
set band_high [ord::microns_to_dbu [expr {$strip + $partition_height}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
        odb::dbRow_destroy $row
    }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Row pieces under 14 um that the macro halos leave in the channels get no
# taps in between, so they are removed with their end taps.
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps $inst
    }
}
set short_rows {}
set short_taps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box dx]] >= 14.0} continue
    foreach inst $taps {
        set cell [$inst getBBox]
        if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
            lappend short_taps $inst
        }
    }
    lappend short_rows $row
}
foreach inst [lsort -unique $short_taps] {
    odb::dbInst_destroy $inst
}
foreach row $short_rows {
    odb::dbRow_destroy $row
}
puts "floorplan: [llength $short_rows] row pieces under 14 um removed"

# MAC port buffers into the strip
set site [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu 0.27]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu 3.24]} {
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax]]
    }
}
set index 0
foreach entry [lsort -integer -index 0 $strip_buffers] {
    lassign $entry pin_x inst
    set width_dbu [[$inst getMaster] getWidth]
    set y [expr {$row_dbu * (8 + $index % 4)}]
    set x [expr {$site * round(($pin_x - $width_dbu / 2) / double($site))}]
    foreach cell $occupied {
        lassign $cell x0 y0 x1
        if {$y0 == $y && $x < $x1 && $x + $width_dbu > $x0} {
            set x $x1
        }
    }
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend occupied [list $x $y [expr {$x + $width_dbu}]]
    incr index
}
puts "floorplan: [llength $strip_buffers] MAC port buffers in the strip"

# placement regions
# Run T14 missed core setup on two kinds of path that placement had pulled
# apart (its global route database, read again with P10's views). Each
# unit's drain lane and both ports' stage_wr stood about one unit west of
# their SRAMs, drawn toward the arm by the lane's buses: port 5's stage logic
# at x 181 to 207 um in unit 1, 150 um west and 70 um north of its up_kind
# pin, so up_kind[1] passed three buffers (142 ps at SS) before 17 levels
# into payload_used (-139.2 ps at global route). The AXI slices stood away
# from their channel's pins, pulled toward ring_wr and the drain buffers
# (hm's address slice 120 to 200 um south of its pins), each with its clock
# gates at one end of its registers: hm's data slice spread over 161 um, its
# gates' clock about 250 ps of subtree ahead of its registers, and hm_wready
# missed its gate enable by 103.2 ps. Fences hold each group where the data
# flow puts it: a unit's lane and stage writers between the unit's two
# SRAMs, over the partitions' up_ pins, and each slice beside its own
# channel's pins, so that its gates have a short subtree and its ready pin
# a short wire.

# A group's members by query: the cells named by the patterns (macros
# aside), the port buffers of the given ports, and the logic that feeds
# their inputs (and the inputs of the given macros) back to the next
# register, macro or port, up to depth levels, or enable_depth levels ahead
# of a clock gate's enable. Cells that are fixed or already in a group stay
# out.
proc name_pattern {text} {
    return [string map {[ {\\\[} ] {\\\]}} $text]
}
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}
proc is_free {inst} {
    return [expr {[$inst getPlacementStatus] ne "FIRM" && [$inst getGroup] eq "NULL"}]
}
proc group_members {patterns ports macros depth enable_depth} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![is_free $inst]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    foreach port $ports {
        foreach term [[$port getNet] getITerms] {
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [is_free $inst]} {
                dict set members $inst 1
            }
        }
    }
    set front {}
    foreach inst [concat [dict keys $members] $macros] {
        set levels [expr {[string match ICG* [[$inst getMaster] getName]] ? $enable_depth : $depth}]
        lappend front [list $inst $levels]
    }
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item inst levels
            if {$levels <= 0} continue
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                if {[[$term getMTerm] getName] in {CLK SE SI clk}} continue
                set driver [[$term getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                set cell [$driver getInst]
                if {[dict exists $members $cell] || [is_sequential $cell] || ![is_free $cell]} continue
                dict set members $cell 1
                lappend next [list $cell [expr {$levels - 1}]]
            }
        }
        set front $next
    }
    return [dict keys $members]
}

# A fence over the rows from y0 to y1 (um), as wide as the members' area
# needs at fence_density, centred on x or starting at x, at most limit wide.
proc fence {name members box} {
    global fence_density site_width
    set block [ord::get_db_block]
    set area 0
    foreach inst $members {
        lassign [size_of $inst] x y
        set area [expr {$area + $x * $y}]
    }
    lassign $box kind x y0 y1 limit
    set row 0.27
    set y0 [expr {$row * ceil($y0 / $row)}]
    set y1 [expr {$row * floor($y1 / $row)}]
    set width [expr {$site_width * ceil($area / $fence_density / ($y1 - $y0) / $site_width)}]
    if {$width > $limit} {
        error "floorplan: fence $name needs [format %.1f $width] um, at most [format %.1f $limit]"
    }
    if {$kind eq "centre"} {
        set x0 [expr {$site_width * round(($x - $width / 2) / $site_width)}]
    } else {
        set x0 $x
    }
    set x1 [expr {$x0 + $width}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: fence %s, %d cells, %.0f um2 in (%.2f, %.2f) to (%.2f, %.2f)" \
        $name [llength $members] $area $x0 $y0 $x1 $y1]
}

# AXI slices, beside their channel's pins from the die edge, the data
# slice over the w pins and the address slice over the aw pins
proc pin_span {pattern} {
    set ys {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$port getName]]} continue
        set box [[lindex [$port getBPins] 0] getBBox]
        lappend ys [ord::dbu_to_microns [$box yCenter]]
    }
    if {![llength $ys]} {
        error "floorplan: no pin $pattern"
    }
    set ys [lsort -real $ys]
    return [list [lindex $ys 0] [lindex $ys end]]
}
proc ports_of {pattern} {
    set ports {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$port getName]] && [$port getNet] ne "NULL"} {
            lappend ports $port
        }
    }
    return $ports
}
# placement_fences (the top's settings) turns the fences on; with them the
# global placement of run T16 stopped at once (GPL-0304), see the settings.
if {$placement_fences} {
foreach {master instance} {pm0 u_pm0 pm1 u_pm1 hm u_ring} {
    foreach {slice channel} {address_slice aw data_slice w} {
        set members [group_members [list [name_pattern $instance.u_$slice.*]] [ports_of ${master}_$channel*] {} \
            $slice_data_depth $slice_enable_depth]
        lassign [pin_span ${master}_$channel*] low high
        fence ${master}_$slice $members [list edge 0 $low $high $slice_fence_width]
    }
}

# drain lanes and stage writers, between each unit's SRAMs
for {set k 0} {$k < 4} {incr k} {
    set patterns {}
    foreach name [list "unit\[$k\].u_lane.*" "port_stage\[[expr {2 * $k}]\].u_stage.*" "port_stage\[[expr {2 * $k + 1}]\].u_stage.*"] {
        lappend patterns [name_pattern $name]
    }
    set macros [list [lindex $payload [expr {2 * $k}]] [lindex $payload [expr {2 * $k + 1}]]]
    set members [group_members $patterns {} $macros $unit_fence_depth $unit_fence_depth]
    set gap_low [expr {$k * $unit + $sram_width}]
    set gap_high [expr {($k + 1) * $unit - $sram_width}]
    fence unit$k $members [list centre [expr {($gap_low + $gap_high) / 2}] $sram_y [expr {$sram_y + $sram_height}] \
        [expr {$gap_high - $gap_low - 2 * $sram_pin_margin}]]
}
}

# power grid
source $project/flow/lro_top/pdn.tcl
check_supplies

# utilization over the L
set cell_area 0
foreach inst [$block getInsts] {
    lassign [size_of $inst] x y
    set cell_area [expr {$cell_area + $x * $y}]
}
puts [format "floorplan: %.1f x %.1f um, content %.0f um2, utilization %.1f%% of the L" \
    $width $height $cell_area [expr {100.0 * $cell_area / $l_area}]]

write_stage 2_floorplan
