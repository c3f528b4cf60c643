# Timing repair in every sign-off mode at once.
#
# Sign-off times func_fast, func_slow and scan_shift at SS and FF. A stage
# session reads func_fast alone (read_constraints in common.tcl), so its
# repair never sees the shift paths into the synchronizers' first stages,
# which the functional modes leave untimed as crossings (in run P6,
# u_ring_node.timeout_toggle into u_timeout_sync.first). OpenSTA here has
# modes: each keeps its own constraints, and a scene is one mode at one
# corner. A session opened by read_kit_modes has a scene for each mode at
# each corner; repair_timing, repair_design and the reports then take the
# worst over all scenes.
#
# Every scene is defined when the session opens (read_kit_modes), before
# the wire parasitics are set (setRC.tcl, set_wire_rc): those are kept for
# each scene, and a scene defined afterwards stopped estimate_parasitics
# (an assertion) or, with setRC.tcl sourced again, set_layer_rc (run P6m
# and its tree stage). A mode's constraints can come at any time
# (read_mode_constraints).
#
# A session opened by read_kit (define_corners) cannot take further modes:
# its scenes belong to OpenSTA's unnamed mode "default", and set_mode
# renames that mode while its scenes are then timed in no mode (probe run
# P6m: no path at all in func_fast afterwards).
#
# The port budgets of the project's SDC files come from the sign-off's
# sdc.tcl (at_mean_arrival). It takes the clock arrivals at the registers in
# every scene and looks each clock up by name in the mode being read, so a
# mode that lacks a clock of another mode (scan_shift, which has scan
# alone) stops there. read_mode_constraints defines each such clock in the
# mode, on the same source and with a period that no project clock has,
# while the mode's files are read, and deletes it afterwards unless the
# files defined it anew. No constraint of the mode names it, and the budgets
# of the mode's own clocks use only their own arrivals. (A virtual clock
# would not do: the files set every clock propagated, which a virtual clock
# refuses with a warning, and read_constraints stops on a warning.)
#
# The figures of probe run P6m are at repair_hold_all_modes.

# The period of a clock that read_mode_constraints defines for a time.
set ::modes_stand_in_period 7777.7

# The mode of a scene: the scene is made the command scene and asked.
proc scene_mode {scene} {
    set current [sta::cmd_scene]
    sta::set_cmd_scene [sta::find_scene $scene]
    set mode [sta::cmd_mode_name]
    sta::set_cmd_scene [sta::find_scene $current]
    return $mode
}

# The modes that have scenes, in the order in which they came.
proc session_modes {} {
    set modes {}
    foreach scene [get_scenes] {
        set mode [scene_mode $scene]
        if {$mode ni $modes} {
            lappend modes $mode
        }
    }
    return $modes
}

# Make a mode the one that constraints and queries address. OpenSTA's
# set_mode does not switch once scenes exist; the command scene does.
proc use_mode {mode} {
    if {![info exists ::modes_scenes($mode)]} {
        error "modes: no scene of mode $mode"
    }
    sta::set_cmd_scene [sta::find_scene [lindex $::modes_scenes($mode) 0]]
    if {[sta::cmd_mode_name] ne $mode} {
        error "modes: the command mode is [sta::cmd_mode_name], not $mode"
    }
}

# The Liberty files of a mode at a corner: the kit's, and the macros' views
# as read_kit takes them, with a view written for func_fast (the
# partition's, at the top) taken for the mode.
proc mode_liberty_files {mode corner macro_libs} {
    global platform vts
    set files {}
    foreach vt $vts {
        foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$suffix
        }
    }
    foreach lib $macro_libs {
        if {[regexp {_func_fast_SS\.lib$} $lib]} {
            lappend files [regsub {_func_fast_SS\.lib$} $lib _${mode}_$corner.lib]
        } else {
            lappend files [regsub {_SS\.lib$} $lib _$corner.lib]
        }
    }
    return $files
}

# The modes that sign-off times; read_kit_modes reads the views of all.
set ::modes_all {func_fast func_slow scan_shift}

