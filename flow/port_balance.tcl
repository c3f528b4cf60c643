# port register balance
# The tree builder does not balance a clock gate's branch against the
# registers beside it. On run P8, ten core port registers of u_up_pack
# (read pointer, Gray count and out_valid) took the clock 130 ps ahead of
# the 259 behind the output word's gate, and sign-off holds the port
# registers of a clock within 5% of its period of the mean arrival of the
# clock's registers, the point that the port budgets count from
# (at_mean_arrival). Each early group on one clock net gets buffers in
# series ahead of its clock pins until it stands within a quarter of that
# window of the mean. Run P9's ingress registers stood 50 ps early on
# port_a at sign-off, against the mean of the port registers themselves,
# which the first version of this step used.

proc port_register_clock_pins {clock} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[string match scan* $name] || [string match *rst* $name]} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[string match scan* [get_full_name $port]]} continue
        lappend outputs $port
    }
    set cells [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell ne ""} {
            dict set cells [get_full_name $cell] 1
        }
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} {
            dict set cells [get_full_name $cell] 1
        }
    }
    set pins {}
    foreach name [dict keys $cells] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells $name] ref_name]]} continue
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        if {$clock ni [get_name [get_property $pin clocks]]} continue
        lappend pins $pin
    }
    return $pins
}

# The pin's arrival property is the latest over every scene of the session,
# so the clock network delay is read from a path of the scene instead.
proc clock_arrival {pin scene} {
    set cell [get_cells -of_objects $pin]
    sta::redirect_string_begin
    report_checks -from $cell -path_delay max -scenes $scene -format full -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> delay]} {
        error "port balance: no launch clock delay of [get_full_name $cell] in $scene"
    }
    return $delay
}

proc balance_port_registers {clocks scene buffer {max_stages 10}} {
    set added 0
    foreach clock $clocks {
        set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
        set pins [port_register_clock_pins $clock]
        if {![llength $pins]} {
            error "port balance: no port register on $clock"
        }
        set arrivals [dict create]
        foreach pin $pins {
            dict set arrivals $pin [clock_arrival $pin $scene]
        }
        set reference [lindex [at_mean_arrival $clock] end]
        set mean [clock_arrival $reference $scene]
        set early [dict create]
        dict for {pin arrival} $arrivals {
            if {$arrival < $mean - $window / 2} {
                dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        if {![dict size $early]} {
            puts [format "port balance: %s %d port registers, tree mean %.1f ps, none early" $clock [llength $pins] $mean]
            continue
        }
        set target [expr {$mean - $window / 4}]
        dict for {net group} $early {
            set before [tcl::mathfunc::min {*}[lmap pin $group {clock_arrival $pin $scene}]]
            set stages 0
            while {[tcl::mathfunc::min {*}[lmap pin $group {clock_arrival $pin $scene}]] < $target} {
                if {$stages >= $max_stages} {
                    error "port balance: $net still early after $max_stages buffers"
                }
                incr stages
                incr added
                insert_buffer -buffer_cell $buffer -load_pins $group \
                    -buffer_name port_balance_$added -net_name port_balance_net_$added
            }
            puts [format "port balance: %s %d registers on %s from %.1f to %.1f ps with %d buffers (target %.1f ps)" \
                $clock [llength $group] $net $before \
                [tcl::mathfunc::min {*}[lmap pin $group {clock_arrival $pin $scene}]] $stages $target]
        }
    }
    return $added
}
