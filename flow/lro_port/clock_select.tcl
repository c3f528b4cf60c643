# Port clock path: duty-cycle distortion
#
# port_a's half period is 444.4 ps and no pulse of the port clock may be
# shorter than 444 ps (Starfruit-LRO implementation specification, Targets,
# rate switch), so the path from each port clock pin through the glitch-free
# mux, the scan mux and the clock tree to the registers may lose at most
# 0.4 ps of pulse width. A stage loses width when its rising and falling
# delays differ. A non-inverting buffer adds its difference to every edge
# behind it; an inverting stage adds it with the opposite sign to the next
# inverting stage, so two inverting stages cancel where they have equal
# stage effort (load over input capacitance) and see the same input slews.
# The procedures below keep the whole path inverting, in pairs:
#
#   clock_select_unbuffer  takes the tree builder's buffers off the pin
#                          inverters' outputs, so that the side gates follow
#                          the pin inverters directly;
#   clock_select_size      sets the masters of the six inverting stages from
#                          each pin to the tree root;
#   clock_tree_invert      turns each buffer of a clock tree into two
#                          inverters of equal effort.
#
# They are called in the clock tree stage, after clock_tree_synthesis and
# the forwarded clock, before the legal placement, on the partition's block
# with placement parasitics estimated.
#
# Limits, measured on run P8's tree database with placement parasitics: a
# pair cancels only where its input slew is near its own output slews.
# Behind a long wire (the tree root's 110 um trunk to the first tree
# buffer, 180 ps of slew at SS, and leaf nets at 100 to 127 ps) the first
# inverter's fall runs ahead of its rise and the pair lengthens the high
# phase by 7 to 11 ps; pairs on short nets leave 0.3 to 1.5 ps each, and a
# clock gate 1 to 2 ps.

# The tree builder buffers the pin inverters' outputs like any clock net:
# it put two BUFx12 between each pin inverter pair and its side gate and a
# chain of seven delay buffers ahead of the synchronizers (run P8), and each
# BUFx12 there lengthens one phase by 2 to 4 ps at SS. The side gate, the two
# synchronizers and the enable flip-flop of each side sit together in the
# clock select fence, so they are driven straight from the second pin
# inverter, and the buffers and the tree builder's dummy loads on that net
# are removed.
proc clock_select_unbuffer {} {
    set block [ord::get_db_block]
    set removed 0
    foreach side {a b} {
        set inverter [$block findInst u_clk_sel.u_${side}_inv1.u_cell]
        if {$inverter eq "NULL"} {
            error "clock_select_unbuffer: no pin inverter u_clk_sel.u_${side}_inv1.u_cell"
        }
        set net [[$inverter findITerm Y] getNet]
        set found 1
        while {$found} {
            set found 0
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set buffer [$term getInst]
                if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
                set output [[$buffer findITerm Y] getNet]
                if {$output ne "NULL"} {
                    foreach sink [$output getITerms] {
                        if {![$sink isInputSignal]} continue
                        $sink disconnect
                        $sink connect $net
                    }
                    odb::dbNet_destroy $output
                }
                odb::dbInst_destroy $buffer
                incr removed
                set found 1
                break
            }
        }
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend sinks [[$term getInst] getName]
            }
        }
        puts "clock select: [$net getName] drives [llength $sinks] pins directly"
    }
    puts "clock select: $removed tree buffers removed behind the pin inverters"
    return $removed
}

# The inverting stages from a port clock pin to the tree root: the two pin
# inverters, the side gate, the mux gate and the scan mux's functional and
# output gates, found by following the clock from the pin through the
# inverters and NAND gates of the clock select.
proc clock_select_stages {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock_select_stages: no port $port"
    }
    set net [$bterm getNet]
    set stages {}
    while {[llength $stages] < 6} {
        set next ""
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match u_clk_sel.* [$inst getName]] && [regexp {^(INV|NAND2)} [[$inst getMaster] getName]]} {
                set next $inst
            }
        }
        if {$next eq ""} {
            error "clock_select_stages: the clock of $port stops at [$net getName] after [llength $stages] stages"
        }
        lappend stages $next
        set net [[$next findITerm Y] getNet]
    }
    return $stages
}

