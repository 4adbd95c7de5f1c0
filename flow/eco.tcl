source [file dirname [info script]]/kit.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_BASE_DB)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }

set block [ord::get_db_block]
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports
set summary [open $reports/eco.txt w]

proc record {channel line} {
    puts $line
    puts $channel $line
}

proc slacks {channel label} {
    foreach corner {slow fast} {
        record $channel [format "%-34s %s setup %7.3f ns, tns %8.3f ns, hold %7.3f ns" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# wire estimates as in the routing stage, 12% more capacitance at the slow corner and 12% less at the fast one
with_output_to_variable table { report_layer_rc }
foreach line [split $table \n] {
    if {![regexp {^\s*(\w+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$} $line -> layer resistance capacitance]
        || ![string is double -strict $capacitance]} continue
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# base timing, also with sign-off's parasitics where they were extracted after the base was written
estimate_parasitics -global_routing
slacks $summary "base, global route estimate"
set spef_dir [expr {[info exists ::env(ECO_BASE_SPEF)] ? $::env(ECO_BASE_SPEF) : ""}]
set spef_files [list $spef_dir/slow_1p08V_125C.spef $spef_dir/fast_1p32V_m40C.spef]
set written [file mtime [file rootname $::env(ECO_BASE_DB)].def]
if {$spef_dir ne "" && [llength [lmap spef $spef_files { expr {[file exists $spef] && [file mtime $spef] >= $written ? $spef : [continue]} }]] == 2} {
    read_spef -corner slow [lindex $spef_files 0]
    read_spef -corner fast [lindex $spef_files 1]
    slacks $summary "base, sign-off parasitics"
} else {
    record $summary "base, sign-off parasitics: none that are newer than the base"
}

# pins of every base net, to find at the end each net whose pins changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set base_pins [dict create]
foreach net [$block getNets] {
    dict set base_pins [$net getName] [net_pins $net]
}

# base cells and where they stand
set base {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The frozen check takes its exceptions from this stage, so a base cell may leave only where the
# edits name it as left without loads, and the only new registers are those that the revision's
# sign-off configuration names.
proc unplanned_removals {block base planned} {
    set found {}
    foreach name [dict keys $base] {
        set plain [string map {\\ {}} $name]
        if {[$block findInst $name] eq "NULL" && $plain ni $planned} { lappend found $plain }
    }
    return $found
}
set file [open $::env(ECO_REGISTERS)]
set named_registers [split [string trim [read $file]] \n]
close $file

# edits
remove_fillers
global_route -start_incremental
# nets held in the base, such as those of identification tie cells, may change their readers here
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
foreach name $held_nets { [$block findNet $name] setDoNotTouch 0 }
source $::env(ECO_EDITS)
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
set unplanned [unplanned_removals $block $base $eco_removed]
if {[llength $unplanned]} {
    error "the edits removed [llength $unplanned] base cells that they do not list as left without loads: [join $unplanned {, }]"
}
foreach name $eco_cells {
    [$block findInst $name] setPlacementStatus PLACED
}

# Every cell of the base is locked while the new ones are legalized beside the cells they
# connect to, so that only new cells move.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement

# A weak base cell whose net the edits tap far from it drives the new loads through a buffer
# beside it, because a long branch on its net would slow the base's own paths through it. The
# distance comes from ECO_TAP_DISTANCE.
if {[info exists ::env(ECO_TAP_DISTANCE)]} {
    set dbu [$block getDbUnitsPerMicron]
    set taps 0
    foreach name $eco_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $base_pins $name] || [$net isDoNotTouch]} continue
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![dict exists $base [[$driver getInst] getName]]
            || ![regexp {_(1|2)$} [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            if {$pin in [dict get $base_pins $name]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(ECO_TAP_DISTANCE) * $dbu} {
                lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $far]} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far -location [list [expr {double($driver_x) / $dbu}] \
            [expr {double($driver_y) / $dbu}]] -buffer_name eco_tap -net_name eco_tap
        incr taps
    }
    record $summary "base nets tapped far from a weak driver, given a buffer: $taps"
    detailed_placement
}

# New cells that drive a long net take their largest drive. The estimate on the incremental
# global routes has read such nets far shorter than sign-off's extraction does.
set strong 0
set driven 0
set dbu [$block getDbUnitsPerMicron]
foreach name $eco_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach pin [[$iterm getNet] getITerms] {
            lassign [$pin getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([$block getDbUnitsPerMicron])}]
        if {$length < 100 || ![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> stem drive]} continue
        set resized 0
        foreach larger {4 2} {
            set master [[ord::get_db] findMaster ${stem}_$larger]
            if {$larger > $drive && $master ne "NULL"} {
                $inst swapMaster $master
                incr strong
                set resized 1
                break
            }
        }

        # a weak gate with no larger size drives the long net through a buffer beside it
        if {!$resized && $drive < 4} {
            set loads {}
            foreach pin [[$iterm getNet] getITerms] {
                if {![$pin isOutputSignal]} {
                    lappend loads [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
                }
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]] -buffer_name eco_drive -net_name eco_drive
            incr driven
        }
    }
}
record $summary "new cells given a larger drive for a long net: $strong"
record $summary "new cells without a larger size given a buffer for a long net: $driven"
detailed_placement

# slew, load and fanout of the new nets
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_placed.rpt
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# every net whose pins changed or moved is routed again
proc changed_cells {block base} {
    set added {}
    set resized {}
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $base $name] master location
        if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
        if {[$inst getLocation] ne $location} { lappend moved $inst }
    }
    list $added $resized $moved
}

