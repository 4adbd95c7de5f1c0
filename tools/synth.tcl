lassign $argv lanes out threads sdc
set top csum
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# libraries, slow corner, cells before macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# cells
# scan flops are left out because the layout flow swaps every plain flop for its scan twin
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
# logic cells that a metal-only change can not take from a spare
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use -quiet $::env(SYNTH_DONT_USE)
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers
# every register of the text keeps a flop of its own name and polarity, so that the checks against the text pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit borders for the cell count by unit
# logic is still optimized across them and its cells are grouped into the units after mapping
if {[info exists ::env(SYNTH_UNITS)]} {
    set_keep_hierarchy -all -across
}

# a top other than csum sets its own lane count
if {$top eq "csum"} {
    read_rtl -top csum -parameter LANES=$lanes {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# clock gates
# a gate whose enable is tied high would otherwise be swept away as a wire
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
} else {
    flow_warning "no sg13g2_slgcp_1 clock gate found in the design"
}

# identification tie cells, kept in pairs so that a metal-only change can flip a bit
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties]} {
    set_dont_touch $ties
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/setup.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist -flat -paths $out/$top.v

# cell counts
set counts [dict create cells 0 buffers 0 ties 0 macros 0 flops 0 latches 0 clock_gates 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*df* $master]} {
        dict incr counts flops
    } elseif {[string match sg13g2_dl* $master]} {
        dict incr counts latches
    } elseif {[string match sg13g2_*lgcp* $master]} {
        dict incr counts clock_gates
    }
}
set summary [open $out/summary.txt w]
dict for {name count} $counts {
    puts $summary "$name $count"
}
puts $summary "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "ideal_clock_setup_slack_ns [format %.3f [worst_slack -max]]"
close $summary
