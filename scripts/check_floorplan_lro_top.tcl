# hard objects: macros and the digest engine's blockage
set partitions {}
set payload {}
set headers {}
foreach inst [macros $block] {
    switch [[$inst getMaster] getName] {
        lro_port { lappend partitions $inst }
        fakeram7_256x256 { lappend payload $inst }
        fakeram_256x128 { lappend headers $inst }
    }
}
proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set partitions [lsort -command by_x $partitions]
set payload [lsort -command by_x $payload]
set digest [lindex [$block getBlockages] 0]

# partitions
# Eight at one pitch in a row, port p from the west, with channels of at
# most 12 um between them.
set faults {}
if {[llength $partitions] != 8} {
    lappend faults "[llength $partitions] partitions"
}
for {set p 0} {$p < [llength $partitions]} {incr p} {
    set inst [lindex $partitions $p]
    if {![string match "u_port$p" [$inst getName]]} {
        lappend faults "partition $p from the west is [$inst getName]"
    }
    if {$p} {
        set step [microns [expr {[[$inst getBBox] xMin] - [[[lindex $partitions [expr {$p - 1}]] getBBox] xMin]}]]
        set first_step [microns [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMin]}]]
        set gap [microns [expr {[[$inst getBBox] xMin] - [[[lindex $partitions [expr {$p - 1}]] getBBox] xMax]}]]
        if {abs($step - $first_step) > 0.001} {
            lappend faults "[$inst getName] is not at the row's pitch of $first_step um"
        }
        if {$gap < 0 || $gap > 12.0} {
            lappend faults "[$inst getName] stands $gap um from its neighbour, 0 to 12 um wanted"
        }
    }
    if {[[$inst getBBox] yMin] != [[[lindex $partitions 0] getBBox] yMin]} {
        lappend faults "[$inst getName] is out of the row"
    }
}
verdict partitions $faults

