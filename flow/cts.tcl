source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/scan_swap.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl
source $project/flow/modes.tcl

# design
# A level whose settings name further modes (repair_modes) is repaired for
# hold in each of them too, in scenes of their own (flow/modes.tcl).
if {[info exists repair_modes]} {
    read_kit_modes [concat func_fast $repair_modes] {SS FF} $macro_lefs $macro_libs
} else {
    read_kit {SS FF} $macro_lefs $macro_libs
}
read_db $::env(STAGE_DIR)/3_place.odb
read_constraints func_fast $constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# tree roots and clock gates
# A scan mux whose clock comes straight from a pin moves to that pin and is
# held off the tree built for the pin's other loads (the partitions at the
# top), so that its own tree starts at the pin. Each scan
# mux output drives its trunk through a strong buffer beside it: the NAND
# alone gave the trunk a 200 ps slew at SS. The clock gates are
# sized up from the wrapper's smallest one for the same reason.
set roots {}
set gates {}
set pin_fed {}
foreach inst [$block getInsts] {
    if {[string match *_scan.u_out.u_cell [$inst getName]]} {
        lappend roots $inst
    } elseif {[string match ICGx1_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach inst $roots {
    set output [$inst findITerm Y]
    set mux [string range [$inst getName] 0 end-[string length .u_out.u_cell]]
    set gate [$block findInst $mux.u_func_gate.u_cell]
    set port [lindex [[[$gate findITerm A] getNet] getBTerms] 0]
    if {$port ne ""} {
        set box [[lindex [$port getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set inset [ord::microns_to_dbu 2.0]
        set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
        set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
        foreach cell [$block getInsts] {
            if {[string match $mux.* [$cell getName]]} {
                $cell setLocation $x $y
            }
        }
        lappend pin_fed [list [$gate findITerm A] [$port getNet]]
        [$gate findITerm A] disconnect
    }
    set net [$output getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_driver] [$inst getName]_root]
    set feed [odb::dbNet_create $block [$net getName]_feed]
    $output disconnect
    $output connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}
foreach inst $gates {
    $inst swapMaster [[ord::get_db] findMaster [regsub ICGx1 [[$inst getMaster] getName] ICGx3]]
}
puts "cts: [llength $roots] root drivers, [llength $gates] clock gates sized up"

# clock gate copies
# A gate drives its registers through a subtree of its own, so its clock
# pin stands that subtree ahead of them: at the top (run T14, global route)
# the register slices' gates had their clock about 320 ps ahead of the
# registers' mean, and the AXI ready inputs into their enables missed by up
# to 103.2 ps. Where the settings set clone_gate_registers, each gate with
# more registers than that is split: its registers are halved by location
# (across the longer side of their box) until no group is larger, and every
# group but the first gets a copy of the gate at its centre, on the same
# clock, enable and test enable. Macro clock pins stay on the first group.
proc split_by_location {terms limit} {
    if {[llength $terms] <= $limit} {
        return [list $terms]
    }
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $terms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}
if {[info exists clone_gate_registers]} {
    set copies 0
    set split 0
    foreach inst $gates {
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} continue
        set sinks {}
        foreach term [$gclk getITerms] {
            if {[$term isOutputSignal]} continue
            if {[[[$term getInst] getMaster] isBlock]} continue
            lappend sinks $term
        }
        if {[llength $sinks] <= $clone_gate_registers} continue
        set groups [split_by_location $sinks $clone_gate_registers]
        incr split
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block [$gclk getName]_copy$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set sx 0
            set sy 0
            foreach term $group {
                lassign [[$term getInst] getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                $term disconnect
                $term connect $net
            }
            $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "cts: $split clock gates over $clone_gate_registers registers split, $copies copies"
}

# macro clock pins
# The tree builder would put the SRAMs and register files on a macro tree
# of their own, clocked well ahead of the registers that they talk to. Their
# clock pins are taken off while the tree is built and hung on the nearest
# leaf of the register tree afterwards.
proc gate_of {net} {
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "lro_port"} continue
    foreach term [$inst getITerms] {
        if {![regexp {^(clk|rclk|wclk)$} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        lappend macro_clocks [list $term [gate_of [$term getNet]]]
        $term disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# clock trees
# On M5 wires and LVT buffers, with the branches behind clock gates
# balanced against the free ones.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# A pin-fed scan mux takes its clock at the pin, ahead of the tree that the
# builder made for the pin's other loads.
foreach item $pin_fed {
    lassign $item term net
    $term connect $net
}

# macro clock pins on the register tree
# Each pin joins the leaf of the nearest register behind the same gate or
# scan mux as before, through a buffer of its own beside the pin, since a
# macro's clock pin loads a leaf like a dozen registers. Where the settings
# set macro_clock_tap to parent, the buffer takes the net one level up, that
# of the leaf buffer's input. At the top's tree stage (placement parasitics,
# M5 clock wires) the stage SRAMs stood 726 to 868 ps on the leaves (run
# T11) and 694 to 848 ps one level up (run T12), against 653 to 665 ps for
# the registers; the eastern four stay late either way, since no branch of
# the free registers' tree reaches them.
set sinks_of [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    dict lappend sinks_of [gate_of [$clock getNet]] $inst
}
foreach item $macro_clocks {
    lassign $item term root
    if {![dict exists $sinks_of $root]} {
        error "no register behind $root for [[$term getInst] getName]"
    }
    set box [$term getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set distance 0
    foreach inst [dict get $sinks_of $root] {
        lassign [$inst getLocation] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $inst
            set distance $d
        }
    }
    if {$best eq ""} {
        error "no register of tree $root for [[$term getInst] getName]"
    }
    set tap [[$best findITerm CLK] getNet]
    if {[info exists macro_clock_tap] && $macro_clock_tap eq "parent"} {
        set leaf_driver [[$tap getFirstOutput] getInst]
        if {[regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
            set tap [[$leaf_driver findITerm A] getNet]
        }
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers end]] \
        [[$term getInst] getName]_[[$term getMTerm] getName]_driver]
    set net [odb::dbNet_create $block [$driver getName]_y]
    [$driver findITerm A] connect $tap
    [$driver findITerm Y] connect $net
    $term connect $net
    $driver setLocation [expr {[$box xMin] - [ord::microns_to_dbu 1.0]}] $y
    $driver setPlacementStatus PLACED
}

# partition clock pins
# A partition's clock pin loads its tree like 45 fF. The tree builder left
# up to three of them with their wire on one buffer, so the slew reached
# 917 ps at a partition's core_clk pin (run T8's first tree) and the
# partition's views gave 830 ps of clock-to-output at that slew. Each pin
# gets a driver of its own beside it, outside the partition.
set pin_drivers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lro_port"} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [$term isOutputSignal]} continue
        if {![string match *_clk [[$term getMTerm] getName]]} continue
        set box [$term getBBox]
        set outline [$inst getBBox]
        set step [ord::microns_to_dbu 1.0]
        set x [$box xCenter]
        set y [$box yCenter]
        if {$y >= [$outline yMax] - $step} {
            set y [expr {[$outline yMax] + $step}]
        } elseif {$y <= [$outline yMin] + $step} {
            set y [expr {[$outline yMin] - 2 * $step}]
        } elseif {$x <= [$outline xMin] + $step} {
            set x [expr {[$outline xMin] - 2 * $step}]
        } else {
            set x [expr {[$outline xMax] + $step}]
        }
        set feed [$term getNet]
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers end]] \
            [$inst getName]_[[$term getMTerm] getName]_driver]
        set net [odb::dbNet_create $block [$driver getName]_y]
        $net setSigType CLOCK
        $term disconnect
        [$driver findITerm A] connect $feed
        [$driver findITerm Y] connect $net
        $term connect $net
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr pin_drivers
    }
}
puts "cts: $pin_drivers partition clock pins with a driver of their own"

# forwarded clock
# mac_clk leaves from the leaf that clocks the MAC input register, so that
# the forwarded clock and the registers that take the MAC's stream are
# balanced.
if {[$block findBTerm mac_clk] ne "NULL"} {
    set forward [$block findInst u_clk_sel.u_mac_fwd.u_inv0.u_cell]
    set nets [list [[$block findBTerm mac_tvalid] getNet]]
    set leaf ""
    for {set depth 0} {$depth < 6 && $leaf eq ""} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                    set leaf [[$inst findITerm CLK] getNet]
                    break
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
            if {$leaf ne ""} break
        }
        set nets $next
    }
    if {$forward eq "NULL" || $leaf eq ""} {
        error "forwarded clock or MAC input register not found"
    }
    [$forward findITerm A] disconnect
    [$forward findITerm A] connect $leaf
    puts "cts: mac_clk forwarded from [$leaf getName]"
}

# port clock path
# Where a level's settings ask for it, the path from each port clock pin to
# the registers is made of inverting stages of matched effort, so that the
# shortest pulse keeps the 444 ps of the specification (see
# flow/lro_port/clock_select.tcl).
if {[info exists clock_select_matching] && $clock_select_matching} {
    source $project/flow/lro_port/clock_select.tcl
    estimate_parasitics -placement
    clock_select_unbuffer
    clock_tree_invert u_clk_sel.u_port_scan.u_out.u_cell $clock_tree_inverters $clock_tree_vt
    clock_select_size {port_a_clk port_b_clk} $clock_select_masters
}

# A delay buffer of the given master in front of a tree buffer's input (or
# a clock gate's clock pin), beside it.
proc add_delay {block master root_inst name {pin A}} {
    set input [$root_inst findITerm $pin]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [$buffer getName]_y]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$root_inst getLocation]
    $buffer setPlacementStatus PLACED
}

