source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/scripts/clock_figures.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl
set channel_limit [limit CHANNEL_LIMIT 12.0]
set slvt_limit [limit SLVT_LIMIT 28.0]

# database
foreach file [concat [list $::env(DB)] $macro_lefs] {
    require_file $file
}
read_kit SS $macro_lefs $macro_libs
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# cell areas
# Fill and decap cells are left out, taps count as at the floorplan.
set cell_area 0.0
set macro_area 0.0
set slvt_area 0.0
set tap_area 0.0
set cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + [area_of $master]}]
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + [area_of $master]}]
    }
}
if {!$cells} {
    error "no standard cell in $::env(DB)"
}

# utilization over the core less the blockages, which at the top is the L
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
        set core_area [expr {$core_area - [microns $dx] * [microns $dy]}]
    }
}
puts [format "utilization: cells %.1f um2, macros %.1f um2, area %.1f um2" $cell_area $macro_area $core_area]
# The specification's 52% sizes the outline from the counted cells, and the
# floorplan check holds it there; here the final figure, with the tree,
# repair and hold buffers, is reported.
note $level.utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SLVT share, of cell area and of cell count, taps left out
verdict $level.slvt_area [expr {100.0 * $slvt_area / ($cell_area - $tap_area)}] $slvt_limit
verdict $level.slvt_cells [expr {100.0 * $slvt_cells / $cells}] $slvt_limit

# channels
# Every gap between hard objects (macros and the digest engine's
# blockage), or between one and the die edge, is at most 12 um unless it
# is a logic region. A gap is a logic region when rows cover at least half
# of it, the floorplan check's rule.
set objects {}
foreach inst $macros {
    lappend objects [list [$inst getName] [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
    lappend objects [list blockage [$blockage getBBox]]
}
if {![llength $objects]} {
    error "no macro or blockage in $::env(DB)"
}

proc row_cover {x0 y0 x1 y1} {
    set covered 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set covered [expr {$covered + double($dx) * $dy}]
        }
    }
    return [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
}

# The gap from one object's side to the nearest object or die edge that
# faces it, over the part of the side that they share.
proc gaps_from {name box} {
    global objects die
    set found {}
    foreach side {east north west south} {
        switch $side {
            east { set reach [$die xMax]; set other_name die_edge }
            north { set reach [$die yMax]; set other_name die_edge }
            west { set reach [$die xMin]; set other_name die_edge }
            south { set reach [$die yMin]; set other_name die_edge }
        }
        set low [expr {$side in {east west} ? [$box yMin] : [$box xMin]}]
        set high [expr {$side in {east west} ? [$box yMax] : [$box xMax]}]
        foreach other $objects {
            lassign $other candidate other_box
            if {$other_box eq $box} continue
            if {$side in {east west}} {
                if {[$other_box yMin] >= $high || [$other_box yMax] <= $low} continue
            } else {
                if {[$other_box xMin] >= $high || [$other_box xMax] <= $low} continue
            }
            switch $side {
                east { set edge [$other_box xMin]; set near [expr {$edge >= [$box xMax] && $edge < $reach}] }
                north { set edge [$other_box yMin]; set near [expr {$edge >= [$box yMax] && $edge < $reach}] }
                west { set edge [$other_box xMax]; set near [expr {$edge <= [$box xMin] && $edge > $reach}] }
                south { set edge [$other_box yMax]; set near [expr {$edge <= [$box yMin] && $edge > $reach}] }
            }
            if {$near} {
                set reach $edge
                set other_name $candidate
            }
        }
        switch $side {
            east { set rect [list [$box xMax] [$box yMin] $reach [$box yMax]] }
            north { set rect [list [$box xMin] [$box yMax] [$box xMax] $reach] }
            west { set rect [list $reach [$box yMin] [$box xMin] [$box yMax]] }
            south { set rect [list [$box xMin] $reach [$box xMax] [$box yMin]] }
        }
        lassign $rect x0 y0 x1 y1
        set width [expr {$side in {east west} ? $x1 - $x0 : $y1 - $y0}]
        if {$width > 0} {
            lappend found [list "$name $side to $other_name" [microns $width] [row_cover {*}$rect]]
        }
    }
    return $found
}

set widest 0.0
set widest_name "none"
set regions 0
foreach object $objects {
    foreach gap [gaps_from {*}$object] {
        lassign $gap name width cover
        if {$width > $channel_limit && $cover >= 0.5} {
            incr regions
            continue
        }
        if {$width > $widest} {
            set widest $width
            set widest_name $name
        }
    }
}
puts [format "channels: widest %.2f um (%s), %d wider gaps are logic regions" $widest $widest_name $regions]
verdict $level.channel_width $widest $channel_limit
note $level.logic_regions $regions

if {[write_summary $::env(SUMMARY)]} {
    exit 1
}