# payload SRAM row
# In unit k, SRAM 2k mirrored with pins east and SRAM 2k+1 with pins west,
# a logic region between them over the channel between partitions 2k and
# 2k+1, neighbouring units back to back, the outer SRAMs on the die edge.
set faults {}
if {[llength $payload] != 8} {
    lappend faults "[llength $payload] payload SRAMs"
}
for {set i 0} {$i < [llength $payload]} {incr i} {
    set inst [lindex $payload $i]
    set wanted [expr {$i % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
        lappend faults "SRAM $i ([$inst getName]) is [$inst getOrient], wanted $wanted"
    }
    if {![regexp "port_stage\\\\?\\\[$i\\\\?\\\]" [$inst getName]]} {
        lappend faults "SRAM $i from the west is [$inst getName]"
    }
}
if {[llength $payload] == 8 && [llength $partitions] == 8} {
    if {[[[lindex $payload 0] getBBox] xMin] != [$die xMin] || [[[lindex $payload 7] getBBox] xMax] != [$die xMax]} {
        lappend faults "the outer SRAMs are not on the die edge"
    }
    for {set k 0} {$k < 4} {incr k} {
        set left [[lindex $payload [expr {2 * $k}]] getBBox]
        set right [[lindex $payload [expr {2 * $k + 1}]] getBBox]
        set region [microns [expr {[$right xMin] - [$left xMax]}]]
        set centre [microns [expr {([$right xMin] + [$left xMax]) / 2}]]
        set channel [microns [expr {([[[lindex $partitions [expr {2 * $k}]] getBBox] xMax] + \
            [[[lindex $partitions [expr {2 * $k + 1}]] getBBox] xMin]) / 2}]]
        if {$region <= 0 || abs($centre - $channel) > 1.0} {
            lappend faults "unit $k has a [format %.2f $region] um region centred [format %.2f [expr {$centre - $channel}]] um off its channel"
        }
        if {$k < 3 && [$right xMax] != [[[lindex $payload [expr {2 * $k + 2}]] getBBox] xMin]} {
            lappend faults "units $k and [expr {$k + 1}] are not back to back"
        }
    }
}
foreach inst $headers {
    if {[$inst getOrient] ne "R0"} {
        lappend faults "[$inst getName] is [$inst getOrient], pins not facing west"
    }
    if {$digest ne "" && [[$inst getBBox] xMax] != [[$digest getBBox] xMin]} {
        lappend faults "[$inst getName] is not against the digest engine"
    }
}
verdict srams $faults

# channels
# Every gap between hard objects that is not a logic region is at most
# 12 um wide.
set faults {}
set objects {}
foreach inst [macros $block] {
    lappend objects [list [$inst getName] [$inst getBBox]]
}
if {$digest ne ""} {
    lappend objects [list digest_engine [$digest getBBox]]
}
set limit [ord::microns_to_dbu 12.0]
# A gap is a logic region when rows cover at least half of it.
proc holds_rows {x0 y0 x1 y1} {
    set covered 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set covered [expr {$covered + double($dx) * $dy}]
        }
    }
    return [expr {$covered >= 0.5 * double($x1 - $x0) * ($y1 - $y0)}]
}
foreach first $objects {
    lassign $first name_a a
    foreach second $objects {
        lassign $second name_b b
        if {$name_a eq $name_b} continue
        # b east of a, overlapping in y
        if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
            set y0 [expr {max([$a yMin], [$b yMin])}]
            set y1 [expr {min([$a yMax], [$b yMax])}]
            set gap [expr {[$b xMin] - [$a xMax]}]
            set nearer 0
            foreach third $objects {
                set c [lindex $third 1]
                if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMin] < $y1 && [$c yMax] > $y0} {
                    set nearer 1
                }
            }
            if {!$nearer && $gap > $limit && ![holds_rows [$a xMax] $y0 [$b xMin] $y1]} {
                lappend faults "$name_a to $name_b: [microns $gap] um"
            }
        }
        # b north of a, overlapping in x
        if {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]} {
            set x0 [expr {max([$a xMin], [$b xMin])}]
            set x1 [expr {min([$a xMax], [$b xMax])}]
            set gap [expr {[$b yMin] - [$a yMax]}]
            set nearer 0
            foreach third $objects {
                set c [lindex $third 1]
                if {[$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] && [$c xMin] < $x1 && [$c xMax] > $x0} {
                    set nearer 1
                }
            }
            if {!$nearer && $gap > $limit && ![holds_rows $x0 [$a yMax] $x1 [$b yMin]]} {
                lappend faults "$name_a to $name_b: [microns $gap] um"
            }
        }
    }
}
verdict channels $faults

# pin sides
# MAC pins, the reset and the scan chain ends of port p under partition p,
# port clocks in the channel between partitions 3 and 4, masters, core
# clock, ring and the top's own test pins on the arm's west edge.
set faults {}
set arm_low [expr {$digest eq "" ? [$die yMin] : [[$digest getBBox] yMin]}]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set side [pin_side $term]
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set chain -1
    regexp {^scan_(?:in|out)\\?\[(\d+)\\?\]} $name -> chain
    if {[regexp {^mac(\d)_} $name -> p] || [regexp {^port_rst_n\\?\[(\d)\\?\]} $name -> p] || ($chain >= 4 && [set p [expr {($chain - 4) / 4}]] >= 0)} {
        set under [[lindex $partitions $p] getBBox]
        if {$side ne "south" || $x < [$under xMin] || $x > [$under xMax]} {
            lappend faults "$name is not on the south edge under partition $p"
        }
    } elseif {$name in {port_a_clk port_b_clk}} {
        set low [[[lindex $partitions 3] getBBox] xMax]
        set high [[[lindex $partitions 4] getBBox] xMin]
        if {$side ne "south" || $x < $low || $x > $high} {
            lappend faults "$name is not between partitions 3 and 4"
        }
    } elseif {$side ne "west" || $y < $arm_low} {
        lappend faults "$name is on $side at y [microns $y], not on the arm's west edge"
    }
}
verdict pin_sides $faults