# registers against clock gates
# The tree builder gives the registers that a clock drives directly a net
# of their own (CTS-0011, "<clock>_regs") and balances it apart from the
# branches behind the clock gates, which come one gate and a subtree later:
# on the top's core tree (run T7) the free registers were clocked about
# 100 ps before the gated ones at FF, and hold repair added 9,011 buffers.
# Where the settings name a clock in balance_gated, a chain of the smallest
# tree buffer goes in front of that net's root buffer until the mean late
# latency of its registers reaches that of the gated ones.
#
# The means alone left single branches apart: on run P10's final tree the
# 74 registers behind u_split's event gate were clocked at 438 ps and those
# behind the ingress slot gates at 466 to 469 ps, against a port_a mean of
# 509 ps, while the three register files' read clocks, each hung on a leaf
# through a driver of its own, came at 579 to 626 ps (own check: port_a
# skew 189.2 ps). So each gate whose registers lie more than 15 ps before
# the free registers then gets delay buffers ahead of its clock pin, at the
# chain's step per buffer, and each macro's clock driver moves to the net
# up its branch whose latency, with the driver's own delay, comes nearest
# to the free registers'.

# Where a clock pin's branch comes from: the clock gate above it (the first
# cell up the tree that is not a buffer or an inverter), or "" for a
# register on the free tree.
proc branch_gate {pin} {
    global branch_gate_of
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set seen {}
    while {1} {
        set name [$net getName]
        if {[info exists branch_gate_of($name)]} {
            set gate $branch_gate_of($name)
            break
        }
        lappend seen $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set gate ""
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
            break
        }
        if {![regexp {^(BUF|INV)} $master]} {
            set gate ""
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    foreach name $seen {
        set branch_gate_of($name) $gate
    }
    return $gate
}

# the output pin that drives the net of a pin, or ""
proc net_driver_pin {pin} {
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    return ""
}

# the input pin of a buffer or inverter
proc cell_input_pin {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
        error "[get_full_name $cell] has [llength $inputs] inputs"
    }
    return [lindex $inputs 0]
}

