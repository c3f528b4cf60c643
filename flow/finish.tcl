source $::env(PROJECT)/flow/common.tcl
source $::env(PROJECT)/flow/scan_swap.tcl
set level $::env(LEVEL)
source $project/flow/$level/settings.tcl

# design
# The routed database, or the post-route ECO's (FINISH_INPUT = 5_2_eco).
set finish_input 5_route
if {[info exists ::env(FINISH_INPUT)] && $::env(FINISH_INPUT) ne ""} {
    set finish_input $::env(FINISH_INPUT)
}
open_built $finish_input

# dead cells
# A buffer or inverter with an unconnected input and no load is removed: the
# timing-driven placement of run P6 left one (place6965, on the partition's
# tied-low scan outputs that the chains replace), whose floating input fails
# sign-off's undriven check. Any other cell so found stops the stage.
set dead 0
foreach inst [[ord::get_db_block] getInsts] {
    set open_input 0
    set loaded 0
    set outputs {}
    foreach term [$inst getITerms] {
        if {[$term isSpecial] || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$term getNet]
        if {[$term isInputSignal] && $net eq "NULL"} {
            set open_input 1
        }
        if {[$term isOutputSignal] && $net ne "NULL"} {
            lappend outputs $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set loaded 1
            }
        }
    }
    if {!$open_input || $loaded} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
        error "dead cells: [$inst getName] ($master) has an unconnected input"
    }
    puts "dead cells: removing [$inst getName] ($master)"
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    incr dead
}
puts "dead cells: $dead removed"

# fill
# Decaps first, largest first as in the platform's list, then fillers in the
# gaps that remain.
set fill_cells {}
foreach vt $vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# lean database
# The final database keeps what is built: cells, wires and pins. The global
# routes' guides and congestion map, the router's pin access points and its
# markers (its reports keep them) are of no use past routing, and made up a
# fifth of the top's final database (run T8: 507 MB, 341 MB without them).
# Sign-off sizes its runs' memory by the database.
set block [ord::get_db_block]
foreach net [$block getNets] {
    $net clearGuides
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    $grid resetCongestionMap
}
foreach category [$block getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
}

# results
# Written before extraction: extract_parasitics drops the wires' patches,
# the short M2 and M3 pieces with which the detailed router meets minimum
# area and via enclosure. Run P8's final database, written after it, had no
# patch left, and sign-off's deck found 7,599 V1.M2.EN.2 (enclosure of V1
# by M2) and the router's checker 3,941 M3 corner spacings on a route that
# the router had left with no violation.
write_stage 6_final
write_def $::env(STAGE_DIR)/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(STAGE_DIR)/6_final.v
write_scan_chains $::env(STAGE_DIR)/scan_chains.txt

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/6_final.spef
foreach net [$block getNets] {
    $net destroyParasitics
}
# The session has both corners; the parasitics go to each by name, since one
# read_spef without a corner leaves the fast corner's hold off.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}

# timing
source $project/flow/report_timing.tcl
report_clocks_slack $::env(STAGE_DIR)/timing_final.rpt $report_clocks
report_hold_slack $::env(STAGE_DIR)/hold_final.rpt $report_clocks
