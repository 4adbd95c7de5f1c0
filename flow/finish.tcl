source [file dirname [info script]]/kit.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_RESULTS)/8_route.odb

# plain fill, since the kit's decap cells break the Metal1 spacing rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# final checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas]
if {$antennas} { error "$antennas antenna violations after routing" }
report_design_area

# a netlist holds instances and nets in one name space, so no name may serve both
set names {}
foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
set shared [lmap net [[ord::get_db_block] getNets] {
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
file copy -force $::env(FLOW_RESULTS)/9_final.def $final/$top.def
file copy -force $::env(FLOW_RESULTS)/9_final.v $final/$top.v
