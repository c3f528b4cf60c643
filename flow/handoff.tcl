source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/kit_gates.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_KIND)
set out $::env(HANDOFF_DIR)
if {$view ni {liberty sdc lef}} {
    error "handoff: unknown view $view"
}
if {$view in {liberty lef} && $level eq "lro_port"} {
    error "handoff: the partition's abstract and timing views are written by flow/abstract.tcl"
}

# partition views of the same mode
# The top's settings name the partition's func_fast view; a view of the top
# in another mode is written over the partition's view of that mode.
set macro_libs [lmap lib $macro_libs {regsub {/lro_port_func_fast_SS\.lib$} $lib /lro_port_${mode}_SS.lib}]
foreach lib $macro_libs {
    set file [regsub {_SS\.lib$} $lib _$corner.lib]
    if {![file exists $file]} {
        error "handoff: no view $file"
    }
}

# design
# One corner a session, read in the order of sign-off: the cells, the final
# database and its parasitics, then the constraints on the built tree. The
# abstract needs the database alone. The constraints hold scan_en at 1 in
# scan_shift, as in sign-off, and the clock gates pass the scan clock as
# they do there.
unset ::flow_scan_en_free
if {$view eq "lef"} {
    read_db $::env(STAGE_DIR)/6_final.odb
} else {
    read_kit_open_gates $::env(STAGE_DIR)/kit_gates $corner $macro_lefs $macro_libs
    read_db $::env(STAGE_DIR)/6_final.odb
    read_spef $::env(STAGE_DIR)/6_final.spef
    set ::clock_tree_built 1
}

# Liberty
# A timing view reads the constraints without input drivers, which would
# otherwise count the clock port's driver into every arc.
if {$view eq "liberty"} {
    set ::env(TIMING_VIEW) 1
    read_constraints $mode $constraints
    set_propagated_clock [all_clocks]
    set library $out/${level}_${mode}_$corner.lib
    write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $library
}

# forwarded clocks
# The model writer gives a clock generated on an output port as a pair of
# edge arcs from the port to itself. Each pair becomes one positive-unate
# arc from the port of its source clock, the rise from the rising edge's
# arc and the fall from the falling edge's, so that the chip generates the
# forwarded clock through the view (as the partition's view does for its
# mac_clk).
source $::env(PROJECT)/flow/liberty_text.tcl

if {$view eq "liberty"} {
    set clocks $out/${level}_${mode}_$corner.clocks.sdc
    write_sdc -no_timestamp $clocks
    set channel [open $clocks]
    set forwarded {}
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^create_generated_clock .* \[get_ports \{[^\}]+\}\]$} $line]} continue
        if {![regexp {^create_generated_clock .*-source \[get_ports \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> source port]} {
            error "handoff: no source port in $line"
        }
        dict set forwarded $port $source
    }
    close $channel
    file delete $clocks

    set channel [open $library]
    set text [read $channel]
    close $channel
    dict for {port source} $forwarded {
        set pin_start [string first "pin(\"$port\")" $text]
        if {$pin_start < 0} {
            error "handoff: $port is not in the view"
        }
        set pin_end [liberty_group_end $text $pin_start]
        set pin [string range $text $pin_start $pin_end]
        set arcs {}
        set position 0
        while {[set start [string first "timing()" $pin $position]] >= 0} {
            set end [liberty_group_end $pin $start]
            set group [string range $pin $start $end]
            regexp {related_pin : "([^"]+)"} $group -> related
            regexp {timing_type : (\w+)} $group -> edge
            if {$related ne $port} {
                error "handoff: $port has an arc from $related"
            }
            dict set arcs $edge $group
            set position $end
        }
        if {![dict exists $arcs rising_edge] || ![dict exists $arcs falling_edge]} {
            error "handoff: $port has no pair of edge arcs"
        }
        set rising [dict get $arcs rising_edge]
        set falling [dict get $arcs falling_edge]
        set new [string range $pin 0 [expr {[string first "timing()" $pin] - 1}]]
        append new "timing() \{\n        related_pin : \"$source\";\n        timing_sense : positive_unate;\n"
        append new "        timing_type : combinational;\n"
        append new "        [liberty_table $rising cell_rise]\n        [liberty_table $rising rise_transition]\n"
        append new "        [liberty_table $falling cell_fall]\n        [liberty_table $falling fall_transition]\n      \}\n    \}"
        set text [string replace $text $pin_start $pin_end $new]
        puts "handoff: $port forwarded from $source"
    }
    set channel [open $library w]
    puts -nonewline $channel $text
    close $channel
}

# LEF abstract
# A neighbour's keep-out is an obstruction on every routing and cut layer
# over a corner of the die (the digest engine over the top's northeast
# corner). It is left out, and each obstruction that the writer spreads
# over a whole layer is cut to the block's own outline, so the neighbour's
# area stays free on every layer.
if {$view eq "lef"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layers 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            incr layers
        }
    }
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstruction
    }
    set keepout {}
    dict for {box obstructions} $boxes {
        if {[llength $obstructions] < $layers} continue
        lassign $box x0 y0 x1 y1
        if {$x1 != [$die xMax] || $y1 != [$die yMax] || $x0 <= [$die xMin] || $y0 <= [$die yMin]} {
            error "handoff: obstruction on every layer at $box is not at the die's northeast corner"
        }
        if {[llength $keepout]} {
            error "handoff: more than one keep-out"
        }
        set keepout $box
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
    }
    set abstract $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    if {[llength $keepout]} {
        lassign [lmap value [lrange $keepout 0 1] {ord::dbu_to_microns $value}] keep_x keep_y
        set channel [open $abstract]
        set lines [split [read $channel] "\n"]
        close $channel
        set cut 0
        set result {}
        set in_obstructions 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstructions 1
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set in_obstructions 0
            }
            if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x0 y0 x1 y1] ||
                $x1 <= $keep_x || $y1 <= $keep_y} {
                lappend result $line
                continue
            }
            if {$y0 < $keep_y} {
                lappend result "${indent}RECT  $x0 $y0 $x1 $keep_y ;"
            }
            if {$x0 < $keep_x} {
                lappend result "${indent}RECT  $x0 [expr {max($y0, $keep_y)}] $keep_x $y1 ;"
            }
            incr cut
        }
        if {!$cut} {
            error "handoff: no obstruction of $abstract reaches the keep-out"
        }
        set channel [open $abstract w]
        puts -nonewline $channel [join $result "\n"]
        close $channel
        puts "handoff: keep-out above x $keep_x um and y $keep_y um left free, $cut obstructions cut to the outline"
    }
}

# constraints as the mode reads them
# The port budgets refer to the register nearest the mean clock arrival at
# this corner, so each corner has its own file. Values are in the kit's
# units, which the file states for the reader to check. The func_fast SS
# session also writes the netlist with supply pins, without the cells that
# have no signal pin (fillers, decaps and taps), as the final netlist.
if {$view eq "sdc"} {
    read_constraints $mode $constraints
    set file $out/${level}_${mode}_$corner.sdc
    write_sdc -no_timestamp $file
    set units "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel [regsub -line {^current_design .*$} $text "&\n$units"]
    close $channel
    if {$mode eq "func_fast" && $corner eq "SS"} {
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signals 0
                foreach term [$master getMTerms] {
                    if {[$term getSigType] eq "SIGNAL"} {
                        incr signals
                    }
                }
                if {!$signals} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_pg.v
    }
}
