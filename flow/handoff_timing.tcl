set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set_thread_count $::env(HANDOFF_THREADS)

# every corner of sign-off in one session, so that one reference pin suits them all
set voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners [dict keys $voltages]
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $voltages $corner].lib
    foreach master $macro_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $macro_voltages $corner].lib
    }
}

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner [format $::env(HANDOFF_SPEF) $corner]
    }
}

# worst slack of each corner and of each port, to compare two readings of one mode
proc slack_table {} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "corner %s setup %.4f tns %.4f hold %.4f" $corner [worst_slack -max -corner $corner] \
            [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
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
