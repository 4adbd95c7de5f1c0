set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner $::env(POWER_CORNER)
set limit $::env(POWER_LIMIT)
set_thread_count $::env(FLOW_THREADS)

# one corner a session, with the same activity at each
set conditions {slow slow_1p08V_125C typ typ_1p20V_25C}
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $conditions $corner].lib
foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $conditions $corner].lib
}

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(POWER_SPEF)

set failed 0
proc judge {condition pass fail} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $pass"
    } else {
        puts "fail: $fail"
        incr ::failed
    }
}

source [file dirname [info script]]/annotation.tcl
lassign [unannotated_drivers] unannotated partial
judge {$unannotated == 0 && $partial == 0} "every driver has parasitics at the $corner corner" \
    "$unannotated drivers without and $partial with partial parasitics at the $corner corner"

# unit of every standard cell
# A cell named inside a unit belongs to it. Any other cell, such as unnamed logic, a repair buffer
# or a clock tree cell, belongs to the unit whose cells it drives, or is shared.
proc unit_of {instance} {
    global unit
    if {[info exists unit($instance)]} { return $unit($instance) }
    set name [get_full_name $instance]
    regsub {^u_csum\.} $name {} name
    if {[regexp {^([^.]+)\.} $name -> level]} {
        regsub {\[\d+\]$} $level {} level
        return [set unit($instance) $level]
    }

    set unit($instance) shared
    set found {}
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        if {[llength [get_ports -quiet -of_objects $net]]} { lappend found ports }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend found [unit_of [get_property $load instance]]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} { set unit($instance) [lindex $found 0] }
    return $unit($instance)
}

set cells [get_cells -filter "ref_name !~ RM_IHPSG13_* && ref_name !~ sg13g2_fill_*" *]
foreach instance $cells {
    foreach name {idle load} {
        set unit_power($name,[unit_of $instance]) 0.0
        set unit_leakage($name,[unit_of $instance]) 0.0
    }
}
set corner_object [sta::find_corner $corner]

# standard cells are the total less the macros and pads, in mW
proc cell_power {name activity scope} {
    global corner
    read_vcd -scope $scope $activity
    with_output_to_variable annotation { report_activity_annotation }
    regexp {vcd\s+(\d+)} $annotation -> annotated
    regexp {unannotated\s+(\d+)} $annotation -> missing
    judge {$missing == 0} "$annotated pins annotated from the $name simulation" \
        "$missing pins without activity from the $name simulation, scope $scope"

    with_output_to_variable table { report_power -corner $corner -digits 5 }
    puts $table
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        regexp "\n$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $table -> leakage watts
        set power($group) [expr {1000.0 * $watts}]
        set leak($group) [expr {1000.0 * $leakage}]
    }
    set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
    set leakage [expr {$leak(Total) - $leak(Macro) - $leak(Pad)}]
    puts [format "power %s %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f), macros %.3f mW" \
        $name $corner $cells $power(Sequential) $power(Combinational) $power(Clock) $leakage $power(Macro)]

    foreach instance $::cells {
        lassign [sta::instance_power $instance $::corner_object] internal switching leaking total
        set key $name,$::unit($instance)
        set ::unit_power($key) [expr {$::unit_power($key) + 1000.0 * $total}]
        set ::unit_leakage($key) [expr {$::unit_leakage($key) + 1000.0 * $leaking}]
    }
    return [list $cells $leakage]
}

# idle, with every clock gate closed and no memory clocked or enabled
lassign [cell_power idle $::env(POWER_IDLE) $::env(POWER_IDLE_SCOPE)] idle idle_leakage

set open {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "name == GCLK"] {
    if {[lindex [get_property $pin activity] 0] > 0} { lappend open [get_full_name [get_property $pin instance]] }
}
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set enabled {}
foreach pin [get_pins -of_objects $memories -filter "name == A_CLK || name == A_MEN"] {
    lassign [get_property $pin activity] density duty
    if {$density > 0 || $duty > 0} { lappend enabled [get_full_name $pin] }
}
judge {![llength $open]} "every clock gate closed in idle" "[llength $open] clock gates open in idle: [join [lrange $open 0 4] {, }]"
judge {![llength $enabled]} "no memory clocked or enabled in idle" "memory pins active in idle: [join [lrange $enabled 0 4] {, }]"

# full load, a window of the workload
lassign [cell_power load $::env(POWER_LOAD) $::env(POWER_LOAD_SCOPE)] load load_leakage

# units by idle power
set units {}
foreach key [array names unit_power idle,*] {
    lappend units [string range $key 5 end] $unit_power($key)
}
puts [format "unit %-5s %-12s %10s %10s %10s %10s" $corner name "idle mW" "leakage mW" "load mW" "idle/load"]
foreach {name power} [lsort -real -decreasing -stride 2 -index 1 $units] {
    set full $unit_power(load,$name)
    puts [format "unit %-5s %-12s %10.3f %10.3f %10.3f %9.1f%%" $corner $name $power \
        $unit_leakage(idle,$name) $full [expr {$full > 0 ? 100.0 * $power / $full : 0.0}]]
}

puts [format "power leakage %s: %.3f mW in idle (%.1f%%), %.3f mW at full load (%.1f%%)" $corner \
    $idle_leakage [expr {100.0 * $idle_leakage / $idle}] $load_leakage [expr {100.0 * $load_leakage / $load}]]
set ratio [expr {100.0 * $idle / $load}]
judge {$ratio <= $limit} [format "idle standard-cell power %.2f%% of full load at the %s corner, limit %g%%" $ratio $corner $limit] \
    [format "idle standard-cell power %.2f%% of full load at the %s corner, over %g%%" $ratio $corner $limit]

if {$failed} { exit 1 }