# One delay buffer of the chain's master gave 30.5 ps at SS on run P10's
# tree (the step used where no chain was needed to measure it).
set default_delay_step 30.0

proc balance_branches {block root_pins clock target step master} {
    # latencies of every leaf, in one update
    set sums [dict create]
    set counts [dict create]
    set macro_pins {}
    sta::worst_slack_cmd max
    foreach pin [tree_leaves $root_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] eq "lro_port"} continue
        set latency [transition_latency $pin rise max $clock 0]
        if {$latency eq ""} continue
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            lappend macro_pins [list $pin $latency]
            continue
        }
        set gate [branch_gate $pin]
        if {$gate eq ""} continue
        dict incr counts $gate
        dict set sums $gate [expr {([dict exists $sums $gate] ? [dict get $sums $gate] : 0) + $latency}]
    }
    # gates
    set delayed 0
    set buffers 0
    dict for {gate count} $counts {
        set mean [expr {[dict get $sums $gate] / $count}]
        if {$target - $mean <= 15} continue
        set more [expr {round(($target - $mean) / $step)}]
        if {$more < 1} continue
        set gate_inst [$block findInst $gate]
        for {set i 0} {$i < $more} {incr i} {
            add_delay $block $master $gate_inst ${gate}_delay$i CLK
        }
        puts [format "cts: %s gate %s, %d registers at %.1f ps: %d delay buffers" $clock $gate $count $mean $more]
        incr delayed
        incr buffers $more
    }
    puts "cts: $clock: $buffers delay buffers ahead of $delayed clock gates"
    # macro clock pins: the latency of each net up the branch, in the same
    # transition as the macro pin's rise, plus the driver's own delay
    foreach item $macro_pins {
        lassign $item pin latency
        set pin_name [get_full_name $pin]
        # the macro's own driver: one buffer, or an inverter pair
        set input $pin
        set first ""
        for {set stage 0} {$stage < 2} {incr stage} {
            set driver [net_driver_pin $input]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            if {![string match *_driver* [get_full_name $cell]]} break
            set first $cell
            set input [cell_input_pin $cell]
        }
        if {$first eq ""} {
            puts "cts: $clock: $pin_name has no driver of its own, left as it is"
            continue
        }
        set tap_driver [net_driver_pin $input]
        set tap_latency [transition_latency $tap_driver rise max $clock 0]
        set delay [expr {$latency - $tap_latency}]
        set best $tap_driver
        set best_error [expr {abs($latency - $target)}]
        set best_latency $latency
        set inverted 0
        set current $tap_driver
        for {set level 0} {$level < 10} {incr level} {
            set cell [get_cells -of_objects $current]
            if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} break
            if {[string match INV* [get_property $cell ref_name]]} {
                set inverted [expr {!$inverted}]
            }
            set current [net_driver_pin [cell_input_pin $cell]]
            if {$current eq ""} break
            if {$inverted} continue
            set candidate_latency [transition_latency $current rise max $clock 0]
            if {$candidate_latency eq ""} break
            set estimate [expr {$candidate_latency + $delay}]
            if {abs($estimate - $target) < $best_error} {
                set best $current
                set best_error [expr {abs($estimate - $target)}]
                set best_latency $estimate
            }
        }
        set best_net [sta::sta_to_db_net [get_nets -of_objects $best]]
        if {$best ne $tap_driver} {
            set term [[sta::sta_to_db_inst $first] findITerm A]
            $term disconnect
            $term connect $best_net
        }
        puts [format "cts: %s macro pin %s at %.1f ps, on %s: about %.1f ps" $clock $pin_name $latency \
            [$best_net getName] $best_latency]
    }
    estimate_parasitics -placement
}

