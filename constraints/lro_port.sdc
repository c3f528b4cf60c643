set mode $::env(SIGNOFF_MODE)
if {$mode ni {func_fast func_slow scan_shift mux_gating all_modes}} {
    error "lro_port.sdc: unknown mode $mode"
}
set select u_clk_sel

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

# The register file has only a typical view, so it gets 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# mode
switch $mode {
    func_fast {
        # Fast functional mode: the port mux passes port_a.
        set_case_analysis 1 [get_pins $select.u_a_gate.u_cell/B]
        # Fast functional mode: port_b is gated off at its side of the mux.
        set_case_analysis 0 [get_pins $select.u_b_gate.u_cell/B]
        # Functional modes: the scan muxes pass the functional clocks.
        set_case_analysis 0 [get_ports scan_mode]
        set mac_master port_a
        set mac_source port_a_clk
        set mac_uncertainty 26.7
        set mac_budget 355.6
    }
    func_slow {
        # Slow functional mode: port_a is gated off at its side of the mux.
        set_case_analysis 0 [get_pins $select.u_a_gate.u_cell/B]
        # Slow functional mode: the port mux passes port_b.
        set_case_analysis 1 [get_pins $select.u_b_gate.u_cell/B]
        # Functional modes: the scan muxes pass the functional clocks.
        set_case_analysis 0 [get_ports scan_mode]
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
        set mac_master scan
        set mac_source scan_clk
        set mac_uncertainty 300
        set mac_budget 4500
    }
    mux_gating {
        # Gating run: the scan muxes pass the functional clocks, and the port
        # mux is left free so that the enables of both gates are checked.
        set_case_analysis 0 [get_ports scan_mode]

        # Both port clocks reach the mux output, one at a time, so each has
        # a generated clock there.
        create_generated_clock -name port_a_mux -source [get_ports port_a_clk] -master_clock port_a \
            -combinational [get_pins $select.u_port_mux.u_cell/Y]
        # Second clock of the mux output, for port_b.
        create_generated_clock -name port_b_mux -source [get_ports port_b_clk] -master_clock port_b \
            -combinational -add [get_pins $select.u_port_mux.u_cell/Y]
        # The glitch-free mux enables one input at a time.
        set_clock_groups -physically_exclusive -group port_a_mux -group port_b_mux
        set mac_master port_a_mux
        set mac_source port_a_clk
        set mac_uncertainty 26.7
        set mac_budget 355.6
    }
    all_modes {
        # One timing view for every mode of the top: the port mux and the
        # scan muxes are left free, so that the view carries the arcs of
        # port_a_clk, port_b_clk and scan_clk, and the top's mode chooses
        # which of those clocks runs. Only a view is written in this mode.
        if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
            error "lro_port.sdc: mode all_modes is for timing views only"
        }
        # The gate enables are registered on the falling edge of their own
        # port clock. Free, their path into the mux would stand in the view
        # as the forwarded clock's falling arc, so the view takes the clock
        # path alone, as case analysis does in the functional modes.
        set_disable_timing [get_pins $select.u_a_gate.u_cell/B]
        # Second enable, for port_b.
        set_disable_timing [get_pins $select.u_b_gate.u_cell/B]
        set mac_master port_a
        set mac_source port_a_clk
        set mac_uncertainty 26.7
        set mac_budget 355.6
    }
}

# forwarded MAC clock
# The MAC samples and drives its stream on mac_clk, the selected port clock
# that leaves the partition. A timing view instead times mac_clk as data of
# the port clock, so that the view carries the arc from the clock pin to
# mac_clk and the top can generate its forwarded clock through it. The
# flow's repair sessions, which load SS and FF together, do the same: there
# a generated clock would take the slow corner's latency at the fast corner
# too. mac_clk leaves from the leaf of the MAC input registers, so the mean
# arrival of the port clock stands for it there.
set forwarded_as_data [expr {([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)) ||
    ([info exists ::env(FORWARDED_AS_DATA)] && $::env(FORWARDED_AS_DATA))}]
