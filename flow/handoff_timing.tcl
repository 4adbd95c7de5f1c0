set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
suppress_message STA 1010

# the chip's view of the block, its netlist, with the cell tables that sign-off reads
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# One corner a session, as in sign-off. Sign-off reads the standard cells from the flow
# platform's copy of the library, whose tables differ from the kit's newer release, so the
# views are timed with that copy too.
set voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $voltages $corner].lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $macro_voltages $corner].lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
set ::clock_tree_built 1

proc read_parasitics {} {
    read_spef $::env(HANDOFF_SPEF)
}

# analysis as in sign-off, after the constraints
proc set_analysis {} {
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

# worst slacks and the slack of each port, to compare two readings of one mode
proc slack_table {} {
    set lines [list [format "corner %s setup %.4f tns %.4f hold %.4f" $::corner [worst_slack -max] \
        [total_negative_slack -max] [worst_slack -min]]]
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set values [lmap side {slack_max slack_min} {
            set slack [get_property $port $side]
            if {[string is double -strict $slack]} { format %.4f $slack } else { set slack }
        }]
        lappend ports [format "port %s setup %s hold %s" [get_full_name $port] {*}$values]
    }
    concat $lines [lsort $ports]
}
