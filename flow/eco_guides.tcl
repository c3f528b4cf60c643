# Guides of the nets that an ECO routes again (top ECO, between the repair
# and the route sessions).
#
# The repair session's incremental global route can leave a net's guides
# in two pieces: on run T21's ECO the new net _025252_ (a hold buffer's
# input, its flop's QN and a NOR input, all within 1.7 um) had an M1 guide
# over the gcell of two of its pins and its M2 guide starting in the next
# gcell, touching the M1 box only at an edge, and the detailed router
# stopped before its first pass with DRT-0218 (guide not connected to the
# design).
#
# This session reads ECO_OUTPUT_repaired.odb and checks, for every signal
# net without a wire, that its guides form one piece and reach each of its
# pins: two guide boxes join if they lie on one layer and touch or overlap,
# or on adjacent routing layers and overlap in area; a pin is reached if a
# guide box touches its bounding box. A net that fails gets one box over
# all its pins and guides, gcell-aligned, on each layer from M1 to the
# highest layer of its old guides (at least M3). The session writes the
# database back only if it changed a net, lists those nets, and stops if a
# net to route has no guide at all.
source $::env(PROJECT)/flow/common.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl
set output $::env(ECO_OUTPUT)
set file $::env(STAGE_DIR)/${output}_repaired.odb
read_db $file
set block [ord::get_db_block]
set tech [[$block getDb] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "eco_guides: the database has no gcell grid"
}

proc find {parents i} {
    upvar $parents p
    while {$p($i) != $i} {
        set p($i) $p($p($i))
        set i $p($i)
    }
    return $i
}
proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# the gcell line at or below (floor) or at or above (ceiling) a coordinate
proc snap {lines value up} {
    set result [lindex $lines 0]
    foreach line $lines {
        if {$up} {
            if {$line >= $value} {
                return $line
            }
            set result $line
        } else {
            if {$line > $value} {
                return $result
            }
            set result $line
        }
    }
    return $result
}

set checked 0
set mended {}
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [box_of [$term getBBox]]
    }
    foreach term [$net getBTerms] {
        lappend pins [box_of [$term getBBox]]
    }
    if {[llength $pins] < 2} continue
    set guides [$net getGuides]
    if {![llength $guides]} {
        lappend unguided [$net getName]
        continue
    }
    incr checked
    set boxes {}
    set levels {}
    foreach guide $guides {
        lappend boxes [box_of [$guide getBox]]
        lappend levels [[$guide getLayer] getRoutingLevel]
    }
    set count [llength $boxes]
    array unset parent
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set a [lindex $boxes $i]
            set b [lindex $boxes $j]
            set step [expr {abs([lindex $levels $i] - [lindex $levels $j])}]
            if {($step == 0 && [touch $a $b]) || ($step == 1 && [overlap $a $b])} {
                set parent([find parent $i]) [find parent $j]
            }
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        dict set roots [find parent $i] 1
    }
    set reached 1
    foreach pin $pins {
        set hit 0
        foreach box $boxes {
            if {[touch $pin $box]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            set reached 0
            break
        }
    }
    if {[dict size $roots] == 1 && $reached} continue
    # one box over all pins and guides, on M1 up to the highest old layer
    set all [concat $pins $boxes]
    set x0 [lindex $all 0 0]
    set y0 [lindex $all 0 1]
    set x1 [lindex $all 0 2]
    set y1 [lindex $all 0 3]
    foreach box $all {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    set x0 [snap $grid_x $x0 0]
    set y0 [snap $grid_y $y0 0]
    set x1 [snap $grid_x $x1 1]
    set y1 [snap $grid_y $y1 1]
    set top [expr {max(3, [tcl::mathfunc::max {*}$levels])}]
    foreach guide $guides {
        odb::dbGuide_destroy $guide
    }
    for {set level_index 1} {$level_index <= $top} {incr level_index} {
        set layer [$tech findRoutingLayer $level_index]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    lappend mended "[$net getName] ([dict size $roots] pieces, pins reached $reached)"
}
puts "eco_guides: $checked nets to route checked, [llength $mended] with guides in pieces or short of a pin"
foreach line $mended {
    puts "eco_guides: new guides for $line"
}
if {[llength $unguided]} {
    error "eco_guides: [llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}
if {!$checked} {
    error "eco_guides: no net to route in $file"
}
if {[llength $mended]} {
    write_db $file
}