lassign [changed_cells $block $base] added resized moved
set touched [dict create]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $net 1 }
}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Timing repair on the global routes may size and buffer only the new cells, because the base
# met timing and is held as it is.
estimate_parasitics -global_routing
slacks $summary "ECO before repair, global route"
# the spares keep the dont_touch mark that they have in the base
set released [lmap inst $held { expr {[$inst isDoNotTouch] ? [continue] : [$inst getName]} }]
set_dont_touch $released
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffering
if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_pin_swap
}
if {[worst_slack -min] < 0} {
    repair_timing -hold -skip_pin_swap
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repaired.rpt
unset_dont_touch $released
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Every net whose pins differ from the base's loses its wire, also where a repair or legalization
# changed it after the first reroute, because a wire kept in part leaves the net open.
global_route -start_incremental
set reopened 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr reopened
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion_final.rpt
record $summary "nets with changed pins routed again from their global routes: $reopened"

# antennas, then the detailed route of what was destroyed
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
global_connect
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr rerouted }
}
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# wires that the router lengthened can break the antenna rules again
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    check_antennas
}

# changes
lassign [changed_cells $block $base] added resized moved
set removed [expr {[dict size $base] - ([llength [$block getInsts]] - [llength $added])}]
set unplanned [unplanned_removals $block $base $eco_removed]
if {[llength $unplanned]} {
    error "[llength $unplanned] base cells were removed after the edits: [join $unplanned {, }]"
}
set new_registers [lsort [lmap inst $added {
    expr {[[$inst getMaster] isSequential] ? [string map {\\ {}} [$inst getName]] : [continue]}
}]]
if {$new_registers ne [lsort $named_registers]} {
    error "new registers [join $new_registers {, }] differ from those named in $::env(ECO_REGISTERS): [join $named_registers {, }]"
}
set diodes [llength [lsearch -all [lmap inst $added { [$inst getMaster] getName }] sg13g2_antennanp]]
record $summary "cells added [llength $added], of them [llength $eco_cells] by the edits and $diodes antenna diodes"
record $summary "cells removed $removed"
record $summary "cells resized [llength $resized]"
record $summary "cells moved [llength $moved]"
record $summary "nets rerouted $rerouted"
record $summary "cells added, removed, resized and moved [expr {[llength $added] + $removed + [llength $resized] + [llength $moved]}]"

# Sign-off takes the exceptions of its frozen check from one file only, so the registers named in
# the configuration are written here beside the removed cells, which follow from the base and the patch.
set except [concat $named_registers $eco_removed]
set frozen [open $reports/frozen.toml w]
puts $frozen "# written by flow/eco.tcl from the new registers that the revision's sign-off configuration names and the base cells that the edits left without loads"
puts $frozen "\[frozen\]"
puts $frozen "except = \[[join [lmap name $except { format {"%s"} $name }] {, }]\]"
close $frozen

# timing of the revision
estimate_parasitics -global_routing
slacks $summary "ECO, global route estimate"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
close $summary

write_db $::env(FLOW_RESULTS)/8_route.odb