# The kit and the macros for the given modes at the given corners, in place
# of read_kit. Each mode gets a scene at each corner, named mode_corner,
# and the first becomes the command mode, into which read_constraints
# reads. All
# Liberty files of every mode come first: a file read once scenes exist goes
# to the command scene as well (run P6m: func_fast at SS then timed with
# the FF cells).
proc read_kit_modes {modes corners macro_lefs macro_libs} {
    global platform vts
    if {[llength $corners] > 1} {
        set ::env(FORWARDED_AS_DATA) 1
    }
    source $platform/liberty_suppressions.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach mode $::modes_all {
        foreach corner $corners {
            foreach file [mode_liberty_files $mode $corner $macro_libs] {
                if {![info exists ::modes_read($file)]} {
                    read_liberty $file
                    set ::modes_read($file) 1
                }
            }
        }
    }
    set ::modes_corners $corners
    set ::modes_macro_libs $macro_libs
    add_mode_scenes $modes
}

# A scene for each of the modes at each corner of the session. The first
# of the modes becomes the command mode.
proc add_mode_scenes {modes} {
    foreach mode $modes {
        if {[info exists ::modes_scenes($mode)]} {
            error "modes: mode $mode has scenes already"
        }
        set_mode $mode
        foreach corner $::modes_corners {
            set files [mode_liberty_files $mode $corner $::modes_macro_libs]
            foreach file $files {
                if {![info exists ::modes_read($file)]} {
                    error "modes: $file was not read by read_kit_modes"
                }
            }
            define_scene ${mode}_$corner -mode $mode -liberty $files
            lappend ::modes_scenes($mode) ${mode}_$corner
        }
    }
    use_mode [lindex $modes 0]
}

# A stage's database after the tree in every mode, like open_built in
# common.tcl: the first mode's constraints as open_built reads them, then
# the others'.
proc open_built_modes {stage modes} {
    global macro_lefs macro_libs constraints
    read_kit_modes $modes {SS FF} $macro_lefs $macro_libs
    read_db $::env(STAGE_DIR)/$stage.odb
    set ::clock_tree_built 1
    read_constraints [lindex $modes 0] $constraints
    set_propagated_clock [all_clocks]
    read_mode_constraints [lrange $modes 1 end] $constraints
}

# Read the constraints of each mode into its own scenes, and come back to
# the mode that was in use. The sign-off's sdc.tcl refuses to replace an
# input delay that has a reference pin and keeps the pins that have one in a
# single list; each mode is a constraint set of its own, so each keeps its
# own list.
proc read_mode_constraints {modes files} {
    set first [sta::cmd_mode_name]
    if {[info exists ::clock_arrival::referenced]} {
        set ::modes_referenced($first) $::clock_arrival::referenced
    }
    foreach mode $modes {
        set others [dict create]
        foreach other [session_modes] {
            if {$other eq $mode} continue
            use_mode $other
            foreach clock [all_clocks] {
                dict set others [get_name $clock] [get_property $clock sources]
            }
        }
        use_mode $mode
        set own {}
        foreach clock [all_clocks] {
            lappend own [get_name $clock]
        }
        set stand_ins {}
        dict for {name sources} $others {
            if {$name in $own} continue
            create_clock -name $name -period $::modes_stand_in_period $sources
            lappend stand_ins $name
        }
        set ::clock_arrival::referenced {}
        if {[info exists ::modes_referenced($mode)]} {
            set ::clock_arrival::referenced $::modes_referenced($mode)
        }
        read_constraints $mode $files
        set ::modes_referenced($mode) $::clock_arrival::referenced
        foreach name $stand_ins {
            set clock [get_clocks $name]
            if {abs([get_property $clock period] - $::modes_stand_in_period) < 0.01} {
                delete_clock $clock
            }
        }
        set_propagated_clock [all_clocks]
        puts "modes: $mode clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    }
    use_mode $first
    set ::env(SIGNOFF_MODE) $first
    if {[info exists ::modes_referenced($first)]} {
        set ::clock_arrival::referenced $::modes_referenced($first)
    }
}

# Worst hold and setup slack and failing endpoints of a scene.
proc scene_figures {scene} {
    set figures {}
    foreach side {min max} {
        set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
        set slack none
        if {[llength $worst] && [[lindex $worst 0] slack] < 1e10} {
            set slack [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]]
        }
        set failing [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]]
        lappend figures $slack $failing
    }
    return $figures
}

