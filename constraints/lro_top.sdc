set mode $::env(SIGNOFF_MODE)
if {$mode ni {func_fast func_slow scan_shift}} {
    error "lro_top.sdc: unknown mode $mode"
}
set ports {0 1 2 3 4 5 6 7}

# scan
create_clock -name scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan]
set_clock_uncertainty -hold 8 [get_clocks scan]

# In scan shift only the scan clock runs, so the functional clocks are
# defined in the other modes alone.
if {$mode ne "scan_shift"} {
    # port_a
    create_clock -name port_a -period 888.9 [get_ports port_a_clk]
    set_clock_uncertainty -setup 26.7 [get_clocks port_a]
    set_clock_uncertainty -hold 8 [get_clocks port_a]

    # port_b
    create_clock -name port_b -period 1551.5 [get_ports port_b_clk]
    set_clock_uncertainty -setup 46.6 [get_clocks port_b]
    set_clock_uncertainty -hold 8 [get_clocks port_b]

    # core
    create_clock -name core -period 1000 [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core]
    set_clock_uncertainty -hold 8 [get_clocks core]

    # ring
    create_clock -name ring -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 300 [get_clocks ring]
    set_clock_uncertainty -hold 8 [get_clocks ring]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# mode
# The port mux of each partition is inside its timing view, which is
# written for the same mode.
switch $mode {
    func_fast {
        # Functional modes: the scan muxes pass the functional clocks.
        set_case_analysis 0 [get_ports scan_mode]
        # Fast functional mode: every partition's mux passes port_a, and the
        # partitions' views carry the arcs of both port clocks, so port_b is
        # held at the partitions' pins.
        set_case_analysis 0 [get_ports port_b_clk]
        set mac_master port_a
        set mac_source port_a_clk
        set mac_uncertainty 26.7
        set mac_budget 355.6
    }
    func_slow {
        # Functional modes: the scan muxes pass the functional clocks.
        set_case_analysis 0 [get_ports scan_mode]
        # Slow functional mode: every partition's mux passes port_b, and the
        # partitions' views carry the arcs of both port clocks, so port_a is
        # held at the partitions' pins.
        set_case_analysis 0 [get_ports port_a_clk]
        set mac_master port_b
        set mac_source port_b_clk
        set mac_uncertainty 46.6
        set mac_budget 620.6
    }
    scan_shift {
        # Shift mode: the scan muxes pass scan_clk to every tree.
        set_case_analysis 1 [get_ports scan_mode]
        # Shift mode: every scan flop takes its scan input. The flow's own
        # sessions leave scan_en free, because OpenSTA passes no rising edge
        # through a clock gate whose SE is held at 1 and would leave the
        # registers behind it untimed (run P9: scan_in[2] into
        # u_split.s1_seq[2] behind u_split.u_take_gate, -124.3 ps of hold
        # at sign-off that the flow did not see).
        if {![info exists ::flow_scan_en_free]} {
            set_case_analysis 1 [get_ports scan_en]
        }
        # Shift mode: the port clocks are held.
        set_case_analysis 0 [get_ports {port_a_clk port_b_clk}]
        # Shift mode: core and ring clocks are held too; the partitions' views
        # show these pins as clocks, whose scan muxes lie inside the views.
        set_case_analysis 0 [get_ports {core_clk ring_clk}]
        set mac_master scan
        set mac_source scan_clk
        set mac_uncertainty 300
        set mac_budget 4500
    }
}

# forwarded MAC clocks
# Each MAC samples and drives its stream on mac<p>_clk, its partition's
# selected port clock.
foreach p $ports {
    create_generated_clock -name mac${p}_clk -source [get_ports $mac_source] -master_clock $mac_master \
        -divide_by 1 [get_ports mac${p}_clk]
    set_clock_uncertainty -setup $mac_uncertainty [get_clocks mac${p}_clk]
    set_clock_uncertainty -hold 8 [get_clocks mac${p}_clk]
}

# The flow's repair sessions load SS and FF together, where a forwarded
# clock takes the slow corner's latency at the fast corner too. The MAC
# streams' hold is then not real there, and is judged one corner at a time
# at sign-off. Nor is the setup of the MAC inputs at FF, launched by that
# late mac clock: in run T21's post-route ECO the 1,544 MAC input pins of
# the partitions missed setup at FF by up to 73.2 ps in that session, and
# repair_timing, which starts from the worst endpoints, stopped on them
# (RSZ-0062) without one move on the core's misses at SS. These inputs'
# setup too is judged one corner at a time at sign-off, and only in these
# two-corner sessions of the flow is it left out.
if {[info exists ::env(FORWARDED_AS_DATA)] && $::env(FORWARDED_AS_DATA)} {
    set_false_path -hold -from [get_clocks mac*_clk]
    set_false_path -hold -to [get_clocks mac*_clk]
    set_false_path -setup -from [get_clocks mac*_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port drivers and loads
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# In scan shift every interface is held to the scan clock at 45% of its
# period, as the tester drives and strobes it.
if {$mode eq "scan_shift"} {
    set core_clock scan
    set core_budget 4500
    set ring_clock scan
} else {
    set core_clock core
    set core_budget 500
    set ring_clock ring
}

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# MAC streams
# Each stream counts from its forwarded clock at the pin, 40% of the port
# period each way.
foreach p $ports {
    set mac_inputs [get_ports "mac${p}_tvalid mac${p}_tdata* mac${p}_tkeep* mac${p}_tlast mac${p}_tuser*"]
    set mac_outputs [get_ports mac${p}_tready]
    set outside [at_mean_arrival mac${p}_clk]
    set_input_delay {*}$outside -max $mac_budget $mac_inputs
    set_input_delay {*}$outside -min 0 $mac_inputs
    set_output_delay {*}$outside -max $mac_budget $mac_outputs
    set_output_delay {*}$outside -min 0 $mac_outputs
}

# AXI masters
set axi_inputs {}
set axi_outputs {}
foreach master {pm0 pm1 hm} {
    lappend axi_inputs ${master}_awready ${master}_wready ${master}_bid* ${master}_bresp* ${master}_bvalid
    lappend axi_outputs ${master}_awaddr* ${master}_awlen* ${master}_awsize* ${master}_awburst* ${master}_awid* \
        ${master}_awvalid ${master}_wdata* ${master}_wstrb* ${master}_wlast ${master}_wvalid ${master}_bready
}
set axi_inputs [get_ports $axi_inputs]
set axi_outputs [get_ports $axi_outputs]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $core_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $core_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set outside [at_mean_arrival $ring_clock]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# resets
# Every reset is asynchronous and enters a synchronizer, so it is bounded
# by the fastest period that it meets. core_rst_n also drops the masters'
# valid and ready outputs through logic, and in scan shift those outputs
# keep the scan clock's 4.5 ns delay, so there the bound is the scan period.
if {$mode eq "scan_shift"} {
    set reset_bound 10000
} else {
    set reset_bound 888.9
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {port_rst_n* core_rst_n ring_rst_n}]
# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {port_rst_n* core_rst_n ring_rst_n}]

# crossings
# The five clocks are asynchronous. Each crossing is bounded by the faster
# of its two periods, or by the scan period where the scan ports take part,
# and has no hold check.
if {$mode ne "scan_shift"} {
    # core and ring
    # Asynchronous, configuration and status pass handshakes in top_regs and the partitions.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks core] -to [get_clocks ring]
    # Asynchronous, no hold relation from core to ring.
    set_false_path -hold -from [get_clocks core] -to [get_clocks ring]
    # Asynchronous, configuration and status pass handshakes in top_regs and the partitions.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring] -to [get_clocks core]
    # Asynchronous, no hold relation from ring to core.
    set_false_path -hold -from [get_clocks ring] -to [get_clocks core]

    # core and scan
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan] -to [get_clocks core]
    # Asynchronous, no hold relation from scan to core.
    set_false_path -hold -from [get_clocks scan] -to [get_clocks core]
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks core] -to [get_clocks scan]
    # Asynchronous, no hold relation from core to scan.
    set_false_path -hold -from [get_clocks core] -to [get_clocks scan]

    # ring and scan
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan] -to [get_clocks ring]
    # Asynchronous, no hold relation from scan to ring.
    set_false_path -hold -from [get_clocks scan] -to [get_clocks ring]

    # port clocks and scan
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks {port_a port_b}] -to [get_clocks scan]
    # Asynchronous, no hold relation from the port clocks to scan.
    set_false_path -hold -from [get_clocks {port_a port_b}] -to [get_clocks scan]
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan] -to [get_clocks {port_a port_b}]
    # Asynchronous, no hold relation from scan to the port clocks.
    set_false_path -hold -from [get_clocks scan] -to [get_clocks {port_a port_b}]
}
