# usage: tclsh drop_ports.tcl TOP SOURCE TARGET PORT..
set ports [lassign $argv top source target]

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+\\\\?$top\\s*\\(" $text header]} {
    error "$source: no module $top"
}
set open [lindex $header 1]
set close [string first ")" $text $open]
set body_end [string first "endmodule" $text $close]
set names [lmap name [split [string range $text $open+1 $close-1] ","] { string trim $name }]

foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} { error "$source: $top has no port $port" }
    set names [lreplace $names $index $index]
}
set body [string range $text $close+1 $body_end-1]
foreach port $ports {
    if {![regsub "\\moutput(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
        error "$source: no output declaration of $port"
    }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 $open]
puts -nonewline $channel "[join $names {, }])"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