# One line a scene, hold and setup as worst slack and failing endpoints,
# and the slew and capacitance violations over all scenes. A scene without
# a path stops the report: its constraints are lost.
proc report_scenes {label {file ""}} {
    set lines {}
    foreach scene [get_scenes] {
        lassign [scene_figures $scene] whs hold_failing wns setup_failing
        if {$whs eq "none" && $wns eq "none"} {
            error "modes: scene $scene has no timing path"
        }
        lappend lines [format "modes: %-12s %-14s hold WHS %8s ps %6d failing, setup WNS %8s ps %6d failing" \
            $label $scene $whs $hold_failing $wns $setup_failing]
    }
    lappend lines [format "modes: %-12s slew violations %d, capacitance violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [join $lines "\n"]
    if {$file ne ""} {
        set channel [open $file a]
        puts $channel [join $lines "\n"]
        close $channel
    }
}

# The worst hold endpoints of a scene.
proc report_scene_hold {scene count} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count $count \
            -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        puts [format "modes: %s %8.1f ps %s" $scene [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
}

# Hold repair in every mode that has scenes, after the stage's own setup
# repair; the figures go to the log and, if named, to a report. Returns the
# number of cells added.
#
# Probe run P6m: a copy of run P6's tree-stage database (4_cts.odb, its
# func_fast repair done), in a session like the tree stage's repair
# (read_kit_modes for the three modes, read_constraints for func_fast,
# read_mode_constraints for scan_shift and func_slow, placement
# parasitics with the clock wires on M5, hold margin 10 ps). Before repair
# each scene's figures equalled those of a session that reads its mode
# alone, and after it those of a session that reads the result in one mode.
#                    before repair        after setup and    after detailed
#                                         hold repair        placement
#   scan_shift SS    hold -144.1 ps, 249  +29.3 ps, 0        +29.3 ps, 0
#   scan_shift FF    hold -115.1 ps, 306  +10.0 ps, 0        +10.0 ps, 0
#   func_fast SS     setup -9.6 ps, 2     +4.6 ps, 0         -11.7 ps, 13
#   func_fast SS     hold -48.3 ps, 1     -48.3 ps, 1        -50.6 ps, 1
#   func_fast FF     hold -26.9 ps, 1     -26.9 ps, 1        -28.2 ps, 1
#   func_slow SS     setup -9.6 ps, 2     +12.3 ps, 0        +12.3 ps, 0
# (worst slack, failing endpoints). Setup repair added 1 cell, hold repair
# 1,261 buffers on 314 endpoints, in 81 and 95 s. The one func_fast hold
# miss is the mac_clk output, the forwarded clock timed as data in a
# session with both corners. The same session in func_fast alone added no
# hold buffer and kept setup at +4.6 ps after detailed placement: the
# legalization of the shift-mode buffers cost func_fast 16 ps of setup at
# SS. That is left to the setup repair on global routes (route.tcl), which
# P6m did not run.
#
# The tree stage itself (flow/cts.tcl with read_kit_modes for the three
# modes, read_mode_constraints after its second read_constraints, and this
# procedure for its hold repair), run again on a copy of run P6's
# 3_place.odb in P6m, inserted 4,264 hold buffers (run P6's stage: 3,009)
# and reported port_a WNS +4.6 ps and core +5.5 ps, as run P6's stage did,
# scan hold +9.5 ps with no failing endpoint, and one port_a hold miss
# (-13.4 ps; run P6's stage: -11.5 ps).
proc repair_hold_all_modes {hold_margin {report ""}} {
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    report_scenes before_hold $report
    repair_timing -hold -hold_margin $hold_margin
    set added [expr {[llength [$block getInsts]] - $before}]
    report_scenes after_hold $report
    puts "modes: hold repair in [llength [session_modes]] modes added $added cells"
    return $added
}
