# The kit's clock gates as sign-off times them. Each ICG cell gives its
# rising CLK to GCLK arc only in its default arc, beside a falling arc
# conditioned on ENA + !ENA * SE. Once case analysis makes that condition
# true (scan_en at 1 in scan_shift), OpenSTA takes the conditioned arc in
# place of the default one, so no rising edge passes and the registers
# behind the gate lose their clock. Sign-off times them through the gate.
# read_kit_open_gates reads the kit as read_kit does, with each sequential
# library taken from a run-time copy in the folder given, the condition of
# that falling arc removed. A gate held closed still stops the clock.
proc read_kit_open_gates {folder corners macro_lefs macro_libs} {
    file mkdir $folder
    set ::kit_gates_folder [file normalize $folder]
    rename ::read_liberty ::kit_gates_read_liberty
    proc ::read_liberty {args} {
        set file [lindex $args end]
        if {[regexp {/asap7sc7p5t_SEQ_[A-Z]+_[A-Z]+_nldm_[0-9]+\.lib$} $file]} {
            lset args end [kit_gates_copy $file]
        }
        ::kit_gates_read_liberty {*}$args
    }
    set failed [catch {read_kit $corners $macro_lefs $macro_libs} result]
    rename ::read_liberty {}
    rename ::kit_gates_read_liberty ::read_liberty
    if {$failed} {
        error $result
    }
}

# Sessions side by side write the same copy, so each writes a file of its
# own and renames it into place.
proc kit_gates_copy {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set gates [regexp -all {\n\s*cell \(ICG[^)]*\)} $text]
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$gates || $mended != $gates} {
        error "kit gates: $mended conditioned falling arcs mended for $gates clock gates in $file"
    }
    set copy $::kit_gates_folder/[file tail $file]
    set part $copy.[pid]
    set channel [open $part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $part $copy
    puts "kit gates: [file tail $file], $mended clock gates read with their falling arc unconditioned"
    return $copy
}
