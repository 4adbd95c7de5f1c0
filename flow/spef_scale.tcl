lassign $argv corner input output

# The platform's extraction rules are nominal. The slow and fast corners take sign-off's
# max and min RC, which scale every capacitance and leave the resistance.
set factor [dict get {slow 1.12 fast 0.88} $corner]

set in [open $input]
set out [open $output w]
fconfigure $in -buffersize 1048576
fconfigure $out -buffersize 1048576
set caps 0
while {[gets $in line] >= 0} {
    if {($caps && [string is digit [string index $line 0]] && $line ne "") || [string match {\*D_NET *} $line]} {
        set at [string last " " $line]
        set value [string range $line $at+1 end]
        set line "[string range $line 0 $at][format %.6g [expr {$value * $factor}]]"
    } elseif {$line eq "*CAP"} {
        set caps 1
    } elseif {$line eq "*RES" || $line eq "*END"} {
        set caps 0
    }
    puts $out $line
}
close $in
close $out
