# Registers whose clock pin scan_clk reaches through the scan muxes. The
# walk passes combinational cells and clock gates and stops at registers
# and macros, so the
# select registers ahead of the port mux, which hold in shift, are not
# reached.
proc scan_registers {} {
    set block [ord::get_db_block]
    set start [[$block findBTerm scan_clk] getNet]
    set nets [list $start]
    set seen [dict create [$start getName] 1]
    set registers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
                if {[[$term getMTerm] getName] eq "CLK"} {
                    lappend registers $inst
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set next [$out getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend nets $next
            }
        }
    }
    return [lsort -unique $registers]
}

# Replace each reached flip-flop by its scan twin under the same name and
# join its enable to scan_en. swapMaster refuses masters with more pins,
# so the instance is made again. Scan inputs stay open until the chains are
# stitched.
proc swap_scan_registers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set faults {}
    foreach inst [scan_registers] {
        set name [[$inst getMaster] getName]
        if {[regexp {^SDF} $name]} continue
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
            lappend faults "[$inst getName] ($name)"
            continue
        }
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set instance_name [$inst getName]
        set connections {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
                lappend connections [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $instance_name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    if {[llength $faults]} {
        error "no scan twin for [llength $faults] registers: [join [lrange $faults 0 9] {, }]"
    }
    return $swapped
}

# The scan mux output that a register's clock comes from, found by walking
# back through the tree's buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set term [$net getFirstOutput]
        if {$term eq "NULL"} {
            error "clock of [$inst getName] has no driver on [$net getName]"
        }
        set driver [$term getInst]
        if {[string match *_scan.u_out.u_cell [$driver getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock of [$inst getName] stops at [$driver getName]"
        }
        set net [$input getNet]
    }
    error "clock of [$inst getName] has no root within 100 stages"
}

# The tie, and any buffer after it, that held a scan output low in the
# RTL, once the output has left its net.
proc remove_dead_cone {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [lmap inst $drivers {expr {[regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] ? [continue] : 1}}]]} continue
        foreach inst $drivers {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![$term isSpecial]} {
                    lappend nets [$term getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# The gate or scan mux that drives a register's clock, through any tree
# buffers.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Registers in a snake through bands of four rows, west to east in even
# bands and back in odd ones. Before placement, in name order, which keeps
# a unit's registers together.
proc snake_order {registers} {
    if {![[lindex $registers 0] isPlaced]} {
        return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
    }
    set band [ord::microns_to_dbu 1.08]
    set keyed {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Join the scan flops into the four chains of scan_in[3:0] and
# scan_out[3:0], at the floorplan in netlist order and again by location
# once the cells are placed. The registers of each tree follow one another,
# those behind one clock gate together in a snake, trees in the given order
# of their roots, and the sequence is
# cut into four runs of equal length. The chains invert at every stage,
# since the scan flops have only QN. Where a run passes from one tree to the next, a lockup latch on
# the launching register's clock holds the data for the half period that
# the two trees may differ by in shift. A run that would end on the first
# stage of a synchronizer ends one register earlier.
# The first stage of a two-stage synchronizer, of data or of a reset
# (u_timeout_sync.first, u_ring_reset_ring.first and the like).
proc first_stage {inst} {
    return [regexp {\.first(\$|$)} [$inst getName]]
}

proc stitch_by_location {root_order} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set groups [dict create]
    set root_of [dict create]
    foreach inst [scan_registers] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set root [clock_root $inst]
        dict lappend groups $root $inst
        dict set root_of $inst $root
    }
    set sequence {}
    foreach root [dict keys $groups] {
        if {![llength [lmap pattern $root_order {expr {[string match $pattern $root] ? 1 : [continue]}}]]} {
            error "scan registers on an unexpected tree root $root"
        }
    }
    foreach pattern $root_order {
        foreach root [dict keys $groups] {
            if {[string match $pattern $root]} {
                set gated [dict create]
                foreach inst [dict get $groups $root] {
                    dict lappend gated [clock_gate $inst] $inst
                }
                set tree {}
                foreach gate [lsort [dict keys $gated]] {
                    lappend tree {*}[snake_order [dict get $gated $gate]]
                }
                # A tree's run ends where the chain passes to the next tree
                # through a lockup latch, which a synchronizer's first stage
                # must not feed (run P8: u_ring_reset_ring.first fed
                # scan_lockup_0, and sign-off's reset crossing failed): such
                # a last register changes place with the one before it.
                set last [expr {[llength $tree] - 1}]
                if {$last > 0 && [first_stage [lindex $tree $last]]} {
                    set tree [lreplace $tree [expr {$last - 1}] $last [lindex $tree $last] [lindex $tree [expr {$last - 1}]]]
                }
                lappend sequence {*}$tree
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match scan_lockup_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    set chains 4
    set length [expr {int(ceil([llength $sequence] / double($chains)))}]
    set bounds {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {min($start + $length, [llength $sequence]) - 1}]
        if {$chain < $chains - 1} {
            while {[first_stage [lindex $sequence $end]]} {
                incr end -1
            }
        }
        lappend bounds [list $start $end]
        set start [expr {$end + 1}]
    }
    # Chain ends that do not follow the placement. A chain's last register
    # drives its scan_out port, and sign-off's crossing entry for those
    # ports names it. The cuts fall at fixed places of the sequence, so each
    # in a fixed group of registers (a tree and a clock gate), but which of
    # the group's registers lies at the cut followed the snake through the
    # group: u_ctx_pipe.e3_ctx[36] and u_split.s1_offset[4] in run P11,
    # u_ctx_pipe.e4_wr_start[22] and u_split.s1_flow[0] in run P12 on the
    # same netlist. The register at each cut now changes place with the
    # first, by name, of its group's registers that no other chain ends on
    # and that is no synchronizer's first stage. On the global placements
    # of P11 and P12 alike the chains then end on u_ctx_pipe.e0_end[0],
    # u_split.s1_bad[0], u_up_pack.entries[2].value[0] and
    # u_up_pack.queue_has_seg (a probe of this procedure on both).
    set group_of [dict create]
    set position [dict create]
    set index 0
    foreach inst $sequence {
        dict set group_of $inst [dict get $root_of $inst]/[clock_gate $inst]
        dict set position $inst $index
        incr index
    }
    set ends {}
    foreach bound $bounds {
        set end [lindex $bound 1]
        set at_cut [lindex $sequence $end]
        set group [dict get $group_of $at_cut]
        set candidates {}
        foreach inst $sequence {
            if {[dict get $group_of $inst] ne $group || [first_stage $inst] || $inst in $ends} continue
            lappend candidates [list [$inst getName] $inst]
        }
        set chosen [lindex [lsort -dictionary -index 0 $candidates] 0 1]
        set from [dict get $position $chosen]
        lset sequence $end $chosen
        lset sequence $from $at_cut
        dict set position $chosen $end
        dict set position $at_cut $from
        lappend ends $chosen
    }
    set runs {}
    foreach bound $bounds {
        lappend runs [lrange $sequence {*}$bound]
    }
    foreach inst $sequence {
        set term [$inst findITerm SI]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
    }
    set lockups 0
    set chain 0
    foreach run $runs {
        if {[first_stage [lindex $run end]]} {
            error "chain $chain ends on the synchronizer stage [[lindex $run end] getName]"
        }
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous ""
        foreach inst $run {
            if {$previous ne "" && [dict get $root_of $previous] ne [dict get $root_of $inst]} {
                regexp {_ASAP7_75t_(\w+)$} [[$previous getMaster] getName] -> vt
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$lockups]
                set output [odb::dbNet_create $block scan_lockup_${lockups}_q]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $source
                [$latch findITerm Q] connect $output
                if {[$previous isPlaced]} {
                    $latch setLocation {*}[$previous getLocation]
                    $latch setPlacementStatus PLACED
                }
                set source $output
                incr lockups
            }
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            set previous $inst
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set old [$output getNet]
        $output disconnect
        if {$old ne "NULL"} {
            remove_dead_cone $old
        }
        # A net that keeps a port's name after the port has left it is
        # written as that port, which then has two drivers in the netlist
        # (run P10: timing-driven placement named the logic net behind
        # scan_out[0] after the port, and sign-off's equivalence failed).
        set kept [$block findNet "scan_out\[$chain\]"]
        if {$kept ne "NULL" && ![llength [$kept getBTerms]]} {
            $kept rename "scan_out_${chain}_logic"
        }
        # A buffer of its own between the chain's last register and the
        # port: that register's output also feeds its logic, and a port
        # must meet a buffer, not logic (run P11: sign-off's port_buffers
        # check failed on scan_out[1], the one port that repair had left
        # on its chain end's net). It is not marked do-not-touch, since
        # global_connect then leaves its supply pins unconnected (ODB-0383
        # in a trial of this floorplan).
        set name scan_out_buffer_$chain
        if {[$block findInst $name] ne "NULL"} {
            error "stitch: $name is already in the design"
        }
        regexp {_ASAP7_75t_(\w+)$} [[$previous getMaster] getName] -> vt
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] $name]
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $port_net
        $output connect $port_net
        if {[$previous isPlaced]} {
            $buffer setLocation {*}[$previous getLocation]
            $buffer setPlacementStatus PLACED
        }
        incr chain
    }
    return [list [llength $sequence] $lockups [lmap run $runs {llength $run}]]
}

# The chains as the netlist has them, traced from each scan_in through
# scan flops, lockup latches and any buffers that repair put between them,
# one line a chain.
proc next_scan_stage {net chain} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getBTerms] {
            if {[$term getName] eq "scan_out\[$chain\]"} {
                return [list port [$term getName]]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set pin [[$term getMTerm] getName]
            set master [[$term getInst] getMaster]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                return [list [$term getInst] QN]
            }
            if {[string match DLL* [$master getName]] && $pin eq "D" && [string match scan_lockup* [[$term getInst] getName]]} {
                return [list [$term getInst] Q]
            }
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                set output [[$term getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return {}
}

proc write_scan_chains {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set cells {}
        set out ""
        while {1} {
            set next [next_scan_stage $net $chain]
            if {![llength $next]} {
                close $channel
                error "chain $chain from scan_in\[$chain\] reaches no scan_out after [llength $cells] cells"
            }
            lassign $next inst pin
            if {$inst eq "port"} {
                set out $pin
                break
            }
            if {[llength $cells] > 100000} {
                close $channel
                error "chain $chain does not end"
            }
            lappend cells [$inst getName]
            set net [[$inst findITerm $pin] getNet]
        }
        puts $channel "chain $chain in scan_in\[$chain\] out $out length [llength $cells] : [join $cells { }]"
    }
    close $channel
}