if {[info exists balance_gated] && [llength $balance_gated]} {
    source $project/scripts/clock_figures.tcl
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set chain_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
    foreach {clock root regs_net} $balance_gated {
        set net [$block findNet $regs_net]
        if {$net eq "NULL"} {
            error "no register net $regs_net on the tree of $clock"
        }
        set regs_root [[$net getFirstOutput] getInst]
        set free [dict create]
        foreach pin [tree_leaves [get_pins [$regs_root getName]/Y]] {
            dict set free [get_full_name $pin] 1
        }
        set root_pins [get_pins $root/Y]
        proc mean_latencies {root_pins free clock} {
            set sums {0 0 0 0}
            sta::worst_slack_cmd max
            foreach pin [tree_leaves $root_pins] {
                if {[get_property [get_cells -of_objects $pin] ref_name] eq "lro_port"} continue
                set latency [transition_latency $pin rise max $clock 0]
                if {$latency eq ""} continue
                set index [expr {[dict exists $free [get_full_name $pin]] ? 0 : 2}]
                lset sums $index [expr {[lindex $sums $index] + $latency}]
                lset sums [expr {$index + 1}] [expr {[lindex $sums [expr {$index + 1}]] + 1}]
            }
            lassign $sums free_sum free_count gated_sum gated_count
            if {!$free_count || !$gated_count} {
                error "clock $clock has [expr {$free_count}] free and $gated_count gated registers"
            }
            return [list [expr {$free_sum / $free_count}] [expr {$gated_sum / $gated_count}] $free_count $gated_count]
        }
        lassign [mean_latencies $root_pins $free $clock] free_mean gated_mean free_count gated_count
        puts [format "cts: %s before balancing: %d free registers at %.1f ps, %d gated at %.1f ps" \
            $clock $free_count $free_mean $gated_count $gated_mean]
        # Each measurement times the whole tree again (about five minutes
        # a buffer on the partition's port tree in run P10), so the first
        # buffer gives the step and the chain follows from it; further
        # measurements only correct it by single buffers.
        set added 0
        set last_mean $free_mean
        set step 0
        while {$gated_mean - $free_mean > 10} {
            set more 1
            if {$step > 0} {
                set more [expr {max(1, round(($gated_mean - $free_mean) / $step))}]
            }
            for {set i 0} {$i < $more} {incr i} {
                add_delay $block $chain_master $regs_root [$regs_root getName]_delay$added
                incr added
            }
            estimate_parasitics -placement
            lassign [mean_latencies $root_pins $free $clock] free_mean gated_mean
            set step [expr {($free_mean - $last_mean) / $more}]
            set last_mean $free_mean
            # Stop at the buffer that comes nearest: one more would overshoot
            # by more than this one leaves.
            if {$step <= 0 || $added >= 40} {
                error "the delay chain of $clock does not converge ($added buffers, step $step ps)"
            }
            if {$gated_mean - $free_mean < $step / 2} break
        }
        puts [format "cts: %s after %d delay buffers: free registers at %.1f ps, gated at %.1f ps" \
            $clock $added $free_mean $gated_mean]
        if {$step <= 0} {
            set step $default_delay_step
        }
        balance_branches $block $root_pins $clock $free_mean $step $chain_master
    }
}

