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

# Join the scan flops into the four chains of scan_in[3:0] and scan_out[3:0], in the
# given order, cut into runs of equal length. The chains invert at every
# stage, since the scan flops have only QN. The tie that holds a scan
# output low in the RTL is removed.
proc stitch_chains {registers} {
    set block [ord::get_db_block]
    set chains 4
    set length [expr {int(ceil([llength $registers] / double($chains)))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst [lrange $registers [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
            set term [$inst findITerm SI]
            if {[$term getNet] ne "NULL"} {
                $term disconnect
            }
            $term connect $source
            set source [[$inst findITerm QN] getNet]
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $source
        foreach term [$tied getITerms] {
            if {[$term isOutputSignal] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$term getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}
