source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_RESULTS)/5_place.odb

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_RESULTS)/6_placed.odb
write_def $::env(FLOW_RESULTS)/6_placed.def
