# The router's own antenna cure may add repeaters, so the metal revision's route cures antennas
# with metal bridges alone.
proc route_metal_only {drc_report} {
    detailed_route -bridge_antennas -output_drc $drc_report \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}

# opens, dead ends, rings and joints of the routed metal
proc wiring_faults {} {
    check_wiring
}

# the routed wires extracted straight into the timer
proc extract_for_timing {} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}
