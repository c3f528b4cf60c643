set platform $::env(FLOW_HOME)/platforms/asap7
set project $::env(PROJECT)
set vts {L R SL}
set_thread_count $::env(FLOW_THREADS)

# The kit and the macros at one corner, or at several for repair: setup at
# SS, hold at SS and FF. A macro view named for SS is read under each
# corner's name, and a view with one corner only (the typical-only SRAMs)
# serves every corner. With several corners the forwarded clock is timed as
# data (see the partition's SDC).
proc read_kit {corners macro_lefs macro_libs} {
    global platform vts
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        set ::env(FORWARDED_AS_DATA) 1
        define_corners {*}$corners
    }
    source $platform/liberty_suppressions.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach corner $corners {
        set files {}
        foreach vt $vts {
            foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
                lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$suffix
            }
        }
        foreach lib $macro_libs {
            lappend files [regsub {_SS\.lib$} $lib _$corner.lib]
        }
        foreach file $files {
            if {$several} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# A stage after the clock tree, with both corners and propagated clocks.
proc open_built {stage} {
    global macro_lefs macro_libs constraints
    read_kit {SS FF} $macro_lefs $macro_libs
    read_db $::env(STAGE_DIR)/$stage.odb
    set ::clock_tree_built 1
    read_constraints func_fast $constraints
    set_propagated_clock [all_clocks]
}

# The constraints hold scan_en at 1 in scan_shift for sign-off only; in the
# flow's sessions it stays free, so that the scan clock passes the clock
# gates and the registers behind them are timed and repaired.
set ::flow_scan_en_free 1

# Read the constraints of one mode. A name that matches nothing is an error,
# not the timer's warning.
proc read_constraints {mode files} {
    set ::env(SIGNOFF_MODE) $mode
    rename ::sta::sta_warn ::flow_sta_warn
    proc ::sta::sta_warn {id message} {
        error "constraints: $message"
    }
    set failed [catch {
        foreach file $files {
            read_sdc $file
        }
    } result]
    rename ::sta::sta_warn {}
    rename ::flow_sta_warn ::sta::sta_warn
    if {$failed} {
        error $result
    }
}

# Fail on an unconstrained endpoint, an unclocked register, a port without a
# delay, a combinational loop or a generated clock cut from its master.
# Multiple clocks are left out, because the check ignores the case analysis
# that selects one clock at the port mux. A point that check_setup lists but
# a set_max_delay times (an asynchronous reset), and an output that carries a
# generated clock, are constrained.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -loops -generated_clocks > $report.raw
    set channel [open $report.raw]
    set lines [split [read $channel] "\n"]
    close $channel
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set faults {}
    set section ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)} $line -> section]} {
            continue
        }
        set item [string trim $line]
        if {$item eq ""} continue
        if {[string match "*missing set_input_delay*" $section]} {
            if {[llength [find_timing_paths -from [get_ports $item] -group_path_count 1]]} continue
        } elseif {[string match "*missing set_output_delay*" $section]} {
            if {$item in $clock_sources} continue
        } elseif {[string match "*unconstrained endpoints*" $section]} {
            if {$item in $clock_sources} continue
            set target [expr {[llength [get_ports -quiet $item]] ? [get_ports $item] : [get_pins $item]}]
            if {[llength [find_timing_paths -to $target -group_path_count 1]]} continue
        }
        lappend faults "$section $item"
    }
    set channel [open $report w]
    puts $channel [join $faults "\n"]
    close $channel
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "check_setup: [llength $faults] unconstrained or unclocked points, see $report"
    }
}

# Every macro lies inside the core, on the manufacturing grid, fixed, and on
# no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
                [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro: [join $faults {; }]"
    }
    return [llength $macros]
}

# Every supply pin is on its net, and each supply net's grid reaches every
# instance.
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$term getMTerm] getName] is on no net"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "unconnected supply: [llength $faults] pins, [join [lrange $faults 0 9] {; }]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt} result]} {
            error "unconnected supply on $net: $result"
        }
    }
}

proc write_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
}

# cells kept out of mapping and repair, as in synthesis
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
