source $::env(PROJECT)/flow/common.tcl
source $project/flow/lro_port/settings.tcl
set corner $::env(CORNER)

# design without case analysis on the port mux
read_kit $corner $macro_lefs $macro_libs
read_db $::env(PLACED)
read_constraints mux_gating [concat $constraints [list $project/constraints/lro_port_gating.sdc]]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# gating checks at both side gates
# Each gate must carry a setup and a hold check, met at this corner.
set failures 0
foreach gate {u_clk_sel.u_a_gate.u_cell u_clk_sel.u_b_gate.u_cell} {
    foreach side {max min} {
        set paths [find_timing_paths -to [get_pins $gate/B] -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL $gate $side: no gating check"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [sta::time_sta_ui [$path slack]]
        set kind [expr {[$path is_gated_clock] ? "gating" : "other"}]
        if {$kind ne "gating" || $slack < 0} {
            incr failures
            puts [format "FAIL %s %s: %s check, slack %.1f ps" $gate $side $kind $slack]
        } else {
            puts [format "PASS %s %s: gating check, slack %.1f ps" $gate $side $slack]
        }
        report_checks -to [get_pins $gate/B] -path_delay $side -format full_clock_expanded -digits 1
    }
}
if {$failures} {
    puts "check_clock_gating $corner: $failures checks failed"
    exit 1
}
puts "check_clock_gating $corner: passed"
