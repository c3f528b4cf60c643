set project $::env(PROJECT)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
source $project/scripts/clock_figures.tcl
set insertion_limit [limit INSERTION_LIMIT 595.0]
set port_skew_limit [limit PORT_SKEW_LIMIT 80.0]
set core_skew_limit [limit CORE_SKEW_LIMIT 100.0]
set pulse_limit [limit PULSE_LIMIT 444.0 at_least]
set propagated $::env(PROPAGATED)
set prefix flat.$mode.$corner

# inputs
# Without parasitics (PARASITICS=0) the netlists are timed with no wire
# load, which serves only before the routed views exist.
set constraints [list $project/constraints/lro_top.sdc $project/constraints/lro_top_scan.sdc]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram_256x128.lib \
    $platform/lib/NLDM/fakeregfile_64x64.lib]
set inputs [concat [list $::env(PORT_NETLIST) $::env(TOP_NETLIST)] $constraints $macro_libs]
if {$::env(PARASITICS)} {
    lappend inputs $::env(TOP_SPEF) $::env(PORT_SPEF)
}
foreach file $inputs {
    require_file $file
}

# kit at one corner
foreach vt {L R SL} {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$suffix
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# both levels, each partition linked to the partition's netlist
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lro_top
set partitions [get_cells -filter "ref_name == lro_port" *]
if {[llength $partitions] != 8} {
    error "[llength $partitions] partitions linked, 8 expected"
}

# parasitics
# They come before the constraints, whose port delays count from the
# clock arrival that they measure. The top's SPEF is read again after the
# constraints, because the timer leaves out a port load set after the
# parasitics until they are read again.
if {$::env(PARASITICS)} {
    read_spef $::env(TOP_SPEF)
    foreach inst $partitions {
        read_spef -path [get_name $inst] $::env(PORT_SPEF)
    }
    note $prefix.parasitics "[file tail $::env(TOP_SPEF)] [file tail $::env(PORT_SPEF)]"
} else {
    note $prefix.parasitics none
}

# partition modes
# The top's constraints leave each partition's port mux to its timing view,
# so the flat run holds the side gates as the partition's constraints do.
if {$mode ne "scan_shift"} {
    set a_side [expr {$mode eq "func_fast" ? 1 : 0}]
    foreach inst $partitions {
        # Functional modes: one side of each port mux passes its clock.
        set_case_analysis $a_side [get_pins [get_name $inst]/u_clk_sel.u_a_gate.u_cell/B]
        # Functional modes: the other side is gated off.
        set_case_analysis [expr {1 - $a_side}] [get_pins [get_name $inst]/u_clk_sel.u_b_gate.u_cell/B]
    }
}

# top constraints
set clock_tree_built $propagated
foreach file $constraints {
    read_sdc $file
}

# partition crossings
# Paths between the port clocks and core or ring, and between the two port
# clocks, lie inside the partitions, whose views hide them from the top's
# constraints. They carry the partition's bounds.
if {$mode ne "scan_shift"} {
    # port_a and port_b
    # Asynchronous, the select crosses between the sides of the glitch-free mux through synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_a] -to [get_clocks port_b]
    # Asynchronous, no hold relation from port_a to port_b.
    set_false_path -hold -from [get_clocks port_a] -to [get_clocks port_b]
    # Asynchronous, the select crosses between the sides of the glitch-free mux through synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_b] -to [get_clocks port_a]
    # Asynchronous, no hold relation from port_b to port_a.
    set_false_path -hold -from [get_clocks port_b] -to [get_clocks port_a]

    # port_a and core
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_a] -to [get_clocks core]
    # Asynchronous, no hold relation from port_a to core.
    set_false_path -hold -from [get_clocks port_a] -to [get_clocks core]
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core] -to [get_clocks port_a]
    # Asynchronous, no hold relation from core to port_a.
    set_false_path -hold -from [get_clocks core] -to [get_clocks port_a]

    # port_b and core
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks port_b] -to [get_clocks core]
    # Asynchronous, no hold relation from port_b to core.
    set_false_path -hold -from [get_clocks port_b] -to [get_clocks core]
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks core] -to [get_clocks port_b]
    # Asynchronous, no hold relation from core to port_b.
    set_false_path -hold -from [get_clocks core] -to [get_clocks port_b]

    # port_a and ring
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_a] -to [get_clocks ring]
    # Asynchronous, no hold relation from port_a to ring.
    set_false_path -hold -from [get_clocks port_a] -to [get_clocks ring]
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ring] -to [get_clocks port_a]
    # Asynchronous, no hold relation from ring to port_a.
    set_false_path -hold -from [get_clocks ring] -to [get_clocks port_a]

    # port_b and ring
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks port_b] -to [get_clocks ring]
    # Asynchronous, no hold relation from port_b to ring.
    set_false_path -hold -from [get_clocks port_b] -to [get_clocks ring]
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks ring] -to [get_clocks port_b]
    # Asynchronous, no hold relation from ring to port_b.
    set_false_path -hold -from [get_clocks ring] -to [get_clocks port_b]
}

