# Hold endpoints that repair_timing -hold leaves (RSZ-0064) at the top: a
# chain of buffers ahead of each endpoint pin, at the pin, as long as the
# endpoint's setup keeps a margin in every scene. Not part of the flow's
# stages: run on a copy of a stage's database as a probe, with the stage's
# environment (PROJECT, FLOW_HOME, LEVEL, PORT_VIEWS, STAGE_DIR) and
# HOLD_MEND_STAGE naming the database (4_cts), for example
#   openroad -threads 4 -no_init -no_splash -exit scripts/hold_mend.tcl
# Probe T22h on run T22's tree database (runs/mends.rst).
proc hold_leftovers {margin} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
            dict set worst $pin $slack
        }
    }
    return $worst
}
proc pin_setup_slack {pin} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}
proc mend_hold_leftovers {margin {buffer BUFx2_ASAP7_75t_R} {step_ps 10.0} {rounds 4} {setup_margin 20.0}} {
    set block [ord::get_db_block]
    set count 0
    set kept {}
    for {set round 0} {$round < $rounds} {incr round} {
        set leftovers [hold_leftovers $margin]
        if {![dict size $leftovers]} break
        dict for {pin slack} $leftovers {
            if {$pin in $kept} continue
            if {[pin_setup_slack $pin] < $setup_margin} {
                lappend kept $pin
                puts [format "hold_mend: %s left at %.1f ps, setup under %.0f ps" $pin $slack $setup_margin]
                continue
            }
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            set n [expr {max(1, int(ceil(($margin - $slack) / $step_ps)))}]
            for {set i 0} {$i < $n} {incr i} {
                incr count
                insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location $location \
                    -buffer_name hold_mend_$count -net_name hold_mend_net_$count
            }
        }
        estimate_parasitics -placement
    }
    set left [hold_leftovers 0]
    puts "hold_mend: $count buffers, [dict size $left] endpoints under 0 ps"
    return $count
}

if {[info exists ::env(HOLD_MEND_STAGE)]} {
    source $::env(PROJECT)/flow/common.tcl
    set level $::env(LEVEL)
    source $project/flow/$level/settings.tcl
    source $project/flow/modes.tcl
    open_built_modes $::env(HOLD_MEND_STAGE) [concat func_fast $repair_modes]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    report_scenes hold_mend_before ""
    mend_hold_leftovers $hold_margin
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    report_scenes hold_mend_after ""
}
