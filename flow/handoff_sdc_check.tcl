source [file dirname [info script]]/handoff_timing.tcl

# the file must stand without the sign-off helper
set helper {at_mean_arrival mean_clock_arrival clock_arrival}
foreach name $helper {
    if {[info commands ::$name] ne "" || [namespace exists ::$name]} { error "$name is defined before the SDC is read" }
}
set file [open $::env(HANDOFF_CHECKED)]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*source\s} $line] || [regexp [join $helper |] $line]} {
        error "$::env(HANDOFF_CHECKED):$number sources a file or calls the helper: [string trim $line]"
    }
}
read_sdc $::env(HANDOFF_CHECKED)
foreach name $helper {
    if {[info commands ::$name] ne "" || [namespace exists ::$name]} { error "$::env(HANDOFF_CHECKED) defines $name" }
}

# slack as with the project's SDC, with the parasitics read after the constraints
set_analysis
read_parasitics
set file [open $::env(HANDOFF_SLACKS)]
set expected [split [string trimright [read $file] \n] \n]
close $file
set found [slack_table]
set differ {}
foreach want $expected got $found {
    if {$want ne $got} { lappend differ "  project's SDC: $want\n  written SDC:   $got" }
}
if {[llength $differ]} {
    puts "fail: [llength $differ] of [llength $expected] slacks differ from the project's SDC, the first ones:"
    puts [join [lrange $differ 0 9] \n]
    exit 1
}
puts "pass: [llength $found] slacks equal to the project's SDC ([expr {[llength $found] - 1}] ports)"
puts [lindex $found 0]
