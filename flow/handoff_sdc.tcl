source [file dirname [info script]]/handoff_timing.tcl

# the arrival is measured on the layout's parasitics, so these are read ahead of the constraints
read_parasitics
read_sdc $::env(HANDOFF_CONSTRAINTS)

# The project's text is kept, with the sign-off helper left out and each call of it replaced by
# the words that it returned in this session.
set file [open $::env(HANDOFF_CONSTRAINTS)]
set text [read $file]
close $file
set lines [list "# written by flow/handoff_sdc.tcl from $::env(HANDOFF_CONSTRAINTS) and $::env(HANDOFF_DB)"]
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s} $line]} {
        lappend lines "# port delays count from the clock's arrival at these register clock pins"
        continue
    }
    while {[regexp -indices {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
        set words [at_mean_arrival [string range $line {*}[lrange $clock 0 1]]]
        if {![dict exists $words -reference_pin]} {
            error "no reference pin for [dict get $words -clock], the clock has no propagated tree"
        }
        set pin [get_full_name [dict get $words -reference_pin]]
        set words "\[list -clock [dict get $words -clock] -reference_pin \[get_pins {$pin}\]\]"
        set line [string replace $line {*}$call $words]
    }
    lappend lines $line
}
set file [open $::env(HANDOFF_OUT).part w]
puts $file [join $lines \n]
close $file

# the SDC's loads came after the parasitics, and are timed right only once these are read again
set_propagated_clock [all_clocks]
read_parasitics
set file [open $::env(HANDOFF_SLACKS) w]
puts $file [join [slack_table] \n]
close $file
file rename -force $::env(HANDOFF_OUT).part $::env(HANDOFF_OUT)
