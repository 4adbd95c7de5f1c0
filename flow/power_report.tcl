set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set limit 15.0
set_thread_count $::env(FLOW_THREADS)

# typical corner, as for the sign-off power figure
define_corners typ
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty -corner typ $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef -corner typ $::env(POWER_SPEF)

set failed 0
proc judge {condition pass fail} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $pass"
    } else {
        puts "fail: $fail"
        incr ::failed
    }
}

with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
judge {$unannotated == 0 && $partial == 0} "every driver has parasitics" \
    "$unannotated drivers without and $partial with partial parasitics"

# standard cells are the total less the macros and pads, in mW
proc cell_power {name activity scope} {
    read_vcd -scope $scope $activity
    with_output_to_variable annotation { report_activity_annotation }
    regexp {vcd\s+(\d+)} $annotation -> annotated
    regexp {unannotated\s+(\d+)} $annotation -> missing
    judge {$missing == 0} "$annotated pins annotated from the $name simulation" \
        "$missing pins without activity from the $name simulation, scope $scope"

    with_output_to_variable table { report_power -corner typ -digits 5 }
    puts $table
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $table -> watts
        set power($group) [expr {1000.0 * $watts}]
    }
    set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
    puts [format "power %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
        $name $cells $power(Sequential) $power(Combinational) $power(Clock) $power(Macro)]
    return $cells
}

# idle, with every clock gate closed and no memory clocked or enabled
set idle [cell_power idle $::env(POWER_IDLE) $::env(POWER_IDLE_SCOPE)]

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
set load [cell_power load $::env(POWER_LOAD) $::env(POWER_LOAD_SCOPE)]

set ratio [expr {100.0 * $idle / $load}]
judge {$ratio <= $limit} [format "idle standard-cell power %.1f%% of full load, limit %.0f%%" $ratio $limit] \
    [format "idle standard-cell power %.1f%% of full load, over %.0f%%" $ratio $limit]

if {$failed} { exit 1 }
