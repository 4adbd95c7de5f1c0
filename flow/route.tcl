source [file dirname [info script]]/kit.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_RESULTS)/7_cts.odb
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }

set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

# Sign-off extracts the wires once and times the slow corner with 12% more wire capacitance and
# the fast corner with 12% less, so the estimates on the global routes do the same.
with_output_to_variable table { report_layer_rc }
foreach line [split $table \n] {
    if {![regexp {^\s*(\w+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$} $line -> layer resistance capacitance]
        || ![string is double -strict $capacitance]} continue
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}
report_layer_rc -corner slow
report_layer_rc -corner fast

# Metal1 is left to the cells' pins and rails, Metal2 keeps room for pin access and Metal3 for
# the cell rows
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
global_route -allow_congestion -congestion_report_file $reports/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair keeps a fifth of each slew and load limit in hand, because a few long nets
# came out over the slew limit once extracted.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.05

# A delay cell of the hold repair or a small repair buffer that drives a memory pin read up to
# 0.64 ns of slew at sign-off, over the memory's 0.595 ns, where the estimate here stayed inside
# the limit. Such a buffer takes the largest size, and a delay cell gets a buffer beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set memory_buffers 0
set memory_resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
            $driver swapMaster $strong_buffer
            incr memory_resized
        } elseif {[string match sg13g2_dlygate* $master]} {
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_pin -net_name memory_pin
            incr memory_buffers
        }
    }
}
puts "memory pins driven by a delay cell, given a buffer: $memory_buffers"
puts "memory pins driven by a small buffer, buffer resized: $memory_resized"
mend_port_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
global_connect
check_antennas

# detailed route
detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# wires that the router lengthened can break the antenna rules again
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    check_antennas
}

write_db $::env(FLOW_RESULTS)/8_route.odb
