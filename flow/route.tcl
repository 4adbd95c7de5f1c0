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
