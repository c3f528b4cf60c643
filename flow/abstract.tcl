source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/kit_gates.tcl
source $project/flow/lro_port/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# design
# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output at the fast corner too. The views are those of sign-off's
# timing: scan_en is held at 1 in scan_shift and the clock gates pass the
# scan clock, so the scan_shift view holds the shift paths of every
# register and no functional path timed on the scan clock. The top's flow
# and the hand-off read the same views.
unset ::flow_scan_en_free
read_kit_open_gates $::env(STAGE_DIR)/kit_gates $corner $macro_lefs $macro_libs
set stage $::env(VIEW_STAGE)
read_db $::env(STAGE_DIR)/$stage.odb
if {$corner eq "SS" && $mode eq "func_fast"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/lro_port.lef
}
set ::env(TIMING_VIEW) 1

# parasitics and tree
# The final database has its tree and extracted parasitics. A placed one
# has neither: in this session alone a tree is built on it, so that a view
# for early work on the top carries estimated latencies rather than those
# of unbuffered 10,000-sink nets.
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_constraints $mode $constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_DIR)/6_final.spef
} else {
    read_constraints $mode $constraints
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set_wire_rc -clock -layer M5
    clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] -sink_clustering_enable
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# views
write_timing_model -library_name lro_port_${mode}_$corner -cell_name lro_port \
    $::env(STAGE_DIR)/lro_port_${mode}_$corner.lib

# forwarded clock arc
# The model writer gives the path from a port clock pin to mac_clk as two
# clock-to-output arcs, one for each edge. The top generates its forwarded
# clock through the partition and traces it over combinational arcs only,
# so each pair becomes one positive-unate arc: the rise from the rising
# edge's arc and the fall from the falling edge's.
source $::env(PROJECT)/flow/liberty_text.tcl

set file $::env(STAGE_DIR)/lro_port_${mode}_$corner.lib
set channel [open $file]
set text [read $channel]
close $channel
set pin_start [string first {pin("mac_clk")} $text]
set pin_end [liberty_group_end $text $pin_start]
set pin [string range $text $pin_start $pin_end]
set arcs {}
set position 0
while {[set start [string first "timing()" $pin $position]] >= 0} {
    set end [liberty_group_end $pin $start]
    set group [string range $pin $start $end]
    regexp {related_pin : "([^"]+)"} $group -> related
    regexp {timing_type : (\w+)} $group -> edge
    dict set arcs $related $edge $group
    set position $end
}
set new "pin(\"mac_clk\") \{\n      direction : output;\n      capacitance : 0.0000;\n"
# In mode all_modes the scan mux's select reaches mac_clk too: that arc is
# data, written as combinational already, and is kept as it is.
if {$mode eq "all_modes" && [dict exists $arcs scan_mode combinational]} {
    append new "      [dict get $arcs scan_mode combinational]\n"
    dict unset arcs scan_mode
}
dict for {related edges} $arcs {
    if {![dict exists $edges rising_edge] || ![dict exists $edges falling_edge]} {
        error "mac_clk has no arc pair from $related"
    }
    set rising [dict get $edges rising_edge]
    set falling [dict get $edges falling_edge]
    append new "      timing() \{\n        related_pin : \"$related\";\n        timing_sense : positive_unate;\n"
    append new "        timing_type : combinational;\n"
    append new "        [liberty_table $rising cell_rise]\n        [liberty_table $rising rise_transition]\n"
    append new "        [liberty_table $falling cell_fall]\n        [liberty_table $falling fall_transition]\n      \}\n"
}
append new "    \}"
set channel [open $file w]
puts -nonewline $channel [string replace $text $pin_start $pin_end $new]
close $channel

# scan mux conditions
# In mode all_modes the view holds the arcs of the functional clocks and
# those of scan_clk side by side. Each holds on one side of the scan muxes
# alone, so each arc is conditioned on scan_mode, which the top holds by case
# analysis in every mode.
if {$mode eq "all_modes"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set conditions {scan_clk scan_mode port_a_clk !scan_mode port_b_clk !scan_mode core_clk !scan_mode ring_clk !scan_mode}
    dict for {clock condition} $conditions {
        set count [regsub -all "related_pin : \"$clock\";" $text \
            "related_pin : \"$clock\";\n        when : \"$condition\";" text]
        if {$count == 0} {
            error "the view has no arc from $clock"
        }
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}