# Sizes the six stages behind each pin to the masters given in order, pin
# inverter first. The stages shared by both pins (mux gate and scan mux)
# take the same master from either walk.
proc clock_select_size {ports masters} {
    if {[llength $masters] != 6} {
        error "clock_select_size: six masters expected, [llength $masters] given"
    }
    set db [ord::get_db]
    set sized 0
    foreach port $ports {
        foreach inst [clock_select_stages $port] master_name $masters {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "clock_select_size: no master $master_name"
            }
            if {[[$inst getMaster] getName] ne $master_name} {
                $inst swapMaster $master
                incr sized
            }
            puts "clock select: $port [$inst getName] $master_name"
        }
    }
    return $sized
}

# Input capacitance in fF of a master's pin A, from its Liberty view.
proc clock_select_input_cap {master} {
    set pin [lindex [get_lib_pins */$master/A] 0]
    if {$pin eq ""} {
        error "clock_select: no Liberty pin $master/A"
    }
    return [get_property $pin capacitance]
}

# Load in fF on the net of an output pin: its pins and its estimated wire,
# the larger of the pins' rise and fall values.
proc clock_select_load {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    sta::redirect_string_begin
    report_net -digits 3 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high] ||
        ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
        error "clock_select_load: unparsed report of [get_full_name $net]"
    }
    if {$high eq ""} {
        set high $low
    }
    return [expr {$high + $wire}]
}

# Buffers of a clock tree: every buffer that drives a load, reached from the
# net through buffers and clock gates. Dummy loads, whose output drives
# nothing, are left out.
proc clock_tree_buffers {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock_tree_buffers: no net $net_name"
    }
    set queue [list $net]
    set buffers {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output eq "NULL" || [llength [$output getITerms]] < 2} continue
            if {[string match BUF* $master]} {
                lappend buffers $inst
            }
            lappend queue $output
        }
    }
    return $buffers
}

# Each buffer of the tree behind the driver's output becomes two inverters:
# the buffer's own instance takes the output inverter's master, and a new input inverter goes in front
# of it at its place (the legalizer moves it next to it). A buffer passes
# its rise and fall difference to every edge behind it, while the two
# inverters of a pair add theirs with opposite signs. The pair is sized for
# equal stage effort, output load over input capacitance, with the input
# inverter near the buffer's own input capacitance so that the stage ahead
# keeps its load: of the given sizes, the pair whose two efforts differ
# least, with half that weight on the change of input capacitance.
proc clock_tree_invert {driver_name sizes vt} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
        error "clock_tree_invert: no instance $driver_name"
    }
    set net_name [[[$driver findITerm Y] getNet] getName]
    foreach size $sizes {
        set master INVx${size}_ASAP7_75t_$vt
        if {[$db findMaster $master] eq "NULL"} {
            error "clock_tree_invert: no master $master"
        }
        set cap($size) [clock_select_input_cap $master]
    }
    set buffers [clock_tree_buffers $net_name]
    set pairs {}
    foreach buffer $buffers {
        set name [$buffer getName]
        set load [clock_select_load $name/Y]
        set own [clock_select_input_cap [[$buffer getMaster] getName]]
        set best ""
        foreach first $sizes {
            foreach second $sizes {
                set mismatch [expr {abs(log($cap($second) / $cap($first)) - log($load / $cap($second)))
                    + 0.5 * abs(log($cap($first) / $own))}]
                if {$best eq "" || $mismatch < $best} {
                    set best $mismatch
                    set choice [list $first $second]
                }
            }
        }
        lappend pairs [list $buffer {*}$choice]
    }
    foreach item $pairs {
        lassign $item buffer first second
        set name [$buffer getName]
        set input [$buffer findITerm A]
        set feed [$input getNet]
        set inverter [odb::dbInst_create $block [$db findMaster INVx${first}_ASAP7_75t_$vt] ${name}_inv]
        set net [odb::dbNet_create $block ${name}_inv_y]
        $net setSigType CLOCK
        $input disconnect
        [$inverter findITerm A] connect $feed
        [$inverter findITerm Y] connect $net
        $input connect $net
        $buffer swapMaster [$db findMaster INVx${second}_ASAP7_75t_$vt]
        $inverter setLocation {*}[$buffer getLocation]
        $inverter setPlacementStatus PLACED
    }
    puts "clock tree: [llength $pairs] buffers behind $net_name turned into inverter pairs"
    return $pairs
}