# The register files have only a typical view, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

if {$::env(PARASITICS)} {
    read_spef $::env(TOP_SPEF)
}
note $prefix.clocks [expr {$propagated ? "propagated" : "ideal"}]

# setup and hold by capturing clock
set timed 0
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    foreach {side check} {max setup min hold} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
            set slack [ps [$path slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            note $prefix.$clock.$check none
            continue
        }
        incr timed
        set total 0.0
        set failing [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
        foreach path $failing {
            set total [expr {$total + [ps [$path slack]]}]
        }
        verdict $prefix.$clock.$check.wns $worst 0 at_least
        verdict $prefix.$clock.$check.tns $total 0 at_least
        if {[llength $failing]} {
            note $prefix.$clock.$check.failing_endpoints [llength $failing]
        }
    }
}
if {!$timed} {
    lappend summary "FAIL $prefix no timed path in any clock"
}

# clock trees through the hierarchy
# Insertion delay and skew from the top's clock pins to every register of
# each tree, and the pulses of the port clocks at each partition's mux
# output and registers.
proc shortest_leaf_pulse {leaves clock} {
    set shortest ""
    foreach pin $leaves {
        set figure [lindex [shortest_pulse $pin $clock] 0]
        if {$shortest eq "" || $figure < $shortest} {
            set shortest $figure
        }
    }
    return $shortest
}

if {$propagated} {
    switch $mode {
        func_fast { set port_clock port_a }
        func_slow { set port_clock port_b }
        scan_shift { set port_clock "" }
    }
    if {$port_clock ne ""} {
        foreach inst $partitions {
            set name [get_name $inst]
            set leaves [tree_leaves [get_pins $name/u_clk_sel.u_port_scan.u_out.u_cell/Y]]
            tree_figures $prefix.$port_clock.$name $port_clock $leaves $insertion_limit $port_skew_limit
            set mux_output [lindex [shortest_pulse [get_pins $name/u_clk_sel.u_port_mux.u_cell/Y] $port_clock] 0]
            verdict $prefix.$port_clock.$name.mux_output_pulse $mux_output $pulse_limit at_least
            verdict $prefix.$port_clock.$name.register_pulse [shortest_leaf_pulse $leaves $port_clock] $pulse_limit at_least
        }
    }
    if {$mode eq "func_fast"} {
        tree_figures $prefix.core core [tree_leaves [get_ports core_clk]] $insertion_limit $core_skew_limit
        tree_figures $prefix.ring ring [tree_leaves [get_ports ring_clk]] $insertion_limit ""
    }
    if {$mode eq "scan_shift"} {
        tree_figures $prefix.scan scan [tree_leaves [get_ports scan_clk]] $insertion_limit ""
    }
}

if {[write_summary $::env(SUMMARY)]} {
    exit 1
}
