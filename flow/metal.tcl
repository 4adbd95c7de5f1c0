source [file dirname [info script]]/kit.tcl
set ::clock_tree_built 1
load_stage $::env(METAL_BASE_DB)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
source $::env(METAL_COMMANDS)

set block [ord::get_db_block]
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports
set summary [open $reports/metal.txt w]

proc record {channel line} {
    puts $line
    puts $channel $line
}

proc slacks {channel label} {
    extract_for_timing
    foreach corner {slow fast} {
        record $channel [format "%-22s %s setup %7.3f ns, tns %8.3f ns, hold %7.3f ns" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# every cell with its master and place, fill included
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set start_cells [cell_places $block]
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
set start_faults [wiring_faults]
record $summary "routing faults at the start $start_faults"
slacks $summary "start, extracted"

# spares take the edits, and every net whose pins changed loses its wire
# The spares and the nets of the identification tie cells carry the dont_touch mark of the base,
# which forbids any change of their pins, so the mark is lifted for the edits alone.
set marked [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
foreach inst $marked { $inst setDoNotTouch false }
foreach name $held_nets { [$block findNet $name] setDoNotTouch false }
global_route -start_incremental
source $::env(METAL_EDITS)
foreach inst $marked { $inst setDoNotTouch true }
foreach name $held_nets { [$block findNet $name] setDoNotTouch true }
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt

# Antennas are cured by jumpers to another layer, found on the global routes and drawn by the
# detailed route, because a diode would be a new cell.
repair_antennas -jumper_only -ratio_margin 10
route_metal_only $reports/metal_route_drc.rpt
if {[check_antennas]} {
    repair_antennas -jumper_only -ratio_margin 10
    route_metal_only $reports/metal_route_drc.rpt
}

# checks of the routed revision
set antennas [check_antennas -report_file $reports/metal_antennas.rpt]
drt::check_drc -output_file $reports/metal_drc.rpt
set violations 0
set drc [open $reports/metal_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[regexp -nocase {^\s*violation type} $line]} { incr violations }
}
close $drc
set faults [wiring_faults]
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

set end_cells [cell_places $block]
set added [lmap name [dict keys $end_cells] { expr {[dict exists $start_cells $name] ? [continue] : $name} }]
set removed [lmap name [dict keys $start_cells] { expr {[dict exists $end_cells $name] ? [continue] : $name} }]
set resized {}
set moved {}
dict for {name place} $start_cells {
    if {![dict exists $end_cells $name]} continue
    lassign $place master location orient
    lassign [dict get $end_cells $name] end_master end_location end_orient
    if {$master ne $end_master} { lappend resized $name }
    if {$location ne $end_location || $orient ne $end_orient} { lappend moved $name }
}

record $summary "spares used [llength $metal_spares]"
record $summary "nets rerouted [llength $rerouted]"
record $summary "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
record $summary "routing violations $violations, antenna violations $antennas, routing faults $faults, unrouted nets [llength $unrouted]"
slacks $summary "revision, extracted"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/metal_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 > $reports/metal_hold.rpt
close $summary

set listing [open $reports/metal_nets.txt w]
puts $listing [join $rerouted \n]
close $listing

set changed [concat $added $removed $resized $moved]
if {[llength $changed]} {
    error "[llength $changed] cells were added, removed, resized or moved, the first [lrange $changed 0 4]"
}
if {$violations || $antennas || $faults > $start_faults || [llength $unrouted]} {
    error "the route left $violations violations, $antennas antenna violations, [llength $unrouted] unrouted nets\
        and $faults routing faults against $start_faults at the start, see $reports"
}

# a netlist holds instances and nets in one name space, so no name may serve both
set names {}
foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
set shared [lmap net [$block getNets] {
    if {![dict exists $names [$net getName]]} continue
    $net getName
}]
if {[llength $shared]} { error "[llength $shared] names are both an instance and a net: [lrange $shared 0 4]" }

# database, layout and netlist
set final $::env(FLOW_RESULTS)/final
file mkdir $final
write_db $::env(FLOW_RESULTS)/9_final.odb
write_def $::env(FLOW_RESULTS)/9_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_RESULTS)/9_final.v
file copy -force $::env(FLOW_RESULTS)/9_final.def $final/csum.def
file copy -force $::env(FLOW_RESULTS)/9_final.v $final/csum.v

# the same layout without fill, for the floorplan check
remove_fillers
write_db $::env(FLOW_RESULTS)/8_route.odb
