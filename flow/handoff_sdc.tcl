source [file dirname [info script]]/handoff_timing.tcl

# the arrival is measured on the layout's parasitics, so these are read ahead of the constraints
read_parasitics
read_sdc $::env(HANDOFF_CONSTRAINTS)

# the pins that the sign-off helper chose while the constraints were read, one for each clock
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.+)$} $key -> clock pin
    if {[dict exists $chosen $clock]} { error "$clock has two reference pins, [dict get $chosen $clock] and $pin" }
    dict set chosen $clock $pin
}

# The project's text is kept, with the sign-off helper left out and each call of it replaced by
# the reference pin that it chose at this corner.
set file [open $::env(HANDOFF_CONSTRAINTS)]
set text [read $file]
close $file
set lines [list "# written by flow/handoff_sdc.tcl from $::env(HANDOFF_CONSTRAINTS) and $::env(HANDOFF_NETLIST), $corner corner"]
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s} $line]} {
        lappend lines "# port delays count from the clock's arrival at these register clock pins at the $corner corner"
        continue
    }
    while {[regexp -indices {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
        set clock [string range $line {*}$clock]
        if {![dict exists $chosen $clock]} { error "no reference pin for $clock, the clock has no propagated tree" }
        set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $clock]}\]\]"
        set line [string replace $line {*}$call $words]
    }
    lappend lines $line
}
set file [open $::env(HANDOFF_OUT).part w]
puts $file [join $lines \n]
close $file

# the constraints' loads came after the parasitics, and are timed right only once these are read again
set_analysis
read_parasitics
set file [open $::env(HANDOFF_SLACKS) w]
puts $file [join [slack_table] \n]
close $file
dict for {clock pin} $chosen {
    puts "reference $clock $pin"
}
file rename -force $::env(HANDOFF_OUT).part $::env(HANDOFF_OUT)