if {$forwarded_as_data} {
    set mac_clock $mac_master
} else {
    create_generated_clock -name mac_clk -source [get_ports $mac_source] -master_clock $mac_master \
        -divide_by 1 [get_ports mac_clk]
    set_clock_uncertainty -setup $mac_uncertainty [get_clocks mac_clk]
    set_clock_uncertainty -hold 8 [get_clocks mac_clk]
    set mac_clock mac_clk
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port drivers and loads
# Timing views are written without drivers, because a view would otherwise
# count the clock port's driver into every arc.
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

# MAC stream
# The top's strip of MAC port buffers (one BUFx4 and its wire, 25 ps at SS)
# stands between the partition and the MAC on the data and on the forwarded
# clock, so inputs carry both and outputs the data buffer.
set mac_inputs [get_ports {mac_tvalid mac_tdata* mac_tkeep* mac_tlast mac_tuser*}]
set mac_outputs [get_ports mac_tready]
set outside [at_mean_arrival $mac_clock]
set_input_delay {*}$outside -max [expr {$mac_budget + 50}] $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max [expr {$mac_budget + 25}] $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs
if {$mac_clock ne "mac_clk"} {
    set_output_delay {*}$outside 0 [get_ports mac_clk]
}

# up_ bus
set up_inputs [get_ports up_ready]
set up_outputs [get_ports {up_valid up_kind* up_last up_data*}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $core_budget $up_inputs
set_input_delay {*}$outside -min 0 $up_inputs
set_output_delay {*}$outside -max $core_budget $up_outputs
set_output_delay {*}$outside -min 0 $up_outputs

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
# by the fastest period that it meets.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports {port_rst_n core_rst_n ring_rst_n}]
# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {port_rst_n core_rst_n ring_rst_n}]

# crossings
# The five clocks are asynchronous. Each crossing is bounded by the faster
# of its two periods, or by the scan period where the scan ports take part,
# and has no hold check. The partition has no crossing
# between core and ring, and its scan chains end on port registers.
if {$mode ne "scan_shift"} {

    # port_a and port_b
    # Asynchronous, the select crosses between the sides of the glitch-free mux through synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_a*] -to [get_clocks port_b*]
    # Asynchronous, no hold relation from port_a to port_b.
    set_false_path -hold -from [get_clocks port_a*] -to [get_clocks port_b*]
    # Asynchronous, the select crosses between the sides of the glitch-free mux through synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_b*] -to [get_clocks port_a*]
    # Asynchronous, no hold relation from port_b to port_a.
    set_false_path -hold -from [get_clocks port_b*] -to [get_clocks port_a*]

    # port_a and core
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_a*] -to [get_clocks core]
    # Asynchronous, no hold relation from port_a to core.
    set_false_path -hold -from [get_clocks port_a*] -to [get_clocks core]
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core] -to [get_clocks port_a*]
    # Asynchronous, no hold relation from core to port_a.
    set_false_path -hold -from [get_clocks core] -to [get_clocks port_a*]

    # port_b and core
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks port_b*] -to [get_clocks core]
    # Asynchronous, no hold relation from port_b to core.
    set_false_path -hold -from [get_clocks port_b*] -to [get_clocks core]
    # Asynchronous, FIFO Gray pointers, the tick and the reset handshake pass synchronizers.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks core] -to [get_clocks port_b*]
    # Asynchronous, no hold relation from core to port_b.
    set_false_path -hold -from [get_clocks core] -to [get_clocks port_b*]

    # port_a and ring
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks port_a*] -to [get_clocks ring]
    # Asynchronous, no hold relation from port_a to ring.
    set_false_path -hold -from [get_clocks port_a*] -to [get_clocks ring]
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ring] -to [get_clocks port_a*]
    # Asynchronous, no hold relation from ring to port_a.
    set_false_path -hold -from [get_clocks ring] -to [get_clocks port_a*]

    # port_b and ring
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks port_b*] -to [get_clocks ring]
    # Asynchronous, no hold relation from port_b to ring.
    set_false_path -hold -from [get_clocks port_b*] -to [get_clocks ring]
    # Asynchronous, configuration, commands and status pass handshakes.
    set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks ring] -to [get_clocks port_b*]
    # Asynchronous, no hold relation from ring to port_b.
    set_false_path -hold -from [get_clocks ring] -to [get_clocks port_b*]

    # port_a and scan
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks port_a*] -to [get_clocks scan]
    # Asynchronous, no hold relation from port_a to scan.
    set_false_path -hold -from [get_clocks port_a*] -to [get_clocks scan]
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan] -to [get_clocks port_a*]
    # Asynchronous, no hold relation from scan to port_a.
    set_false_path -hold -from [get_clocks scan] -to [get_clocks port_a*]

    # port_b and scan
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks port_b*] -to [get_clocks scan]
    # Asynchronous, no hold relation from port_b to scan.
    set_false_path -hold -from [get_clocks port_b*] -to [get_clocks scan]
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan] -to [get_clocks port_b*]
    # Asynchronous, no hold relation from scan to port_b.
    set_false_path -hold -from [get_clocks scan] -to [get_clocks port_b*]

    # scan to core
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan] -to [get_clocks core]
    # Asynchronous, no hold relation from scan to core.
    set_false_path -hold -from [get_clocks scan] -to [get_clocks core]

    # scan to ring
    # Asynchronous, scan ports and scan_en are static in functional modes and keep the scan clock's 4.5 ns delays, so the bound is the scan period.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan] -to [get_clocks ring]
    # Asynchronous, no hold relation from scan to ring.
    set_false_path -hold -from [get_clocks scan] -to [get_clocks ring]
}
