source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/scripts/clock_figures.tcl
source $project/flow/lro_port/settings.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(GATING_MODE)] ? $::env(GATING_MODE) : "mux_gating"}]
set slack_limit [limit SLACK_LIMIT 0.0 at_least]
set prefix lro_port.$mode.$corner
set constraints [concat $constraints [list $project/constraints/lro_port_gating.sdc]]

# design at one corner, port mux free, clocks propagated
foreach file [concat [list $::env(DB)] $macro_libs $constraints] {
    require_file $file
}
read_kit $corner $macro_lefs $macro_libs
read_db $::env(DB)
set clock_tree_built 1
read_constraints $mode $constraints
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
    # clock wires estimated on M5, as in the flow's tree stage
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    require_file $::env(PARASITICS)
    read_spef $::env(PARASITICS)
}
note $prefix.parasitics [file tail $::env(PARASITICS)]
note $prefix.database [file tail $::env(DB)]

# gating setup and hold at both side gates
# Each enable must meet a clock gating check of each kind at its gate,
# launched by its own enable flip-flop on its side's port clock. A missing
# check, one of another kind or clock, and an unconstrained one all fail.
foreach side {a b} {
    set gate u_clk_sel.u_${side}_gate.u_cell
    set enable [get_pins $gate/B]
    set clock port_$side
    foreach {check delay} {setup max hold min} {
        set name $prefix.${side}_gate.$check
        set paths [find_timing_paths -to $enable -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend summary "FAIL $name no gating check at [get_full_name $enable]"
            continue
        }
        # A later search frees the path, so it is read before the report.
        set path [lindex $paths 0]
        set gating [$path is_gated_clock]
        set slack [$path slack]
        set start [get_full_name [get_property $path startpoint]]
        set target [get_name [get_property $path endpoint_clock]]
        report_checks -to $enable -path_delay $delay -format full_clock_expanded -digits 1
        if {!$gating} {
            lappend summary "FAIL $name not a gating check, from $start"
        } elseif {$target ne $clock} {
            lappend summary "FAIL $name checked against $target, not $clock"
        } elseif {![string match "u_clk_sel.en_${side}*" $start]} {
            lappend summary "FAIL $name launched from $start, not the enable flip-flop"
        } elseif {$slack > 1e10} {
            lappend summary "FAIL $name unconstrained"
        } else {
            note $name.from $start
            verdict $name [ps $slack] $slack_limit at_least
        }
    }
}

if {[write_summary $::env(SUMMARY)]} {
    exit 1
}