# top registers against the partitions' registers
# A partition's view gives the insertion delay of its own tree from its clock
# pin (min and max_clock_tree_path, 488 and 616 ps at SS on run P6's early
# views), so its registers are clocked that much after its pin, and a top
# register tree balanced to the pins alone clocks the partitions' outputs
# late (run T8's first tree: core at -597 ps, every worst path from a
# partition's up_ output). Where the settings name a clock in
# balance_partitions, a chain of the smallest tree buffer goes in front of
# the top's root buffer until the top's registers reach the mean of the
# partitions' pin arrival plus the mean of the view's two insertion delays.
if {[info exists balance_partitions] && [llength $balance_partitions]} {
    source $project/scripts/clock_figures.tcl
    set view [lindex $macro_libs [lsearch -glob $macro_libs *lro_port_*.lib]]
    set channel [open $view]
    set text [read $channel]
    close $channel
    set chain_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
    foreach {clock root pin_name} $balance_partitions {
        set start [string first "pin(\"$pin_name\")" $text]
        if {$start < 0} {
            error "no pin $pin_name in $view"
        }
        set insertion {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $kind" $text $start]
            if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
                error "no $kind rise value for $pin_name in $view"
            }
            lappend insertion $value
        }
        set internal [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
        proc partition_and_top {root pin_name clock internal} {
            set sum 0
            set count 0
            sta::worst_slack_cmd max
            foreach inst [get_cells -filter "ref_name == lro_port"] {
                set latency [transition_latency [get_pins [get_full_name $inst]/$pin_name] rise max $clock 0]
                if {$latency eq ""} {
                    error "$clock does not reach [get_full_name $inst]/$pin_name"
                }
                set sum [expr {$sum + $latency + $internal}]
                incr count
            }
            set top_sum 0
            set top_count 0
            foreach pin [tree_leaves [get_pins $root/Y]] {
                if {[get_property [get_cells -of_objects $pin] ref_name] eq "lro_port"} continue
                set latency [transition_latency $pin rise max $clock 0]
                if {$latency eq ""} continue
                set top_sum [expr {$top_sum + $latency}]
                incr top_count
            }
            if {!$count || !$top_count} {
                error "clock $clock: $count partitions and $top_count top registers"
            }
            return [list [expr {$sum / $count}] [expr {$top_sum / $top_count}]]
        }
        estimate_parasitics -placement
        lassign [partition_and_top $root $pin_name $clock $internal] partition_mean top_mean
        puts [format "cts: %s before balancing: partitions' registers at %.1f ps (%.1f inside), top's at %.1f ps" \
            $clock $partition_mean $internal $top_mean]
        set root_inst [$block findInst $root]
        # One buffer gives the step; the rest of the chain follows from it,
        # and one more measurement checks the result.
        set added 0
        if {$partition_mean - $top_mean > 10} {
            add_delay $block $chain_master $root_inst ${root}_delay$added
            incr added
            estimate_parasitics -placement
            set last_mean $top_mean
            lassign [partition_and_top $root $pin_name $clock $internal] partition_mean top_mean
            set step [expr {$top_mean - $last_mean}]
            if {$step <= 0} {
                error "a delay buffer on $clock moved its registers by $step ps"
            }
            set more [expr {round(($partition_mean - $top_mean) / $step)}]
            if {$more > 40} {
                error "$clock would need [expr {$more + 1}] delay buffers of $step ps"
            }
            for {set i 0} {$i < $more} {incr i} {
                add_delay $block $chain_master $root_inst ${root}_delay$added
                incr added
            }
            estimate_parasitics -placement
            lassign [partition_and_top $root $pin_name $clock $internal] partition_mean top_mean
        }
        puts [format "cts: %s after %d delay buffers: partitions' registers at %.1f ps, top's at %.1f ps" \
            $clock $added $partition_mean $top_mean]
    }
}

# legal placement
estimate_parasitics -placement
detailed_placement -max_displacement $max_displacement
global_connect
write_stage 4_1_tree

# timing repair
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func_fast $constraints
set_propagated_clock [all_clocks]
if {[info exists repair_modes]} {
    read_mode_constraints $repair_modes $constraints
}
estimate_parasitics -placement
# Cells that the floorplan fixed keep their size where the settings say so:
# the legalizer does not move them, and at the top, repair sized MAC port
# buffers in their strip up over their neighbours (DPL-0033, run T8).
if {[info exists keep_fixed_cells] && $keep_fixed_cells} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend fixed [$inst getName]
        }
    }
    set_dont_touch [get_cells $fixed]
    puts "cts: [llength $fixed] fixed cells kept as placed"
}
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0
if {[info exists repair_modes]} {
    repair_hold_all_modes $hold_margin $::env(STAGE_DIR)/modes_cts.rpt
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
write_stage 4_cts

# timing
source $project/flow/report_timing.tcl
report_clocks_slack $::env(STAGE_DIR)/timing_cts.rpt $report_clocks
report_hold_slack $::env(STAGE_DIR)/hold_cts.rpt $report_clocks
