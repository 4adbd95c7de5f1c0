source [file dirname [info script]]/kit.tcl

read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform_lef/$master.lef
}

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

report_design_area
write_db $::env(FLOW_RESULTS)/1_setup.odb
