source [file dirname [info script]]/handoff_timing.tcl

# the hand-off SDC alone, as the chip reads it
read_sdc $::env(HANDOFF_CHECKED)
set_analysis
read_parasitics

# sign-off's facts of the same mode and corner
set file [open $::env(HANDOFF_FACTS)]
set facts [split [string trimright [read $file] \n] \n]
close $file
if {[lindex $facts end] ne "end"} { error "$::env(HANDOFF_FACTS) is cut short" }

# Each port's worst path in sign-off is timed again here: for an output its check at the port,
# for an input the path from the port to each endpoint where sign-off found its worst path.
set tolerance $::env(HANDOFF_TOLERANCE)
set out [open $::env(HANDOFF_OUT) w]
set count 0
set largest {}
set over 0
foreach line $facts {
    set words [split $line \t]
    if {[lindex $words 0] ne "slack"} continue
    lassign $words - side role is_port signoff end start
    if {$is_port} {
        set item "$end $role"
        set to [get_ports -quiet $end]
        set from {}
    } elseif {![string match */* $start]} {
        set item "$start to $end $role"
        set to [get_pins -quiet $end]
        set from [get_ports -quiet $start]
        if {![llength $from]} { error "sign-off's start point $start is not in the netlist" }
    } else {
        continue
    }
    if {![llength $to]} { error "sign-off's end point $end is not in the netlist" }
    set paths [find_timing_paths {*}[expr {[llength $from] ? [list -from $from] : {}}] -to $to -path_delay $side]
    if {![llength $paths]} { error "no path for $item, which sign-off times" }
    set view [get_property [lindex $paths 0] slack]
    set difference [expr {$view - $signoff}]
    puts $out [format "%+.6f %.6f %.6f %s" $difference $view $signoff $item]
    incr count
    if {abs($difference) > $tolerance} { incr over }
    if {![llength $largest] || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $item] }
}
close $out
if {!$count} { error "$::env(HANDOFF_FACTS) holds no port paths" }

# each reference pin's clock arrival in sign-off, against the mean of the clock's registers there
set sinks {}
set nearest {}
foreach line $facts {
    set words [split $line \t]
    switch [lindex $words 0] {
        sink { dict set sinks [lindex $words 1] [lindex $words 2] [lindex $words 3] }
        nearest { regexp {^([^,]+),(.+)$} [lindex $words 1] -> clock pin; dict set nearest $clock $pin }
    }
}
set file [open $::env(HANDOFF_CHECKED)]
set text [read $file]
close $file
foreach {- clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists seen($clock)]} continue
    set seen($clock) 1
    set arrivals [dict get $sinks $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set theirs [dict get $nearest $clock]
    puts [format "reference %s %s, %+.1f ps from sign-off's mean (sign-off's pin %s, %+.1f ps)" $clock $pin \
        [expr {([dict get $arrivals $pin] - $mean) * 1000}] $theirs [expr {([dict get $arrivals $theirs] - $mean) * 1000}]]
}

lassign $largest difference item
puts [format "largest %+.6f ns at %s, %d paths" $difference $item $count]
if {$over} {
    puts [format "fail: %d of %d port paths differ from sign-off by more than %.3f ns" $over $count $tolerance]
    exit 1
}
puts [format "pass: %d port paths within %.3f ns of sign-off" $count $tolerance]
