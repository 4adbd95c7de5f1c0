# Drivers of loaded nets that the parasitics leave out, in full and in part. A driver whose net
# has no load, such as an unused spare's output, has no wire to extract and is not counted.
proc unannotated_drivers {} {
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    set counts [dict create full 0 partial 0]
    set kind ""
    foreach line [split $listing \n] {
        if {[regexp {Found \d+ partially unannotated drivers} $line]} {
            set kind partial
            continue
        }
        if {[regexp {Found \d+ unannotated drivers} $line]} {
            set kind full
            continue
        }
        if {$kind eq "" || ![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {![llength $loads]} continue
        }
        dict incr counts $kind
    }
    if {![regexp {Found \d+ unannotated drivers} $listing] || ![regexp {Found \d+ partially unannotated drivers} $listing]} {
        error "the parasitic annotation report has no count of unannotated drivers"
    }
    list [dict get $counts full] [dict get $counts partial]
}
