set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set project $::env(PROJECT)
source $::env(SETTINGS)
set failures 0

proc verdict {name faults {figure ""}} {
    global failures
    if {[llength $faults]} {
        incr failures
        puts "FAIL $name: [llength $faults] faults, [join [lrange $faults 0 7] {; }]"
    } else {
        puts "PASS $name $figure"
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# the core less the blockages in it (the top's digest engine)
proc core_area {block} {
    set core [$block getCoreArea]
    set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - [microns $dx] * [microns $dy]}]
        }
    }
    return $area
}

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# the specification's targets
set targets [dict create \
    lro_port {utilization 52.0 layer M6 placed_utilization 66.0} \
    lro_top {utilization 52.0 layer M7 placed_utilization 66.0}]
set target [dict get $targets $level]

# flow settings
set faults {}
if {$max_routing_layer ne [dict get $target layer]} {
    lappend faults "settings route to $max_routing_layer, the target is [dict get $target layer]"
}
if {abs($utilization_target * 100 - [dict get $target utilization]) > 0.01} {
    lappend faults "settings size the outline at [expr {$utilization_target * 100}]%"
}
verdict settings $faults

# placed design
read_db $::env(PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization at the floorplan: netlist cells, scan flops, taps and macros
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set utilization [expr {100.0 * [area_of [$floorplan_block getInsts]] / [core_area $floorplan_block]}]
set faults {}
if {$utilization > [dict get $target utilization] + 0.5 || $utilization < [dict get $target utilization] - 2.0} {
    lappend faults [format "floorplan utilization %.1f%%, target %.0f%%" $utilization [dict get $target utilization]]
}
verdict utilization $faults [format "(%.1f%%)" $utilization]

set placed_utilization [expr {100.0 * [area_of [$block getInsts]] / [core_area $block]}]
set faults {}
if {$placed_utilization > [dict get $target placed_utilization]} {
    lappend faults [format "placed utilization %.1f%% over %.0f%%" $placed_utilization [dict get $target placed_utilization]]
}
verdict placed_utilization $faults [format "(%.1f%%)" $placed_utilization]

# routing layers
set faults {}
set top_level [[$tech findLayer [dict get $target layer]] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
    lappend faults "the database routes to level [$block getMaxRoutingLayer], the target is $top_level"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend faults "[$term getName] on [$layer getName]"
            }
        }
    }
}
verdict routing_layers $faults

# pin sides
proc pin_side {term} {
    global die
    set pin [lindex [$term getBPins] 0]
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

source $project/scripts/check_floorplan_$level.tcl

# keep-outs
# No cell stands within 2 um of a macro, and no row segment is shorter than
# 14 um, since such rows get no taps.
set faults {}
set halo [ord::microns_to_dbu 2.0]
foreach macro [macros $block] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend faults "[$inst getName] in the keep-out of [$macro getName]"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < 14.0} {
        lappend faults "[$row getName] is [microns [$box dx]] um long"
    }
}
verdict keep_outs $faults

# scan flops and chains
# Every register that scan_clk reaches through the scan muxes is a scan flop
# with its enable on scan_en, and each chain runs from scan_in to scan_out.
source $project/flow/scan_swap.tcl
# Buffers that repair put on these nets are passed through.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc source_net {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc scan_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[[$term getMTerm] getName] eq "D" && [string match scan_lockup_* [$inst getName]]} {
            foreach load [scan_loads [[$inst findITerm Q] getNet]] {
                lappend found [list $load lockup]
            }
        } elseif {[$term isInputSignal] && [is_buffer $inst]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc chain_end {net} {
    if {[llength [$net getBTerms]]} {
        return [lindex [$net getBTerms] 0]
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
            set end [chain_end [[[$term getInst] findITerm Y] getNet]]
            if {$end ne ""} {
                return $end
            }
        }
    }
    return ""
}

set faults {}
set enable [[$block findBTerm scan_en] getNet]
set registers {}
set lockups 0
foreach inst [scan_registers] {
    if {[string match scan_lockup_* [$inst getName]]} {
        incr lockups
    } else {
        lappend registers $inst
    }
}
foreach inst $registers {
    set name [[$inst getMaster] getName]
    if {![string match SDF* $name]} {
        lappend faults "[$inst getName] is $name"
    } elseif {[source_net [[$inst findITerm SE] getNet]] ne $enable} {
        lappend faults "[$inst getName]/SE is not on scan_en"
    }
}
set chained 0
foreach chain {0 1 2 3} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [$term getNet]
    set length 0
    set previous ""
    while {$length <= [llength $registers]} {
        set next [scan_loads $net]
        if {[llength $next] > 1} {
            lappend faults "[$net getName] feeds [llength $next] scan inputs"
        }
        if {![llength $next]} break
        lassign [lindex $next 0] next latched
        if {$previous ne "" && [clock_root $previous] ne [clock_root $next] && $latched ne "lockup"} {
            lappend faults "the chain from [$term getName] passes from [clock_root $previous] to [clock_root $next] without a lockup latch"
        }
        incr length
        set previous $next
        set net [[$next findITerm QN] getNet]
    }
    if {$previous ne "" && [string match *sync*.first* [$previous getName]]} {
        lappend faults "the chain from [$term getName] ends on the synchronizer stage [$previous getName]"
    }
    set out [chain_end $net]
    if {$out eq "" || ![string match scan_out* [$out getName]]} {
        lappend faults "the chain from [$term getName] ends after $length flops, not at a scan output"
    }
    incr chained $length
}
if {$chained != [llength $registers]} {
    lappend faults "$chained flops chained of [llength $registers] scan flops"
}
verdict scan $faults "([llength $registers] flops, $chained chained, $lockups lockup latches)"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
