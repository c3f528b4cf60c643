# WNS, TNS and failing endpoints of each clock, and its worst paths in
# JSON for the summary of units and levels.
proc report_clocks_slack {file clocks} {
    set channel [open $file w]
    puts $channel [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
    foreach clock $clocks {
        if {![llength [get_clocks -quiet $clock]]} continue
        set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
        set wns none
        if {[llength $worst] && [[lindex $worst 0] slack] < 1e10} {
            set wns [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]]
        }
        set tns 0.0
        set failing 0
        foreach end [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
            set slack [sta::time_sta_ui [$end slack]]
            set tns [expr {$tns + $slack}]
            incr failing
        }
        puts $channel [format "%-10s %10s %12.1f %8d" $clock $wns $tns $failing]
        puts [format "timing: %s WNS %s ps TNS %.1f ps, %d failing endpoints" $clock $wns $tns $failing]
        report_checks -path_group $clock -group_path_count 20 -endpoint_path_count 1 -format json \
            > [file rootname $file]_$clock.json
        report_checks -path_group $clock -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} \
            -digits 1 > [file rootname $file]_$clock.rpt
    }
    close $channel
}

# worst hold slack of each clock over the loaded corners
proc report_hold_slack {file clocks} {
    set channel [open $file w]
    puts $channel [format "%-10s %10s %8s" clock whs_ps failing]
    foreach clock $clocks {
        if {![llength [get_clocks -quiet $clock]]} continue
        set worst [find_timing_paths -path_group $clock -path_delay min -group_path_count 1 -sort_by_slack]
        set whs none
        if {[llength $worst] && [[lindex $worst 0] slack] < 1e10} {
            set whs [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]]
        }
        set failing [llength [find_timing_paths -path_group $clock -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]]
        puts $channel [format "%-10s %10s %8d" $clock $whs $failing]
        puts [format "timing: %s hold WHS %s ps, %d failing endpoints" $clock $whs $failing]
    }
    close $channel
}
