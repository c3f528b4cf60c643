# pin sides of the partition
set sides {
    south {mac_* port_a_clk port_b_clk port_rst_n scan_in* scan_out*}
    north {up_* core_clk core_rst_n ring_clk ring_rst_n scan_clk scan_mode scan_en}
    west {ring_in_*}
    east {ring_out_*}
}
set faults {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set found [pin_side $term]
    if {$wanted eq "" || $found ne $wanted} {
        lappend faults "$name on $found, wanted [expr {$wanted eq {} ? {no side} : $wanted}]"
    }
}
verdict pin_sides $faults

# register files
# Three, stacked against the east edge at mid-height or at the north end, as
# the settings place them, pins (west side of the macro) facing the context
# pipeline.
set faults {}
set files [macros $block]
if {[llength $files] != 3} {
    lappend faults "[llength $files] macros, three register files wanted"
}
set low ""
set high ""
foreach inst $files {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend faults "[$inst getName] is [$inst getOrient], pins not facing west"
    }
    if {[$box xMax] != [$core xMax]} {
        lappend faults "[$inst getName] ends [microns [expr {[$core xMax] - [$box xMax]}]] um from the east edge"
    }
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
}
if {[llength $files]} {
    if {$file_stack eq "north"} {
        set gap [microns [expr {[$core yMax] - $high}]]
        if {$gap < 2.0 || $gap > 2.0 + 2.16} {
            lappend faults "the stack ends $gap um below the north edge, 2.0 to 4.16 um wanted"
        }
    } else {
        set centre [microns [expr {($low + $high) / 2 - ([$core yMin] + [$core yMax]) / 2}]]
        if {abs($centre) > 2.16} {
            lappend faults "the stack centre is $centre um from mid-height"
        }
    }
    if {[microns [expr {$high - $low}]] > 3 * 28.0 + 1.0} {
        lappend faults "the register files are not stacked"
    }
}
verdict register_files $faults
