set summary {}

# A limit is the specification's unless a variable tightens it for a test.
# A looser one is refused.
proc limit {variable specification {bound at_most}} {
    if {![info exists ::env($variable)]} {
        return $specification
    }
    set value $::env($variable)
    if {($bound eq "at_most" && $value > $specification) || ($bound eq "at_least" && $value < $specification)} {
        error "$variable $value is looser than the specification's $specification"
    }
    return $value
}

# summary lines
proc verdict {name figure limit {bound at_most}} {
    global summary
    if {$bound eq "at_most"} {
        set pass [expr {$figure <= $limit}]
    } else {
        set pass [expr {$figure >= $limit}]
    }
    lappend summary [format "%s %s %.1f %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
}

proc note {name figure} {
    global summary
    lappend summary "INFO $name $figure"
}

# Writes the summary and returns the number of failed lines. An empty
# summary is a failure, since nothing was measured.
proc write_summary {file} {
    global summary
    set failures [llength [lsearch -all $summary FAIL*]]
    if {![llength $summary]} {
        lappend summary "FAIL summary empty"
        incr failures
    }
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel [join $summary "\n"]
    close $channel
    puts [join $summary "\n"]
    return $failures
}

proc require_file {path} {
    if {$path eq "" || ![file readable $path]} {
        error "missing input: '$path'"
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Latency in ps of the rise or fall transition at the pin, counted from
# the source edge of the clock that causes it, on the late (max) or early
# (min) path. Empty if the clock does not reach the pin. A caller that asks
# for many pins brings the arrivals up to date once and passes update 0: in
# a session of several scenes each update scans every vertex again (ten
# thousand port_a registers took over a quarter of an hour, run P10's tree).
proc transition_latency {pin transition side clock {update 1}} {
    if {$update} {
        sta::worst_slack_cmd max
    }
    set vertex [lindex [$pin vertices] 0]
    set edges [dict create ^ [[sta::find_clock $clock] time rise] v [[sta::find_clock $clock] time fall]]
    set found ""
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
        if {$name ne $clock} continue
        set time [ps [expr {[$path arrival] - [dict get $edges $mark]}]]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# register clock pins, macros included, by full name
proc register_clock_pins {} {
    global register_pins
    if {![info exists register_pins]} {
        set register_pins [dict create]
        foreach pin [all_registers -clock_pins] {
            dict set register_pins [get_full_name $pin] 1
        }
    }
    return $register_pins
}

# Register clock pins behind the root. Clock gates pass the clock on, so
# the registers that they gate count and the gates do not.
proc tree_leaves {root} {
    set registers [register_clock_pins]
    set leaves {}
    foreach pin [sta::get_fanout -from $root -endpoints_only -flat -trace_arcs timing] {
        if {[dict exists $registers [get_full_name $pin]]} {
            lappend leaves $pin
        }
    }
    if {![llength $leaves]} {
        error "no register clock pin behind [get_full_name $root]"
    }
    return $leaves
}

# Insertion delay and skew of one tree: the late latency of the rising
# transition at each leaf, its largest value and its spread.
proc tree_figures {name clock leaves insertion_limit skew_limit} {
    set latest ""
    set earliest ""
    set falling 0
    foreach pin $leaves {
        set latency [transition_latency $pin rise max $clock]
        # In scan shift the timer passes only the falling transition through
        # clock gates whose SE is held at 1, so those registers count by it.
        if {$latency eq ""} {
            set latency [transition_latency $pin fall max $clock]
            incr falling
        }
        if {$latency eq ""} {
            error "$clock does not reach [get_full_name $pin]"
        }
        if {$latest eq "" || $latency > $latest} {
            set latest $latency
            set latest_pin [get_full_name $pin]
        }
        if {$earliest eq "" || $latency < $earliest} {
            set earliest $latency
            set earliest_pin [get_full_name $pin]
        }
    }
    puts [format "%s: %d leaves, latest %.1f ps at %s, earliest %.1f ps at %s" $name [llength $leaves] \
        $latest $latest_pin $earliest $earliest_pin]
    verdict $name.insertion $latest $insertion_limit
    if {$falling} {
        note $name.leaves_by_falling_edge $falling
    }
    note $name.earliest [format %.1f $earliest]
    if {$skew_limit eq ""} {
        note $name.skew [format %.1f [expr {$latest - $earliest}]]
    } else {
        verdict $name.skew [expr {$latest - $earliest}] $skew_limit
    }
}

# Shortest pulse in ps at the pin for the clock's own waveform: the high
# pulse gains the fall's latency and loses the rise's.
proc shortest_pulse {pin clock} {
    set rise [transition_latency $pin rise max $clock]
    set fall [transition_latency $pin fall max $clock]
    if {$rise eq "" || $fall eq ""} {
        error "$clock does not reach [get_full_name $pin] on both edges"
    }
    set clock_object [sta::find_clock $clock]
    set period [ps [$clock_object period]]
    set high [expr {[ps [expr {[$clock_object time fall] - [$clock_object time rise]}]] + $fall - $rise}]
    return [list [expr {min($high, $period - $high)}] $high [expr {$period - $high}]]
}

# Slew limit of a pin: the smallest max_transition that its cell's
# Liberty file states, in ps. The partition's view states none, and its
# clock pins drive the partition's own inverters, so they take the limit
# of the kit's inverter.
proc liberty_slew_limit {pin} {
    global liberty_limits
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_name $cell] eq "lro_port"} {
        set cell [lindex [get_lib_cells */INVx2_ASAP7_75t_R] 0]
    }
    set file [get_property $cell filename]
    if {![info exists liberty_limits($file)]} {
        set channel [open $file rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $file]} {
            set text [zlib gunzip $text]
        }
        if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
            error "no time_unit in $file"
        }
        set values [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text]
        if {![llength $values]} {
            error "no max_transition in $file"
        }
        set smallest ""
        foreach {match value} $values {
            if {$smallest eq "" || $value < $smallest} {
                set smallest $value
            }
        }
        set liberty_limits($file) [expr {$unit eq "ns" ? 1000.0 * $smallest : $smallest}]
    }
    return $liberty_limits($file)
}

# A clock-path slew limit set in the constraints, or empty.
proc constraint_slew_limit {files} {
    set limit ""
    foreach file $files {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {![string match *set_max_transition*-clock_path* $line]} continue
            if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
                error "unparsed clock-path slew limit in $file: $line"
            }
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
        close $channel
    }
    return $limit
}

# Worst slew over every pin of the clock network from a clock source, up to
# and including the register clock pins.
proc clock_path_slew {name source constraint_limit} {
    set worst ""
    set worst_margin ""
    foreach pin [sta::get_fanout -from $source -flat -trace_arcs timing] {
        if {[get_cells -quiet -of_objects $pin] eq ""} continue
        set slew [get_property $pin slew_max]
        set limit [expr {$constraint_limit ne "" ? $constraint_limit : [liberty_slew_limit $pin]}]
        set margin [expr {$limit - $slew}]
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst [list $slew $limit [get_full_name $pin]]
        }
    }
    if {$worst eq ""} {
        error "no clock pin behind [get_full_name $source]"
    }
    lassign $worst slew limit pin
    puts [format "%s: worst clock-path slew %.1f ps against %.0f ps at %s" $name $slew $limit $pin]
    verdict $name.slew $slew $limit
}
