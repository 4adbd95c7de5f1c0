set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# one corner a session, because with several loaded every model takes the slow clock-to-output
set voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $voltages $corner].lib
foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $macro_voltages $corner].lib
}

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(HANDOFF_SPEF)
report_parasitic_annotation

write_timing_model -corner $corner -library_name csum_$corner $::env(HANDOFF_OUT)
