# index of the brace that closes the first group at or after start
proc liberty_group_end {text start} {
    set depth 0
    for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $i } }
        }
    }
    error "unbalanced group"
}

proc liberty_table {group name} {
    set start [string first "$name\(" $group]
    return [string range $group $start [liberty_group_end $group $start]]
}
