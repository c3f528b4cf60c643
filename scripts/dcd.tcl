source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/scripts/clock_figures.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
source $project/flow/$level/settings.tcl
set pulse_limit [limit PULSE_LIMIT 444.0 at_least]
set clock [dict get {func_fast port_a func_slow port_b} $mode]
set prefix $level.$mode.$corner.$clock

# design at one corner, clocks propagated
# The top reads the partition's view of the same mode and corner.
set macro_libs [string map [list lro_port_func_fast_SS.lib lro_port_${mode}_${corner}.lib] $macro_libs]
foreach file [concat [list $::env(DB)] $macro_libs $constraints] {
    require_file $file
}
read_kit $corner $macro_lefs $macro_libs
read_db $::env(DB)
set clock_tree_built 1
read_constraints $mode $constraints
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    require_file $::env(PARASITICS)
    read_spef $::env(PARASITICS)
}
note $prefix.parasitics [file tail $::env(PARASITICS)]

proc pulse {name pin {pulse_clock ""}} {
    global clock pulse_limit
    if {$pulse_clock eq ""} {
        set pulse_clock $clock
    }
    lassign [shortest_pulse $pin $pulse_clock] shortest high low
    puts [format "%s: high %.2f ps, low %.2f ps at %s" $name $high $low [get_full_name $pin]]
    verdict $name $shortest $pulse_limit at_least
}

# partition: mux output, tree root, forwarded clock and every register
if {$level eq "lro_port"} {
    pulse $prefix.mux_output [get_pins u_clk_sel.u_port_mux.u_cell/Y]
    set root [get_pins u_clk_sel.u_port_scan.u_out.u_cell/Y]
    pulse $prefix.tree_root $root
    # The forwarded clock is a generated clock at its port.
    pulse $prefix.mac_clk [sta::get_port_pin [get_ports mac_clk]] mac_clk
    set shortest ""
    foreach pin [tree_leaves $root] {
        set figure [lindex [shortest_pulse $pin $clock] 0]
        if {$shortest eq "" || $figure < $shortest} {
            set shortest $figure
            set shortest_pin $pin
        }
    }
    pulse $prefix.registers $shortest_pin
}

# top: its share, at each partition's port clock pin
if {$level eq "lro_top"} {
    foreach inst [get_cells -filter "ref_name == lro_port" *] {
        pulse $prefix.[get_name $inst] [get_pins [get_name $inst]/${clock}_clk]
    }
}

if {[write_summary $::env(SUMMARY)]} {
    exit 1
}
