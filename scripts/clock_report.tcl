source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/scripts/clock_figures.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
source $project/flow/$level/settings.tcl
set insertion_limit [limit INSERTION_LIMIT 595.0]
set port_skew_limit [limit PORT_SKEW_LIMIT 80.0]
set core_skew_limit [limit CORE_SKEW_LIMIT 100.0]
set prefix $level.$mode.$corner

# design at one corner, clocks propagated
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

# trees of this mode: clock, source pin, root, skew limit
# The partitions' registers are reached through the hierarchy, so their
# figures come from the flat timing run. The ring and scan trees have no
# skew target.
set select [expr {$level eq "lro_port" ? "u_clk_sel." : ""}]
switch $mode {
    func_fast {
        set trees [list \
            core core_clk ${select}u_core_scan.u_out.u_cell/Y $core_skew_limit \
            ring ring_clk ${select}u_ring_scan.u_out.u_cell/Y ""]
        if {$level eq "lro_port"} {
            lappend trees port_a port_a_clk u_clk_sel.u_port_scan.u_out.u_cell/Y $port_skew_limit
        }
    }
    func_slow {
        set trees {}
        if {$level eq "lro_port"} {
            lappend trees port_b port_b_clk u_clk_sel.u_port_scan.u_out.u_cell/Y $port_skew_limit
        }
    }
    scan_shift {
        set trees [list scan scan_clk "" ""]
    }
}
if {![llength $trees]} {
    error "no clock tree of $level in $mode"
}

# insertion delay and skew, from the clock pin to every register clock pin
foreach {clock source root skew_limit} $trees {
    set leaves {}
    set from [expr {$root eq "" ? [get_ports $source] : [get_pins $root]}]
    foreach pin [tree_leaves $from] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "lro_port"} {
            lappend leaves $pin
        }
    }
    tree_figures $prefix.$clock $clock $leaves $insertion_limit $skew_limit
}

# clock-path slew at every pin of each tree
set slew_limit [constraint_slew_limit $constraints]
if {$slew_limit eq ""} {
    puts "The constraints set no clock-path slew limit, so each pin is held to its Liberty max_transition."
    note $prefix.slew_limit liberty_max_transition
} else {
    note $prefix.slew_limit $slew_limit
}
foreach {clock source root skew_limit} $trees {
    clock_path_slew $prefix.$clock [get_ports $source] $slew_limit
}

if {[write_summary $::env(SUMMARY)]} {
    exit 1
}
